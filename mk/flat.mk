# ============================================================================
# flat.mk  Flat timing of the top with its eight lanes
# ============================================================================

STA          ?= sta
FLAT_OUT     := $(BUILD)/flat
FLAT_MODES   := func shift
FLAT_CORNERS := SS FF

# Netlists of both levels, written from their final databases without
# taps, fill and decap, unless given
FLAT_LANE_DB      ?= $(BUILD)/snap_lane/6_final.odb
FLAT_TOP_DB       ?= $(BUILD)/snap_top/6_final.odb
FLAT_LANE_NETLIST ?= $(FLAT_OUT)/netlist/snap_lane.v
FLAT_TOP_NETLIST  ?= $(FLAT_OUT)/netlist/snap_top.v

# Parasitics of each level, one file for both corners unless a corner's
# own is given; left empty, the run has no wire delays
FLAT_LANE_SPEF    ?=
FLAT_TOP_SPEF     ?=
FLAT_LANE_SPEF_SS ?= $(FLAT_LANE_SPEF)
FLAT_LANE_SPEF_FF ?= $(FLAT_LANE_SPEF)
FLAT_TOP_SPEF_SS  ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_FF  ?= $(FLAT_TOP_SPEF)

# Levels whose clock tree is not built yet, timed with ideal clock cells
FLAT_IDEAL_LEVELS ?=

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_TABLES   := $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/table.txt)

.PHONY: flat flat-check flat-test

# The netlist writer reads the views of the build that holds each database,
# the lane's abstract among them
flat_build_of = $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(1)))))

$(FLAT_OUT)/netlist/snap_lane.v: $(FLAT_LANE_DB) scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	LEVEL=snap_lane DATABASE=$< OUTPUT=$@ BUILD_ROOT=$(call flat_build_of,$<) \
	  $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(FLAT_OUT)/netlist/snap_lane.log 2>&1

$(FLAT_OUT)/netlist/snap_top.v: $(FLAT_TOP_DB) scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	LEVEL=snap_top DATABASE=$< OUTPUT=$@ BUILD_ROOT=$(call flat_build_of,$<) \
	  $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(FLAT_OUT)/netlist/snap_top.log 2>&1

# flat_session MODE CORNER: one sta session, one corner loaded. A missing
# parasitics file is left to the script, which stops on it by name.
FLAT_INPUTS := $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST) scripts/flat_timing.tcl $(SDC_HELPER)

# The session's parasitics and ideal levels are kept in a file that is
# rewritten only when they change, so that a table from a run with other
# settings is not taken as current
define flat_session
$(FLAT_OUT)/$(1)_$(2)/settings: FORCE
	@mkdir -p $$(dir $$@)
	@echo "top $(FLAT_TOP_SPEF_$(2)) lane $(FLAT_LANE_SPEF_$(2)) ideal $(FLAT_IDEAL_LEVELS)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLAT_OUT)/$(1)_$(2)/table.txt: $(FLAT_INPUTS) constraints/snap_lane.$(1).sdc constraints/snap_top.$(1).sdc \
    $(FLAT_OUT)/$(1)_$(2)/settings $(wildcard $(FLAT_LANE_SPEF_$(2)) $(FLAT_TOP_SPEF_$(2))) | $(BUILD)/lib/.unpacked
	@mkdir -p $$(dir $$@)
	@echo "flat timing: $(1) $(2)"
	@MODE=$(1) CORNER=$(2) OUTPUT=$$(dir $$@) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) \
	  IDEAL_LEVELS="$(FLAT_IDEAL_LEVELS)" \
	  $(STA) -no_init -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2).log 2>&1 \
	  || { grep -v "^Warning 1212" $(FLAT_OUT)/$(1)_$(2).log | tail -n 20; exit 1; }
	@grep "flat timing .*rows" $(FLAT_OUT)/$(1)_$(2).log
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# Each session takes up to four threads, so they run one after another
$(FLAT_OUT)/func_FF/table.txt:  | $(FLAT_OUT)/func_SS/table.txt
$(FLAT_OUT)/shift_SS/table.txt: | $(FLAT_OUT)/func_FF/table.txt
$(FLAT_OUT)/shift_FF/table.txt: | $(FLAT_OUT)/shift_SS/table.txt

$(FLAT_OUT)/summary.txt: $(FLAT_TABLES)
	@{ echo "Flat timing of snap_top with eight snap_lane instances"; \
	   echo "Netlists: $(FLAT_TOP_NETLIST), $(FLAT_LANE_NETLIST)"; \
	   echo "Parasitics: top $(or $(FLAT_TOP_SPEF_SS),none) at SS, $(or $(FLAT_TOP_SPEF_FF),none) at FF;" \
	        "lane $(or $(FLAT_LANE_SPEF_SS),none) at SS, $(or $(FLAT_LANE_SPEF_FF),none) at FF"; \
	   echo "Ideal clock networks: $(or $(FLAT_IDEAL_LEVELS),none)"; \
	   echo "Skew is the capturing register's clock latency less the launching one's;" \
	        "targets 80 ps within a level, 100 ps between levels"; \
	   echo; \
	   awk 'NR == FNR || FNR > 2' $^; \
	   echo; \
	   echo "$$(cat $^ | grep -c ' MISS$$') of $$(cat $^ | grep -cE ' (met|MISS|no paths)$$') rows miss their targets"; \
	 } > $@

