# ============================================================================
# views.mk  Hand-off views, their readback and manifest
# ============================================================================

VIEWS_DIR      := $(BUILD)/views
VIEWS_LOG      := $(BUILD)/views_readback
VIEWS_TEST     := $(BUILD)/tests/views
VIEWS_MANIFEST := $(VIEWS_DIR)/MANIFEST.csv
VIEWS_TIMEOUT  ?= 1800
VIEWS_CORNERS  := SS TT FF

# The manifest names the run that the views come from, as in VIEWS_RUN=pass-4
VIEWS_RUN      ?=
ifneq ($(filter views,$(MAKECMDGOALS)),)
ifeq ($(strip $(VIEWS_RUN)),)
$(error make views needs the run's name, as in VIEWS_RUN=pass-4)
endif
endif

VIEWS_ABSTRACT := $(VIEWS_DIR)/snap_lane.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/snap_lane_$(corner).lib)
VIEWS_FILES    := $(foreach level,snap_lane snap_top,\
                    $(foreach kind,gds v lvs.v spef func.sdc shift.sdc,$(VIEWS_DIR)/$(level).$(kind))) \
                  $(VIEWS_ABSTRACT)

.PHONY: views views-test

# ============================================================================
# Views
# ============================================================================

# The kit's extraction rules hold one RC model, so the final stage's one
# SPEF serves SS, TT and FF. Both netlists come from one session on the
# final database, so their instance names agree. Each SDC is read on the
# routed layout at every corner and written with the reference pins that
# the sign-off procedures chose in place of their calls.
define views_level
$(VIEWS_DIR)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS_DIR)/$(1).spef: $(BUILD)/$(1)/6_final.spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS_DIR)/$(1).v $(VIEWS_DIR)/$(1).lvs.v &: $(BUILD)/$(1)/6_final.odb $(VIEWS_$(1)) scripts/write_netlist.tcl scripts/check_common.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOG)
	@echo "$(1): netlists from $$<"
	@LEVEL=$(1) DATABASE=$$< OUTPUT=$(VIEWS_DIR)/$(1).v LVS_OUTPUT=$(VIEWS_DIR)/$(1).lvs.v \
	  timeout $(VIEWS_TIMEOUT) $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(VIEWS_LOG)/$(1).netlist.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOG)/$(1).netlist.log; rm -f $(VIEWS_DIR)/$(1).v $(VIEWS_DIR)/$(1).lvs.v; exit 1; }

$(VIEWS_DIR)/$(1).%.sdc: constraints/$(1).%.sdc $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(VIEWS_$(1)) \
    $(SDC_HELPER) scripts/views_sdc.tcl $(FLOW_COMMON) flow/$(1).config.tcl | $(BUILD)/lib/.unpacked
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOG)
	@echo "$(1): $$* constraints on the routed layout"
	@LEVEL=$(1) MODE=$$* SPEF=$(BUILD)/$(1)/6_final.spef SDC_PROCEDURES=$(SDC_HELPER) OUTPUT=$$@ \
	  timeout $(VIEWS_TIMEOUT) $(OPENROAD) -no_init -exit scripts/views_sdc.tcl > $(VIEWS_LOG)/$(1).$$*.sdc.log 2>&1 \
	  || { grep -v 'STA-1111' $(VIEWS_LOG)/$(1).$$*.sdc.log | tail -n 20; exit 1; }
	@grep -h 'FLW-0062' $(VIEWS_LOG)/$(1).$$*.sdc.log
endef

$(eval $(call views_level,snap_lane))
$(eval $(call views_level,snap_top))

$(VIEWS_ABSTRACT): $(VIEWS_DIR)/%: $(BUILD)/snap_lane/%
	@mkdir -p $(dir $@)
	cp $< $@

# ============================================================================
# Readback
# ============================================================================

# views_session NAME COMMAND: one readback, whose own lines are shown; a
# failure shows the tool's errors
define views_session
	@mkdir -p $(VIEWS_LOG)
	@timeout $(VIEWS_TIMEOUT) $(2) > $(VIEWS_LOG)/$(1).log 2>&1; status=$$?; \
	grep '^views: ' $(VIEWS_LOG)/$(1).log; \
	if [ $$status -ne 0 ]; then \
	  grep -E '^(Error|\[ERROR)' $(VIEWS_LOG)/$(1).log | tail -n 5; \
	  echo "views: $(1) failed, see $(VIEWS_LOG)/$(1).log"; exit 1; fi
endef

# views_physical LEVEL LEF LVS_NETLIST [LIBERTY]: LEF, Liberty and the LVS
# netlist in openroad
views_physical = env LEVEL=$(1) LEF=$(2) LVS_NETLIST=$(3) LIBERTY="$(4)" \
  $(OPENROAD) -no_init -exit scripts/views_physical.tcl

# views_timing LEVEL MODE CORNER SDC [LANE_LIBERTY]: netlist, SPEF and SDC
# in sta
views_timing = env LEVEL=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(VIEWS_DIR)/$(1).v SPEF=$(VIEWS_DIR)/$(1).spef \
  SDC=$(4) VIEW_LIBERTY="$(5)" $(STA) -no_init -exit scripts/views_timing.tcl

