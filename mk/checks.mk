# ============================================================================
# checks.mk  Own checks of floorplan, clock budget and reset state
# ============================================================================

IVERILOG       ?= iverilog
VVP            ?= vvp
PYTHON         ?= python3
CHECK_OUT      := $(BUILD)/checks
TEST_OUT       := $(BUILD)/tests
CHECK_TIMEOUT  ?= 1800
PENDING        ?= signoff/pending
DATABASE       ?=

# A given DATABASE serves every check of its level; without one each check
# takes the flow's checkpoint of its stage
LANE_PLACED        ?= $(BUILD)/snap_lane/4_place.odb
LANE_TREE          ?= $(BUILD)/snap_lane/5_cts.odb
TOP_PLACED         ?= $(BUILD)/snap_top/4_place.odb
TOP_TREE           ?= $(BUILD)/snap_top/5_cts.odb
LANE_NETLIST_SOURCE ?= $(BUILD)/snap_lane/5_cts.odb

lane_database      = $(or $(DATABASE),$(LANE_PLACED))
lane_tree_database = $(or $(DATABASE),$(LANE_TREE))
top_database       = $(or $(DATABASE),$(TOP_PLACED))
top_tree_database  = $(or $(DATABASE),$(TOP_TREE))

# Checkpoints from the clock tree on carry a tree to judge
has_tree = $(filter 5_% 6_%,$(notdir $(1)))

.PHONY: checks-lane checks-top checks-test
.PHONY: check-utilization-lane check-utilization-top check-outline-lane check-outline-top
.PHONY: check-threshold-lane check-threshold-top check-clock-tree-lane check-clock-tree-top
.PHONY: check-xstate-rtl check-xstate-netlist
.PHONY: check-utilization-test check-outline-test check-channel-test check-threshold-test
.PHONY: check-clock-tree-test check-xstate-test pending-cover-test check-clock-tree-pending-test

# ============================================================================
# Database checks
# ============================================================================

# run_check LEVEL SCRIPT DATABASE
# Judged misses (CHK-0002) pass only where each has a row LEVEL.SCRIPT/ITEM
# in the pending list whose figures it doesn't exceed; a check that can't
# run, or times out, fails.
define run_check
	@mkdir -p $(CHECK_OUT)/$(1)
	@echo "$(1): $(2) on $(3)"
	@LEVEL=$(1) DATABASE=$(3) timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit scripts/$(2).tcl \
	  > $(CHECK_OUT)/$(1)/$(2).log 2>&1; status=$$?; \
	grep -vE '^\[(INFO|WARNING)|^(OpenROAD|Features|This program|Components|Error: )' $(CHECK_OUT)/$(1)/$(2).log; \
	if [ $$status -eq 124 ]; then echo "$(1): $(2) timed out after $(CHECK_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q 'CHK-0002' $(CHECK_OUT)/$(1)/$(2).log; then \
	  $(PYTHON) scripts/pending_cover.py --check $(1).$(2) --log $(CHECK_OUT)/$(1)/$(2).log --pending $(PENDING) \
	    || { echo "$(1): $(2) failed beyond its rows in $(PENDING)"; exit 1; }; \
	  echo "$(1): $(2) open, every miss within its row in $(PENDING)"; exit 0; fi; \
	if [ $$status -eq 0 ] && grep -q '^$(1)\.$(2)/' $(PENDING); then \
	  echo "$(1): $(2) passes on $(3), its rows in $(PENDING) may go"; fi; \
	exit $$status
endef

check-utilization-lane:
	$(call run_check,snap_lane,check_utilization,$(lane_database))
check-utilization-top:
	$(call run_check,snap_top,check_utilization,$(top_database))

check-outline-lane:
	$(call run_check,snap_lane,check_outline,$(lane_database))
check-outline-top:
	$(call run_check,snap_top,check_outline,$(top_database))

check-threshold-lane:
	$(call run_check,snap_lane,check_threshold_mix,$(lane_database))
check-threshold-top:
	$(call run_check,snap_top,check_threshold_mix,$(top_database))

check-clock-tree-lane:
	$(call run_check,snap_lane,check_clock_tree,$(lane_tree_database))
check-clock-tree-top:
	$(call run_check,snap_top,check_clock_tree,$(top_tree_database))

# ============================================================================
# Four-state simulation
# ============================================================================

