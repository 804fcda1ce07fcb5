# ============================================================================
# insertion.mk  Block clock insertion delay from flat timing
# ============================================================================

INSERTION_OUT       ?= $(BUILD)/insertion
INSERTION_TEST_OUT  ?= $(BUILD)/tests/insertion
INSERTION_TIMEOUT   ?= 1800

# The netlists of flat timing and both levels' final parasitics at SS,
# unless flat timing is given others
INSERTION_TOP_SPEF  ?= $(or $(FLAT_TOP_SPEF_SS),$(BUILD)/snap_top/6_final.spef)
INSERTION_LANE_SPEF ?= $(or $(FLAT_LANE_SPEF_SS),$(BUILD)/snap_lane/6_final.spef)

INSERTION_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) scripts/flat_insertion.tcl scripts/flat_timing.tcl \
                    constraints/snap_top.func.sdc constraints/snap_lane.func.sdc $(SDC_HELPER)

.PHONY: insertion insertion-test insertion-pending-test

# run_insertion OUTPUT TOP_SPEF LANE_SPEF: one sta session, whose status is
# left in OUTPUT/status. A missing file is left to the script, which stops
# on it by name.
define run_insertion
	@rm -rf $(1)
	@mkdir -p $(1)
	@TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_SPEF=$(2) LANE_SPEF=$(3) OUTPUT=$(1) \
	  timeout $(INSERTION_TIMEOUT) $(STA) -no_init -exit scripts/flat_insertion.tcl > $(1)/insertion.log 2>&1; \
	  echo $$? > $(1)/status
endef

# Runs every time, and passes on the script's own pass line, or on judged
# misses that each have a row flat_insertion/ITEM in the pending list whose
# figures they don't exceed
insertion: $(INSERTION_INPUTS) | $(BUILD)/lib/.unpacked
	@echo "flat insertion: func SS, parasitics $(INSERTION_TOP_SPEF) and $(INSERTION_LANE_SPEF)"
	$(call run_insertion,$(INSERTION_OUT),$(INSERTION_TOP_SPEF),$(INSERTION_LANE_SPEF))
	@status=$$(cat $(INSERTION_OUT)/status); \
	if [ -f $(INSERTION_OUT)/insertion.txt ]; then cat $(INSERTION_OUT)/insertion.txt; \
	else grep -v '^Warning 1212' $(INSERTION_OUT)/insertion.log | tail -n 20; fi; \
	if [ $$status -eq 124 ]; then echo "flat insertion timed out after $(INSERTION_TIMEOUT) s"; exit 1; fi; \
	last="$$(tail -n 1 $(INSERTION_OUT)/insertion.txt 2>/dev/null)"; \
	if [ $$status -eq 0 ] && [ "$$last" = "flat_insertion: passed" ]; then \
	  if grep -q '^flat_insertion/' $(PENDING); then echo "flat_insertion passes, its rows in $(PENDING) may go"; fi; \
	  exit 0; fi; \
	if [ $$status -eq 1 ] && echo "$$last" | grep -qE '^flat_insertion: [0-9]+ groups? failed$$'; then \
	  $(PYTHON) scripts/pending_cover.py --check flat_insertion --log $(INSERTION_OUT)/insertion.txt --pending $(PENDING) \
	    || { echo "flat_insertion failed beyond its rows in $(PENDING)"; exit 1; }; \
	  echo "flat_insertion open, every miss within its row in $(PENDING)"; exit 0; fi; \
	exit 1

# The check must fail on a top SPEF that makes one clk_half sink late, and
# on a missing SPEF
INSERTION_LATE_SINK := u_register_port.write_control_q_reg

insertion-test: $(INSERTION_INPUTS) | $(BUILD)/lib/.unpacked
	@mkdir -p $(INSERTION_TEST_OUT)
	tclsh tests/cases/insertion_late_sink.tcl $(INSERTION_TOP_SPEF) $(INSERTION_TEST_OUT)/snap_top.spef $(INSERTION_LATE_SINK)
	$(call run_insertion,$(INSERTION_TEST_OUT)/late_sink,$(INSERTION_TEST_OUT)/snap_top.spef,$(INSERTION_LANE_SPEF))
	@if [ "$$(cat $(INSERTION_TEST_OUT)/late_sink/status)" -eq 0 ]; then \
	  echo "flat_insertion passed a top SPEF with a late clk_half sink"; exit 1; fi
	@grep -E '^FAIL top clk_half: [0-9]+ of [0-9]+ sinks over 715 ps, latest $(subst .,\.,$(INSERTION_LATE_SINK))/CLK' \
	  $(INSERTION_TEST_OUT)/late_sink/insertion.txt \
	  || { echo "flat_insertion failed without naming $(INSERTION_LATE_SINK)/CLK"; exit 1; }
	@echo "flat_insertion fails on a late clk_half sink, as it must"
	$(call run_insertion,$(INSERTION_TEST_OUT)/no_spef,$(INSERTION_TOP_SPEF),$(INSERTION_TEST_OUT)/absent.spef)
	@if [ "$$(cat $(INSERTION_TEST_OUT)/no_spef/status)" -eq 0 ]; then \
	  echo "flat_insertion passed without the lane's SPEF"; exit 1; fi
	@grep -q 'absent.spef is missing' $(INSERTION_TEST_OUT)/no_spef/insertion.log \
	  || { echo "flat_insertion failed without naming the missing SPEF"; exit 1; }
	@echo "flat_insertion fails without the lane's SPEF, as it must"
	@rm -f $(INSERTION_TEST_OUT)/snap_top.spef

# The make rule itself: a late clk_half sink that no row names, and rows
# whose figures the layout's misses exceed
insertion-pending-test: $(INSERTION_INPUTS) | $(BUILD)/lib/.unpacked
	@mkdir -p $(INSERTION_TEST_OUT)
	tclsh tests/cases/insertion_late_sink.tcl $(INSERTION_TOP_SPEF) $(INSERTION_TEST_OUT)/late_top.spef $(INSERTION_LATE_SINK)
	@if $(MAKE) --no-print-directory insertion INSERTION_TOP_SPEF=$(INSERTION_TEST_OUT)/late_top.spef \
	  INSERTION_OUT=$(INSERTION_TEST_OUT)/cover_late > $(INSERTION_TEST_OUT)/cover_late.log 2>&1; then \
	  echo "make insertion passed a late clk_half sink that no row names"; exit 1; fi
	@grep -q 'miss of top_clk_half is listed in no row' $(INSERTION_TEST_OUT)/cover_late.log \
	  || { echo "make insertion failed without naming the unlisted item"; exit 1; }
	@if $(MAKE) --no-print-directory insertion PENDING=tests/cases/pending_cover/insertion_tight \
	  INSERTION_OUT=$(INSERTION_TEST_OUT)/cover_tight > $(INSERTION_TEST_OUT)/cover_tight.log 2>&1; then \
	  echo "make insertion passed misses worse than their rows"; exit 1; fi
	@grep -q 'worse than the row' $(INSERTION_TEST_OUT)/cover_tight.log \
	  || { echo "make insertion failed without a worse figure"; exit 1; }
	@rm -f $(INSERTION_TEST_OUT)/late_top.spef
	@echo "make insertion fails on an unlisted miss and on a worse figure, as it must"
