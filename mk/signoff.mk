# ============================================================================
# signoff.mk  Full sign-off of both levels
# ============================================================================

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-lane signoff-top own-checks

LANE_SIGNOFF_JOBS ?= 4

# Each level is rebuilt from its sources, then judged; the lane first, since
# the top's check of levels reads the lane's verdict
signoff-lane: $(BUILD)/snap_lane/6_final.gds
	$(SIGNOFF) run signoff/snap_lane.toml -j $(LANE_SIGNOFF_JOBS) --record

signoff-top: $(BUILD)/snap_top/6_final.gds
	$(SIGNOFF) run signoff/snap_top.toml -j $(SIGNOFF_JOBS) --record

# The project's own checks on the final databases
own-checks:
	$(MAKE) checks-lane DATABASE=$(BUILD)/snap_lane/6_final.odb
	$(MAKE) checks-top DATABASE=$(BUILD)/snap_top/6_final.odb
	$(MAKE) scan-sim SCAN_LANE_DB=$(BUILD)/snap_lane/6_final.odb SCAN_TOP_DB=$(BUILD)/snap_top/6_final.odb
	$(MAKE) flat FLAT_LANE_SPEF=$(BUILD)/snap_lane/6_final.spef FLAT_TOP_SPEF=$(BUILD)/snap_top/6_final.spef
	$(MAKE) insertion FLAT_LANE_SPEF=$(BUILD)/snap_lane/6_final.spef FLAT_TOP_SPEF=$(BUILD)/snap_top/6_final.spef

# The top's synthesis runs beside the lane's build, and the lane's sign-off
# beside the top's layout, which needs only the lane's views
signoff:
	$(MAKE) -j 2 $(BUILD)/snap_lane/6_final.gds $(LANE_VIEWS) $(BUILD)/snap_top/synth.v
	$(MAKE) -j 2 signoff-lane $(BUILD)/snap_top/6_final.gds
	$(MAKE) signoff-top
	$(MAKE) own-checks