XSTATE_OUT     := $(CHECK_OUT)/xstate
XSTATE_BENCH   := tests/snap_top_xstate_tb.sv
XSTATE_MODELS  := $(sort $(wildcard model/sram/*.sv))
XSTATE_TIMEOUT ?= 900

# run_xstate NAME SOURCES: kit cell models from the Liberty functions of
# the cells that SOURCES use, then the bench, which must print its pass line
define run_xstate
	@mkdir -p $(XSTATE_OUT)
	@$(PYTHON) scripts/liberty_cells.py --output $(XSTATE_OUT)/$(1)_cells.v \
	  --liberty $(wildcard $(BUILD)/lib/asap7sc7p5t_*_SS_nldm_*.lib) --used $(2)
	@$(IVERILOG) -g2012 -s snap_top_xstate_tb -o $(XSTATE_OUT)/$(1).vvp \
	  $(2) $(XSTATE_MODELS) $(XSTATE_OUT)/$(1)_cells.v $(XSTATE_BENCH) > $(XSTATE_OUT)/$(1).compile.log 2>&1 \
	  || { cat $(XSTATE_OUT)/$(1).compile.log; exit 1; }
	@timeout $(XSTATE_TIMEOUT) $(VVP) -n $(XSTATE_OUT)/$(1).vvp > $(XSTATE_OUT)/$(1).log 2>&1; status=$$?; \
	grep '^XSTATE' $(XSTATE_OUT)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "xstate $(1): timed out after $(XSTATE_TIMEOUT) s"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -q '^XSTATE PASS' $(XSTATE_OUT)/$(1).log
endef

check-xstate-rtl: | $(BUILD)/lib/.unpacked
	$(call run_xstate,rtl,$(RTL_snap_top))

# The placed top with the netlist of the lane view that it was placed with
check-xstate-netlist: | $(BUILD)/lib/.unpacked
	@mkdir -p $(XSTATE_OUT)
	LEVEL=snap_lane DATABASE=$(LANE_NETLIST_SOURCE) OUTPUT=$(XSTATE_OUT)/snap_lane.v \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(XSTATE_OUT)/snap_lane.netlist.log 2>&1
	LEVEL=snap_top DATABASE=$(top_database) OUTPUT=$(XSTATE_OUT)/snap_top.v \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(XSTATE_OUT)/snap_top.netlist.log 2>&1
	$(call run_xstate,netlist,rtl/snap_pkg.sv $(XSTATE_OUT)/snap_top.v $(XSTATE_OUT)/snap_lane.v)

# ============================================================================
# Levels
# ============================================================================

# Every check runs, and the level fails after the last if any failed
checks-lane:
	@failed=""; \
	for check in utilization outline threshold; do \
	  $(MAKE) --no-print-directory check-$$check-lane || failed="$$failed $$check"; \
	done; \
	if [ -n "$(call has_tree,$(lane_tree_database))" ]; then \
	  $(MAKE) --no-print-directory check-clock-tree-lane || failed="$$failed clock-tree"; \
	else \
	  echo "snap_lane: check_clock_tree does not apply to $(lane_tree_database), which has no clock tree"; \
	fi; \
	if [ -n "$$failed" ]; then echo "checks-lane failed:$$failed"; exit 1; fi; \
	echo "checks-lane passed"

checks-top:
	@failed=""; \
	for check in utilization outline threshold; do \
	  $(MAKE) --no-print-directory check-$$check-top || failed="$$failed $$check"; \
	done; \
	if [ -n "$(call has_tree,$(top_tree_database))" ]; then \
	  $(MAKE) --no-print-directory check-clock-tree-top || failed="$$failed clock-tree"; \
	else \
	  echo "snap_top: check_clock_tree does not apply to $(top_tree_database), which has no clock tree"; \
	fi; \
	for check in rtl netlist; do \
	  $(MAKE) --no-print-directory check-xstate-$$check || failed="$$failed xstate-$$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-top failed:$$failed"; exit 1; fi; \
	echo "checks-top passed"

# ============================================================================
# Failing cases
# ============================================================================

# expect_failure LEVEL SCRIPT DATABASE MESSAGE: the check must fail on the
# database, with a judged item matching MESSAGE
define expect_failure
	@if LEVEL=$(1) DATABASE=$(3) timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit scripts/$(2).tcl \
	  > $(TEST_OUT)/$(notdir $(basename $(3))).$(2).log 2>&1; then \
	  echo "$(2) passed $(3)"; exit 1; fi
	@grep -qE '$(4)' $(TEST_OUT)/$(notdir $(basename $(3))).$(2).log \
	  || { echo "$(2) failed $(3) without the message '$(4)'"; exit 1; }
	@echo "$(2) fails on $(notdir $(3)), as it must"
endef

# make_case LEVEL CASE SOURCE: writes $(TEST_OUT)/CASE.odb from SOURCE
define make_case
	@mkdir -p $(TEST_OUT)
	LEVEL=$(1) DATABASE=$(3) OUTPUT=$(TEST_OUT)/$(2).odb \
	  $(OPENROAD) -no_init -exit tests/cases/$(2).tcl > $(TEST_OUT)/$(2).log 2>&1
endef

check-utilization-test:
	$(call make_case,snap_lane,utilization_overfull,$(LANE_PLACED))
	$(call expect_failure,snap_lane,check_utilization,$(TEST_OUT)/utilization_overfull.odb,^FAIL utilization [0-9.]+%)

check-outline-test:
	$(call make_case,snap_lane,outline_wide_lane,$(LANE_PLACED))
	$(call expect_failure,snap_lane,check_outline,$(TEST_OUT)/outline_wide_lane.odb,^FAIL lane outline .* has aspect 1\.[0-9]+)

check-channel-test:
	$(call make_case,snap_top,channel_wide,$(TOP_PLACED))
	$(call expect_failure,snap_top,check_outline,$(TEST_OUT)/channel_wide.odb,^FAIL channel east of u_lane2 to u_lane3 is 14\.000 um)

check-threshold-test:
	$(call make_case,snap_lane,threshold_slvt_swap,$(LANE_PLACED))
	$(call expect_failure,snap_lane,check_threshold_mix,$(TEST_OUT)/threshold_slvt_swap.odb,^FAIL SLVT [0-9.]+% of)

# One sink delayed past the skew target, and a database without a tree,
# which the check can't judge
check-clock-tree-test:
	$(call make_case,snap_lane,clock_tree_late_sink,$(LANE_TREE))
	$(call expect_failure,snap_lane,check_clock_tree,$(TEST_OUT)/clock_tree_late_sink.odb,^FAIL clk_qtr tree spread .* to u_capture\.wd_stall_n_reg/CLK)
	$(call expect_failure,snap_lane,check_clock_tree,$(LANE_PLACED),no built clock tree)

XSTATE_BAD_DIVIDER := $(TEST_OUT)/xstate/clock_divider.sv

check-xstate-test: | $(BUILD)/lib/.unpacked
	@mkdir -p $(dir $(XSTATE_BAD_DIVIDER))
	sed -f tests/cases/xstate_divider_unloaded.sed rtl/common/clock_divider.sv > $(XSTATE_BAD_DIVIDER)
	@! cmp -s rtl/common/clock_divider.sv $(XSTATE_BAD_DIVIDER) \
	  || { echo "xstate_divider_unloaded.sed changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory XSTATE_OUT=$(TEST_OUT)/xstate \
	  RTL_snap_top="$(filter-out rtl/common/clock_divider.sv,$(RTL_snap_top)) $(XSTATE_BAD_DIVIDER)" \
	  check-xstate-rtl > $(TEST_OUT)/xstate/check.log 2>&1; then \
	  echo "check-xstate-rtl passed a divider without its load"; exit 1; fi
	@grep -q '^XSTATE FAIL axi_awready is x' $(TEST_OUT)/xstate/rtl.log \
	  || { echo "check-xstate-rtl failed without naming axi_awready"; exit 1; }
	@echo "check-xstate-rtl fails on a divider without its load, as it must"

# The pending rows' cover: misses within their rows pass, and a miss of an
# item without a row, a worse figure and a failure without an item fail
COVER_CASES := tests/cases/pending_cover

pending-cover-test:
	@for case in tree_other_item tree_worse tree_bare; do \
	  if $(PYTHON) scripts/pending_cover.py --check snap_top.check_clock_tree --log $(COVER_CASES)/$$case.log \
	    --pending $(COVER_CASES)/pending; then echo "pending_cover passed $$case"; exit 1; fi; done
	@for case in insertion_lanes insertion_more_sinks; do \
	  if $(PYTHON) scripts/pending_cover.py --check flat_insertion --log $(COVER_CASES)/$$case.txt \
	    --pending $(COVER_CASES)/pending; then echo "pending_cover passed $$case"; exit 1; fi; done
	$(PYTHON) scripts/pending_cover.py --check snap_top.check_clock_tree --log $(COVER_CASES)/tree_within.log --pending $(COVER_CASES)/pending
	$(PYTHON) scripts/pending_cover.py --check flat_insertion --log $(COVER_CASES)/insertion_within.txt --pending $(COVER_CASES)/pending
	@echo "pending_cover fails on an unlisted item, a worse figure and a bare failure, as it must"

# The make rule itself, on the lane's tree: a late sink that no row names,
# and rows whose figures the lane's divided roots exceed
check-clock-tree-pending-test:
	$(call make_case,snap_lane,clock_tree_late_sink,$(LANE_TREE))
	@if $(MAKE) --no-print-directory check-clock-tree-lane DATABASE=$(TEST_OUT)/clock_tree_late_sink.odb \
	  CHECK_OUT=$(TEST_OUT)/cover_late > $(TEST_OUT)/cover_late.log 2>&1; then \
	  echo "check-clock-tree-lane passed a late sink that no row names"; exit 1; fi
	@grep -q 'miss of clk_qtr_tree_spread is listed in no row' $(TEST_OUT)/cover_late.log \
	  || { echo "check-clock-tree-lane failed without naming the unlisted item"; exit 1; }
	@if $(MAKE) --no-print-directory check-clock-tree-lane DATABASE=$(LANE_TREE) PENDING=$(COVER_CASES)/lane_tight \
	  CHECK_OUT=$(TEST_OUT)/cover_tight > $(TEST_OUT)/cover_tight.log 2>&1; then \
	  echo "check-clock-tree-lane passed roots later than their rows"; exit 1; fi
	@grep -q 'worse than the row' $(TEST_OUT)/cover_tight.log \
	  || { echo "check-clock-tree-lane failed without a worse figure"; exit 1; }
	@echo "check-clock-tree-lane fails on an unlisted miss and on a worse figure, as it must"

checks-test:
	@failed=""; \
	for check in utilization outline channel threshold clock-tree xstate; do \
	  $(MAKE) --no-print-directory check-$$check-test || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-test failed:$$failed"; exit 1; fi