flat: $(FLAT_OUT)/summary.txt
	@cat $<

# Fails while any row misses its target, for the full sign-off run
flat-check: $(FLAT_OUT)/summary.txt
	@tail -n 1 $<
	@tail -n 1 $< | grep -q '^0 of'

# Flat timing must stop on a top netlist that lacks one lane instance
flat-test: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) | $(BUILD)/lib/.unpacked
	@mkdir -p $(BUILD)/tests/flat_missing_lane
	tclsh tests/cases/flat_missing_lane.tcl $(FLAT_TOP_NETLIST) $(BUILD)/tests/flat_missing_lane/snap_top.v
	@if MODE=func CORNER=SS OUTPUT=$(BUILD)/tests/flat_missing_lane \
	  TOP_NETLIST=$(BUILD)/tests/flat_missing_lane/snap_top.v LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  $(STA) -no_init -exit scripts/flat_timing.tcl > $(BUILD)/tests/flat_missing_lane.log 2>&1; then \
	  echo "flat_timing passed a top netlist without u_lane7"; exit 1; fi
	@grep -q "lane instance u_lane7 is missing" $(BUILD)/tests/flat_missing_lane.log
	@echo "flat_timing fails on a top netlist without u_lane7, as it must"

# ============================================================================
# Crossing report
# ============================================================================

# The report goes into doc/ from the summary of a routed layout. The run is
# named by hand, and the commit defaults to the checkout's.
CROSSING_SUMMARY ?= $(FLAT_OUT)/summary.txt
CROSSING_REPORT  ?= doc/crossing_report.rst
CROSSING_RUN     ?=
CROSSING_COMMIT  ?=

.PHONY: crossing-report crossing-report-test

crossing-report: $(CROSSING_SUMMARY) scripts/crossing_report.py
	@test -n "$(CROSSING_RUN)" || { echo "crossing-report: name the run, as in CROSSING_RUN=pass-5"; exit 1; }
	$(PYTHON) scripts/crossing_report.py --summary $(CROSSING_SUMMARY) --output $(CROSSING_REPORT) \
	  --run $(CROSSING_RUN) $(if $(CROSSING_COMMIT),--commit $(CROSSING_COMMIT))

# The report must stop on a summary that lacks lane 7 at FF, and write
# nothing. The case file's banner is cut off first.
CROSSING_BAD := $(BUILD)/tests/crossing_summary_missing_lane

crossing-report-test:
	@mkdir -p $(CROSSING_BAD)
	@rm -f $(CROSSING_BAD)/crossing_report.rst
	tail -n +5 tests/cases/crossing_summary_missing_lane.txt > $(CROSSING_BAD)/summary.txt
	@if $(PYTHON) scripts/crossing_report.py --summary $(CROSSING_BAD)/summary.txt --run test --commit 0000000 \
	  --output $(CROSSING_BAD)/crossing_report.rst > $(CROSSING_BAD)/report.log 2>&1; then \
	  echo "crossing_report passed a summary without u_lane7 at FF"; exit 1; fi
	@grep -q "lacks the func FF crossing row of u_lane7, clk_qtr / clk_core" $(CROSSING_BAD)/report.log \
	  || { cat $(CROSSING_BAD)/report.log; echo "crossing_report failed without naming u_lane7"; exit 1; }
	@test ! -e $(CROSSING_BAD)/crossing_report.rst \
	  || { echo "crossing_report wrote a report from a summary without u_lane7"; exit 1; }
	@echo "crossing_report fails on a summary without u_lane7 at FF, as it must"

# ============================================================================
# Lane timing views against flat timing
# ============================================================================

# The top is timed once with the lane's view and once flat, with the same
# plain constraints (5% variation on cells and nets, as both levels set),
# and the slacks at every lane's south, reset and north pins are compared.
# The view's input checks carry that variation for the lane's paths (pass-10's
# views, without it and with scalar checks at the clk_core pins, read
# sg_ready of u_lane0 47 ps better than flat timing). The view's checks at the divided-clock inputs are tables over
# the slew at the pin (5 to 160 ps), measured by lane_divided_arcs.tcl, and
# take an ideal edge at the clk_core pin, as write_timing_model's own arcs
# do; scalar checks, measured at one slew, were up to 36.0 ps off on
# pass-8's routed top, where delay cells drive the wd*_flop_dirty pins. An
# output's view has one clock-to-output table for both checks, so its hold
# slack may read higher by the lane's spread of clock-to-output (30 ps). The
# reset pins take the top's slowest slews (41 ps).
LANE_VIEW_OUT       ?= $(FLAT_OUT)/lane_views
LANE_VIEW_DIR       ?= $(BUILD)/snap_lane
LANE_VIEW_CORNERS   ?= SS FF
LANE_VIEW_TOP_SPEF  ?= $(BUILD)/snap_top/6_final.spef
LANE_VIEW_LANE_SPEF ?= $(BUILD)/snap_lane/6_final.spef
LANE_VIEW_TOLERANCE := --tolerance 30 --output-hold 35 --reset 45

