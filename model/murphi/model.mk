# ============================================================================
# model.mk  Murphi protocol and pipeline model checks
# ============================================================================

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model

MODEL_RUMUR   := $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck

# The two-lane check of the round protocol uses the same model with two
# lanes of one segment and one read-buffer slot. The round controller sees
# rst_half_n at once there, and the reset stays out of pre-copy rounds, so
# that the check ends within five minutes.
TWO_LANES_SED := -e 's/^  LANES           : 1;/  LANES           : 2;/' \
                 -e 's/^  BITS            : 2;/  BITS            : 1;/' \
                 -e 's/^  SLOTS           : 2;/  SLOTS           : 1;/' \
                 -e 's/^  CONTROLLER_LAG  : true;/  CONTROLLER_LAG  : false;/' \
                 -e 's/^  PRECOPY_RESET   : true;/  PRECOPY_RESET   : false;/'

# The scanner's word limit binds only with one staging entry and two words
# held, since a pass over three words never reaches three
ONE_STAGE_SED := -e 's/^  STAGE_DEPTH : 2;/  STAGE_DEPTH : 1;/' \
                 -e 's/^  WORD_CREDIT : 3;/  WORD_CREDIT : 2;/'

MODEL_CHECKS  := bitmap_pipeline bitmap_pipeline_one_stage round_protocol round_protocol_two_lanes

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_CHECKS)))

$(MODEL_BUILD)/round_protocol_two_lanes.m: $(MODEL_SOURCE)/round_protocol.m
	@mkdir -p $(MODEL_BUILD)
	sed $(TWO_LANES_SED) $< > $@
	grep -q '^  LANES           : 2;' $@
	grep -q '^  PRECOPY_RESET   : false;' $@

$(MODEL_BUILD)/bitmap_pipeline_one_stage.m: $(MODEL_SOURCE)/bitmap_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(ONE_STAGE_SED) $< > $@
	grep -q '^  STAGE_DEPTH : 1;' $@
	grep -q '^  WORD_CREDIT : 2;' $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$(abspath $<) > $@.partial || { tail -n 40 $@.partial; exit 1; }
	mv $@.partial $@
	grep -E 'states,|No error found' $@
