# REGISTER-RING RESETS
# Two ring resets in four states. In the passage case the reset cuts a 40-byte
# frame for another node whose tail reads as a write to 0x3401 from the node's
# first edge out of reset. In the release case a frame starts at the first falling
# edge after the release, so that its byte 0 meets the reset synchronizer and its
# bytes 1 onward read as a write to 0x2401. Either frame must be dropped whole.
# Revision C1's mended copy must pass both, and revision C's must fail each.
RING_RESET_OUT := $(CHECKS)/ring_reset
RING_RESET_PLUSARGS = +seed=5 +period_ns=7.5
RING_RESET_TIMEOUT = timeout 600

# $(call ring_reset_run,NAME,SOURCE,RTL,CASE): SOURCE is the copy whose bench model is read
ring_reset_run = $(call file_list,$(RING_RESET_OUT)/$(1).f,$(3) $(revc_stage_models) \
    $(2)/tb/rsw_model.sv tests/ring_reset_tb.sv) && \
  $(call check_run,$(RING_RESET_TIMEOUT),$(call simulate,$(RING_RESET_OUT)/$(1).f,ring_reset_tb,$(RING_RESET_PLUSARGS) +case=$(4)),\
    $(RING_RESET_OUT)/$(1).log)

.PHONY: test-ring-reset test-ring-reset-revc1 test-ring-reset-revc
test-ring-reset: test-ring-reset-revc1 test-ring-reset-revc

test-ring-reset-revc1: $(REVC1_SRC)/patched
	@$(call ring_reset_run,revc1,$(REVC1_SRC),$(REVC1_TOP_RTL),both)
	@grep -q "ring_reset: PASS" $(RING_RESET_OUT)/revc1.log || { echo "$@: no PASS line in $(RING_RESET_OUT)/revc1.log"; exit 1; }

# expect_failure keeps its log in $(CHECKS)/tests, so this target alone moves
# CHECKS into the test's own folder. Each failing run must also report the stray
# write in the register that it read back.
test-ring-reset-revc: override private CHECKS := $(RING_RESET_OUT)
test-ring-reset-revc: $(REVC_SRC)/patched
	@$(call expect_failure,$(call ring_reset_run,revc_passage,$(REVC_SRC),$(REVC_TOP_RTL),passage),passage: [0-9]* bytes of the cut frame left with the frame bit at 1)
	@grep -q "passage: 3401 reads 00abcdef after the cut frame" $(RING_RESET_OUT)/revc_passage.log || \
	  { echo "$@: the stray write to 3401 is not reported in $(RING_RESET_OUT)/revc_passage.log"; exit 1; }
	@$(call expect_failure,$(call ring_reset_run,revc_release,$(REVC_SRC),$(REVC_TOP_RTL),release),release: [0-9]* bytes of the frame that met the reset left with the frame bit at 1)
	@grep -q "release: 2401 reads 00abcdef after the frame that met the reset" $(RING_RESET_OUT)/revc_release.log || \
	  { echo "$@: the stray write to 2401 is not reported in $(RING_RESET_OUT)/revc_release.log"; exit 1; }