.PHONY: check-lane-views check-lane-views-test

$(LANE_VIEW_OUT)/flat_%.txt: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) scripts/check_lane_views.tcl | $(BUILD)/lib/.unpacked
	@mkdir -p $(dir $@)
	CORNER=$* OUTPUT=$@ TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(LANE_VIEW_TOP_SPEF) \
	  LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(LANE_VIEW_LANE_SPEF) \
	  $(STA) -no_init -exit scripts/check_lane_views.tcl > $(LANE_VIEW_OUT)/flat_$*.log 2>&1 \
	  || { tail -n 20 $(LANE_VIEW_OUT)/flat_$*.log; exit 1; }

check-lane-views: $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEW_OUT)/flat_$(corner).txt)
	@for corner in $(LANE_VIEW_CORNERS); do \
	  view=$(LANE_VIEW_DIR)/snap_lane_$$corner.lib; \
	  CORNER=$$corner OUTPUT=$(LANE_VIEW_OUT)/view_$$corner.txt TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    TOP_SPEF=$(LANE_VIEW_TOP_SPEF) LANE_VIEW=$$view \
	    $(STA) -no_init -exit scripts/check_lane_views.tcl > $(LANE_VIEW_OUT)/view_$$corner.log 2>&1 \
	    || { tail -n 20 $(LANE_VIEW_OUT)/view_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/compare_lane_views.py --view $(LANE_VIEW_OUT)/view_$$corner.txt \
	    --flat $(LANE_VIEW_OUT)/flat_$$corner.txt --corner $$corner $(LANE_VIEW_TOLERANCE) \
	    > $(LANE_VIEW_OUT)/compare_$$corner.txt; \
	  status=$$?; grep -v '^FAIL u_' $(LANE_VIEW_OUT)/compare_$$corner.txt; grep -m 5 '^FAIL u_' $(LANE_VIEW_OUT)/compare_$$corner.txt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The check must fail on a view whose clk_core setup arc at one state-read
# pin leaves out the divided clock's insertion
LANE_VIEW_BAD := $(BUILD)/tests/lane_view_wrong_arc
# and on a view whose clk_core setup check at sg_ready is write_timing_model's
# scalar, taken at an ideal edge and without variation
LANE_VIEW_IDEAL := $(BUILD)/tests/lane_view_ideal_edge

check-lane-views-test: | $(BUILD)/lib/.unpacked
	@mkdir -p $(LANE_VIEW_BAD) $(LANE_VIEW_IDEAL)
	$(PYTHON) tests/cases/lane_view_wrong_arc.py $(LANE_VIEW_DIR)/snap_lane_SS.lib $(LANE_VIEW_BAD)/snap_lane_SS.lib
	@if $(MAKE) --no-print-directory check-lane-views LANE_VIEW_DIR=$(LANE_VIEW_BAD) LANE_VIEW_CORNERS=SS \
	  LANE_VIEW_OUT=$(LANE_VIEW_BAD)/out > $(LANE_VIEW_BAD)/check.log 2>&1; then \
	  echo "check-lane-views passed a view with a wrong arc"; exit 1; fi
	@grep -q '^FAIL u_lane[0-7]/sr_rsp_data\[3\] setup rise' $(LANE_VIEW_BAD)/out/compare_SS.txt \
	  || { echo "check-lane-views failed without naming sr_rsp_data[3]"; exit 1; }
	@echo "check-lane-views fails on a view with a wrong arc, as it must"
	$(PYTHON) tests/cases/lane_view_ideal_edge.py $(LANE_VIEW_DIR)/snap_lane_SS.lib \
	  $(LANE_VIEW_DIR)/snap_lane_SS_model.lib $(LANE_VIEW_IDEAL)/snap_lane_SS.lib
	@if $(MAKE) --no-print-directory check-lane-views LANE_VIEW_DIR=$(LANE_VIEW_IDEAL) LANE_VIEW_CORNERS=SS \
	  LANE_VIEW_OUT=$(LANE_VIEW_IDEAL)/out > $(LANE_VIEW_IDEAL)/check.log 2>&1; then \
	  echo "check-lane-views passed a view with an ideal-edge check"; exit 1; fi
	@grep -q '^FAIL u_lane[0-7]/sg_ready setup' $(LANE_VIEW_IDEAL)/out/compare_SS.txt \
	  || { echo "check-lane-views failed without naming sg_ready"; exit 1; }
	@echo "check-lane-views fails on a view whose sg_ready check takes an ideal edge, as it must"
