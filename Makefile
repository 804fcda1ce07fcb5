# ============================================================================
# Makefile  Prairie-SNAP implementation flow
# ============================================================================

SHELL       := /bin/bash
NUM_THREADS ?= 4
YOSYS       ?= yosys
OPENROAD    ?= openroad
BUILD       ?= build

export NUM_THREADS
export BUILD_ROOT := $(BUILD)

# Thread counts of the flow's stages, pinned by level so that a rebuild
# repeats the recorded layouts: the top's routing stages ran at 12, every
# other stage at 8. NUM_THREADS sets the other tools' count.
LANE_THREADS      ?= 8
TOP_THREADS       ?= 8
TOP_ROUTE_THREADS ?= 12
ROUTE_STAGES      := route eco final
stage_threads = $(if $(filter snap_lane,$(1)),$(LANE_THREADS),$(if $(filter $(ROUTE_STAGES),$(2)),$(TOP_ROUTE_THREADS),$(TOP_THREADS)))

.DELETE_ON_ERROR:
.PHONY: FORCE

# ============================================================================
# Sources
# ============================================================================

RTL_COMMON    := rtl/snap_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_snap_lane := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
RTL_snap_top  := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/lane/*.sv))

FLOW_COMMON   := flow/platform.tcl flow/common.tcl flow/extract.tcl
SDC_HELPER    := /opt/signoff/sdc.tcl
SDC_snap_lane := constraints/snap_lane.func.sdc
SDC_snap_top  := constraints/snap_top.func.sdc

# The top reads the lane's abstract and a timing model for each corner
LANE_VIEWS    := $(BUILD)/snap_lane/snap_lane.lef $(foreach corner,SS TT FF,$(BUILD)/snap_lane/snap_lane_$(corner).lib)
VIEWS_snap_lane :=
VIEWS_snap_top  := $(LANE_VIEWS)

# Kit views for the layout stream, read in place
PYTHON        ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS      := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
MACRO_LEFS_snap_lane :=
MACRO_LEFS_snap_top  := $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
                        $(BUILD)/snap_lane/snap_lane.lef
# The last setup misses of each level are closed by a like-footprint ECO
# on the routed database, which the final views come from. At the top,
# VDD straps on free M7 tracks over the lanes follow the ECO.
FINAL_INPUT_snap_lane := 6_1_eco.odb
FINAL_INPUT_snap_top  := 6_2_grid.odb
GDS_INPUTS_snap_lane :=
GDS_INPUTS_snap_top  := $(BUILD)/snap_lane/6_final.gds

TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null) $(shell $(OPENROAD) -version 2>/dev/null)

# ============================================================================
# Cell libraries
# ============================================================================

# Unpacked at run time from the kit, never kept in the repository
LIBRARY_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBRARY_FILES  := $(foreach group,AO OA SIMPLE INVBUF SEQ,\
                    $(foreach flavour,LVT RVT SLVT,\
                      $(foreach corner,SS TT FF,\
                        $(wildcard $(LIBRARY_SOURCE)/asap7sc7p5t_$(group)_$(flavour)_$(corner)_nldm_2[12]*.lib*))))

$(BUILD)/lib/.unpacked: $(LIBRARY_FILES)
	@mkdir -p $(dir $@)
	@for file in $(LIBRARY_FILES); do \
	  name=$$(basename $$file .gz); \
	  case $$file in \
	    *.gz) gunzip -c $$file > $(BUILD)/lib/$$name ;; \
	    *)    cp $$file $(BUILD)/lib/$$name ;; \
	  esac; \
	done
	@touch $@

# ============================================================================
# Stage rules
# ============================================================================

# A stamp holds a hash of its stage's inputs and tool versions. It is
# rewritten only when the hash changes, so a stage runs again when the
# content of an input changes, not its date.
define stamp_recipe
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOL_VERSIONS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run_stage LEVEL TOOL SCRIPT LOG
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(3)"
	@LEVEL=$(1) NUM_THREADS=$(call stage_threads,$(1),$(4)) $(2) $(3) > $(BUILD)/$(1)/logs/$(4).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(4).log; exit 1; }
endef

# flow_stage LEVEL NAME SCRIPT INPUT OUTPUT: a stage reads one database and
# writes the next
define flow_stage
$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/$(4) $(VIEWS_$(1)) $(SDC_$(1)) $(SDC_HELPER) flow/$(3).tcl $(FLOW_COMMON) flow/$(1).config.tcl FORCE
	$$(stamp_recipe)
$(BUILD)/$(1)/$(5): $(BUILD)/$(1)/stamps/$(2)
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit,flow/$(3).tcl,$(2))
endef

define level_rules
$(BUILD)/$(1)/stamps/synth: $(RTL_$(1)) flow/synth.tcl flow/platform.tcl flow/$(1).config.tcl FORCE
	$$(stamp_recipe)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth | $(BUILD)/lib/.unpacked
	$$(call run_stage,$(1),$(YOSYS) -c,flow/synth.tcl,synth)

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/synth.v $(VIEWS_$(1)) flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) flow/$(1).config.tcl FORCE
	$$(stamp_recipe)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit,flow/floorplan.tcl,floorplan)

$(BUILD)/$(1)/stamps/pdn: $(BUILD)/$(1)/2_floorplan.odb $(VIEWS_$(1)) flow/pdn.tcl $(FLOW_COMMON) flow/$(1).config.tcl FORCE
	$$(stamp_recipe)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/pdn
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit,flow/pdn.tcl,pdn)

$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/3_pdn.odb $(VIEWS_$(1)) $(SDC_$(1)) $(SDC_HELPER) flow/place.tcl flow/scan.tcl $(FLOW_COMMON) flow/$(1).config.tcl FORCE
	$$(stamp_recipe)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/place
	$$(call run_stage,$(1),$(OPENROAD) -no_init -exit,flow/place.tcl,place)

$(call flow_stage,$(1),clock_trees,clock_trees,4_place.odb,5_0_trees.odb)
$(call flow_stage,$(1),cts,cts,5_0_trees.odb,5_cts.odb)
$(call flow_stage,$(1),cts_fast,cts_fast,5_cts.odb,5_1_cts_fast.odb)
$(call flow_stage,$(1),grt,grt,5_1_cts_fast.odb,5_2_grt.odb)
$(call flow_stage,$(1),route,route,5_2_grt.odb,6_route.odb)
$(call flow_stage,$(1),eco,eco,6_route.odb,6_1_eco.odb)
$(BUILD)/$(1)/stamps/eco: flow/eco_drc.tcl flow/eco_setup.tcl flow/eco_setup_cells.tcl flow/eco_hold.tcl flow/eco_hold_revert.tcl flow/eco_hold_plan.tcl flow/eco_setup_slack.tcl flow/eco_insert.tcl flow/eco_paths.tcl flow/eco_route.tcl
$(BUILD)/$(1)/stamps/cts: flow/clock_spine.tcl
$(call flow_stage,$(1),final,final,$(FINAL_INPUT_$(1)),6_final.odb)
$(BUILD)/$(1)/6_final.odb: export FINAL_SOURCE := $(FINAL_INPUT_$(1))

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_final.odb

$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/6_final.def $(GDS_INPUTS_$(1)) scripts/stream_gds.py FORCE
	$$(stamp_recipe)
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/stamps/gds
	@echo "$(1): scripts/stream_gds.py"
	@$(PYTHON) scripts/stream_gds.py --def $(BUILD)/$(1)/6_final.def --design $(1) \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1)) \
	  --gds $(CELL_GDS) $(GDS_INPUTS_$(1)) --allow-empty 'fakeram.*' \
	  --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef

$(eval $(call level_rules,snap_lane))
$(eval $(call level_rules,snap_top))
$(eval $(call flow_stage,snap_top,grid_fill,grid_fill,6_1_eco.odb,6_2_grid.odb))

# Lane views for the top, one corner a session
# The views are written from their own constraints and finished by the
# divided-pin arcs and the test-mode conditions
$(BUILD)/snap_lane/stamps/abstract: $(BUILD)/snap_lane/6_final.odb $(SDC_snap_lane) $(SDC_HELPER) flow/abstract.tcl \
  constraints/snap_lane.view.sdc scripts/lane_divided_arcs.tcl scripts/lane_view_arcs.py \
  scripts/abstract_obstructions.py $(FLOW_COMMON) flow/snap_lane.config.tcl FORCE
	$(stamp_recipe)
$(LANE_VIEWS) &: $(BUILD)/snap_lane/stamps/abstract
	$(call run_stage,snap_lane,CORNER=SS $(OPENROAD) -no_init -exit,flow/abstract.tcl,abstract_SS)
	$(call run_stage,snap_lane,CORNER=TT $(OPENROAD) -no_init -exit,flow/abstract.tcl,abstract_TT)
	$(call run_stage,snap_lane,CORNER=FF $(OPENROAD) -no_init -exit,flow/abstract.tcl,abstract_FF)

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth-lane floorplan-lane pdn-lane place-lane cts-lane grt-lane route-lane eco-lane final-lane gds-lane abstract-lane lane
.PHONY: synth-top floorplan-top pdn-top place-top cts-top grt-top route-top eco-top grid-fill-top final-top gds-top top
.PHONY: synth all ci-place clean-lane clean-top clean

synth-lane:     $(BUILD)/snap_lane/synth.v
floorplan-lane: $(BUILD)/snap_lane/2_floorplan.odb
pdn-lane:       $(BUILD)/snap_lane/3_pdn.odb
place-lane:     $(BUILD)/snap_lane/4_place.odb
cts-lane:       $(BUILD)/snap_lane/5_1_cts_fast.odb
grt-lane:       $(BUILD)/snap_lane/5_2_grt.odb
route-lane:     $(BUILD)/snap_lane/6_route.odb
eco-lane:       $(BUILD)/snap_lane/6_1_eco.odb
final-lane:     $(BUILD)/snap_lane/6_final.odb
gds-lane:       $(BUILD)/snap_lane/6_final.gds
abstract-lane:  $(LANE_VIEWS)
lane:           gds-lane abstract-lane

synth-top:      $(BUILD)/snap_top/synth.v
floorplan-top:  $(BUILD)/snap_top/2_floorplan.odb
pdn-top:        $(BUILD)/snap_top/3_pdn.odb
place-top:      $(BUILD)/snap_top/4_place.odb
cts-top:        $(BUILD)/snap_top/5_1_cts_fast.odb
grt-top:        $(BUILD)/snap_top/5_2_grt.odb
route-top:      $(BUILD)/snap_top/6_route.odb
eco-top:        $(BUILD)/snap_top/6_1_eco.odb
grid-fill-top:  $(BUILD)/snap_top/6_2_grid.odb
final-top:      $(BUILD)/snap_top/6_final.odb
gds-top:        $(BUILD)/snap_top/6_final.gds
top:            gds-top

synth: synth-lane synth-top
all:   lane top

# The lane through global placement, failing on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected
# supply, in both modes
ci-place: $(BUILD)/snap_lane/3_pdn.odb constraints/snap_lane.func.sdc constraints/snap_lane.shift.sdc
	$(call run_stage,snap_lane,MODE=shift $(OPENROAD) -no_init -exit,flow/ci_place.tcl,ci_shift)
	$(call run_stage,snap_lane,MODE=func $(OPENROAD) -no_init -exit,flow/ci_place.tcl,ci_func)
	@grep -h "all checks passed" $(BUILD)/snap_lane/logs/ci_*.log

clean-lane:
	rm -rf $(BUILD)/snap_lane
clean-top:
	rm -rf $(BUILD)/snap_top
clean: clean-lane clean-top
	rm -rf $(BUILD)/lib

-include model/murphi/model.mk

include mk/ci.mk
include mk/flat.mk
include mk/checks.mk
include mk/scan.mk
include mk/signoff.mk
include mk/views.mk
include mk/pictures.mk
include mk/insertion.mk
