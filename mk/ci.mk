# ============================================================================
# ci.mk  Continuous-integration and own-check targets
# ============================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CI_OUT       := $(BUILD)/ci
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# CI stops the lane at global placement; a full run judges the placed lane
LANE_PLACED  ?= $(BUILD)/snap_lane/4_place.odb

.PHONY: ci ci-function-lane ci-function-top ci-early-lane ci-early-top
.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-test

# Bench, mutants and the lock, one level at a time
ci-function-lane:
	$(SIGNOFF) run signoff/snap_lane.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/snap_lane.function
ci-function-top:
	$(SIGNOFF) run signoff/snap_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/snap_top.function

# Constraints and taps before routing: the lane on its placed database,
# the top on its synthesized netlist
ci-early-lane:
	$(SIGNOFF) run signoff/snap_lane.toml --early $(LANE_PLACED) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/snap_lane.early
ci-early-top: $(BUILD)/snap_top/synth.v
	$(SIGNOFF) run signoff/snap_top.toml --early $(BUILD)/snap_top/synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/snap_top.early

# Floorplan and scan targets on the placed design and the flow settings
check-floorplan-lane:
	LEVEL=snap_lane DATABASE=$(LANE_PLACED) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
check-floorplan-top: $(BUILD)/snap_top/4_place.odb
	LEVEL=snap_top DATABASE=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a lane with one pin moved to the wrong edge
check-floorplan-test:
	@mkdir -p $(BUILD)/tests
	DATABASE=$(LANE_PLACED) OUTPUT=$(BUILD)/tests/floorplan_bad_pin.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_bad_pin.tcl > $(BUILD)/tests/floorplan_bad_pin.log 2>&1
	@if LEVEL=snap_lane DATABASE=$(BUILD)/tests/floorplan_bad_pin.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/tests/check_bad_pin.log 2>&1; then \
	  echo "check_floorplan passed a lane with a misplaced pin"; exit 1; fi
	@grep -q "FAIL pin wd_stall on the north edge" $(BUILD)/tests/check_bad_pin.log
	@echo "check_floorplan fails on a misplaced pin, as it must"

# Run in this order; the placement steps read the database that ci-place wrote
ci:
	$(MAKE) ci-function-lane ci-function-top
	$(MAKE) ci-place
	$(MAKE) ci-early-lane ci-early-top check-floorplan-lane check-floorplan-test \
	  check-utilization-lane check-outline-lane check-threshold-lane check-xstate-rtl \
	  check-utilization-test check-outline-test check-threshold-test check-xstate-test \
	  crossing-report-test pending-cover-test lane-depths return-merge-test LANE_PLACED=$(BUILD)/snap_lane/4_1_ci_global.odb

# ============================================================================
# Lane bench at the other accepted depths
# ============================================================================

# The gather rate and the returns held on bm_set at READ_BUFFER_DEPTH 1
# and 4, each depth its own elaboration. These stay out of the sign-off's
# benches, whose mutant runs read the RTL without its parameters.
VERILATOR    ?= verilator
DEPTH_OUT    := $(BUILD)/tests/lane_depth
LANE_DEPTHS  := 1 4
DEPTH_TESTS  := gather_rate return_merge
DEPTH_BENCH  := model/snap_model_pkg.sv tb/snap_lane_tb.sv

.PHONY: lane-depths

lane-depths: | $(BUILD)/lib/.unpacked
	@mkdir -p $(DEPTH_OUT)
	@$(PYTHON) scripts/liberty_cells.py --output $(DEPTH_OUT)/cells.v \
	  --liberty $(wildcard $(BUILD)/lib/asap7sc7p5t_*_SS_nldm_*.lib) --used $(RTL_snap_lane)
	@for depth in $(LANE_DEPTHS); do \
	  mkdir -p $(DEPTH_OUT)/$$depth; \
	  $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -DLANE_READ_DEPTH=$$depth --top-module snap_lane_tb -Mdir $(DEPTH_OUT)/$$depth/obj \
	    $(RTL_snap_lane) $(DEPTH_OUT)/cells.v $(DEPTH_BENCH) > $(DEPTH_OUT)/$$depth/build.log 2>&1 \
	    || { tail -n 20 $(DEPTH_OUT)/$$depth/build.log; exit 1; }; \
	  for test in $(DEPTH_TESTS); do \
	    log=$(DEPTH_OUT)/$$depth/$$test.log; \
	    timeout 300 $(DEPTH_OUT)/$$depth/obj/Vsnap_lane_tb +test=$$test +period_ns=0.8333 > $$log 2>&1; status=$$?; \
	    grep -E '^(note|FIGURE)|gather|held return' $$log | grep -v complete | tail -n 8; \
	    if [ $$status -ne 0 ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log \
	       || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	      echo "lane bench at READ_BUFFER_DEPTH $$depth failed test=$$test (status $$status)"; exit 1; fi; \
	    echo "lane bench at READ_BUFFER_DEPTH $$depth: $$test passes"; \
	  done; \
	done

# The held-return run must fail on a coalescer whose forwarded candidates
# take a second entry for their word
RETURN_MERGE_BAD := $(BUILD)/tests/return_merge_bad

.PHONY: return-merge-test

return-merge-test: | $(BUILD)/lib/.unpacked
	@mkdir -p $(RETURN_MERGE_BAD)
	sed -f tests/cases/coalescer_forward_target.sed rtl/lane/set_coalescer.sv > $(RETURN_MERGE_BAD)/set_coalescer.sv
	@! cmp -s rtl/lane/set_coalescer.sv $(RETURN_MERGE_BAD)/set_coalescer.sv \
	  || { echo "coalescer_forward_target.sed changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory DEPTH_OUT=$(RETURN_MERGE_BAD) LANE_DEPTHS=4 DEPTH_TESTS=return_merge \
	  RTL_snap_lane="$(filter-out rtl/lane/set_coalescer.sv,$(RTL_snap_lane)) $(RETURN_MERGE_BAD)/set_coalescer.sv" \
	  lane-depths > $(RETURN_MERGE_BAD)/check.log 2>&1; then \
	  echo "test=return_merge passed a coalescer with the wrong forward target"; exit 1; fi
	@grep -q 'BENCH FAIL .*returns held on bm_set: 16 misses in 16 aborts' $(RETURN_MERGE_BAD)/4/return_merge.log \
	  || { echo "test=return_merge failed without counting the masks"; tail -n 5 $(RETURN_MERGE_BAD)/4/return_merge.log; exit 1; }
	@echo "test=return_merge fails on a coalescer with the wrong forward target, as it must"