lane_liberty_first = $(VIEWS_DIR)/snap_lane_$(1).lib $(filter-out %_$(1).lib,$(filter %.lib,$(VIEWS_ABSTRACT)))

# Every view is read by the tool that consumes it, each mode at one corner:
# func at SS and shift at FF
views: $(VIEWS_FILES) | $(BUILD)/lib/.unpacked
	@rm -f $(VIEWS_MANIFEST)
	$(call views_session,snap_lane.gds,$(PYTHON) scripts/views_gds.py --gds $(VIEWS_DIR)/snap_lane.gds \
	  --top snap_lane --lef $(VIEWS_DIR)/snap_lane.lef)
	$(call views_session,snap_top.gds,$(PYTHON) scripts/views_gds.py --gds $(VIEWS_DIR)/snap_top.gds \
	  --top snap_top --allow-empty 'fakeram.*' --block snap_lane --block-count 8 --block-gds $(VIEWS_DIR)/snap_lane.gds)
	$(call views_session,snap_lane.physical,$(call views_physical,snap_lane,$(VIEWS_DIR)/snap_lane.lef,$(VIEWS_DIR)/snap_lane.lvs.v,$(filter %.lib,$(VIEWS_ABSTRACT))))
	$(call views_session,snap_top.physical,$(call views_physical,snap_top,$(VIEWS_DIR)/snap_lane.lef,$(VIEWS_DIR)/snap_top.lvs.v))
	$(call views_session,snap_lane.func,$(call views_timing,snap_lane,func,SS,$(VIEWS_DIR)/snap_lane.func.sdc))
	$(call views_session,snap_lane.shift,$(call views_timing,snap_lane,shift,FF,$(VIEWS_DIR)/snap_lane.shift.sdc))
	$(call views_session,snap_top.func,$(call views_timing,snap_top,func,SS,$(VIEWS_DIR)/snap_top.func.sdc,$(call lane_liberty_first,SS)))
	$(call views_session,snap_top.shift,$(call views_timing,snap_top,shift,FF,$(VIEWS_DIR)/snap_top.shift.sdc,$(call lane_liberty_first,FF)))
	@$(PYTHON) scripts/views_manifest.py --dir $(VIEWS_DIR) --run $(VIEWS_RUN) --out $(VIEWS_MANIFEST) $(notdir $(VIEWS_FILES))
	@cat $(VIEWS_MANIFEST)

# ============================================================================
# Failing cases
# ============================================================================

# The readback must fail on a lane SDC that names a missing port, on a
# truncated lane LEF, and on a views folder that lacks a file
views-test: $(VIEWS_DIR)/snap_lane.v $(VIEWS_DIR)/snap_lane.lvs.v $(VIEWS_DIR)/snap_lane.spef \
    $(VIEWS_DIR)/snap_lane.func.sdc $(VIEWS_ABSTRACT) | $(BUILD)/lib/.unpacked
	@mkdir -p $(VIEWS_TEST)/missing
	sed -f tests/cases/views_sdc_missing_port.sed $(VIEWS_DIR)/snap_lane.func.sdc > $(VIEWS_TEST)/snap_lane.func.sdc
	@! cmp -s $(VIEWS_DIR)/snap_lane.func.sdc $(VIEWS_TEST)/snap_lane.func.sdc \
	  || { echo "views_sdc_missing_port.sed changed nothing"; exit 1; }
	@if $(call views_timing,snap_lane,func,SS,$(VIEWS_TEST)/snap_lane.func.sdc) > $(VIEWS_TEST)/missing_port.log 2>&1; then \
	  echo "views_timing passed an SDC that names a missing port"; exit 1; fi
	@grep -q "Warning.* port 'wd_stalled' not found" $(VIEWS_TEST)/missing_port.log \
	  || { echo "views_timing failed without naming wd_stalled"; exit 1; }
	@echo "views_timing fails on an SDC that names a missing port, as it must"
	sed -f tests/cases/views_lef_truncated.sed $(VIEWS_DIR)/snap_lane.lef > $(VIEWS_TEST)/snap_lane.lef
	@if $(call views_physical,snap_lane,$(VIEWS_TEST)/snap_lane.lef,$(VIEWS_DIR)/snap_lane.lvs.v,$(filter %.lib,$(VIEWS_ABSTRACT))) \
	  > $(VIEWS_TEST)/truncated_lef.log 2>&1; then \
	  echo "views_physical passed a truncated LEF"; exit 1; fi
	@grep -q "ODB-0292.*$(VIEWS_TEST)/snap_lane.lef is discarded" $(VIEWS_TEST)/truncated_lef.log \
	  || { echo "views_physical failed without discarding the truncated LEF"; exit 1; }
	@echo "views_physical fails on a truncated LEF, as it must"
	@if $(PYTHON) scripts/views_manifest.py --dir $(VIEWS_TEST)/missing --run test --out $(VIEWS_TEST)/missing/MANIFEST.csv \
	  snap_lane.gds > $(VIEWS_TEST)/missing_file.log 2>&1; then \
	  echo "views_manifest passed a folder without snap_lane.gds"; exit 1; fi
	@grep -q "snap_lane.gds is missing" $(VIEWS_TEST)/missing_file.log \
	  || { echo "views_manifest failed without naming snap_lane.gds"; exit 1; }
	@echo "views_manifest fails on a missing view, as it must"
