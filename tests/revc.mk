# REVISION C OUTPUT STAGE
# One context alone on slice 0 at steps of 16.25 to 20.0 samples, with the pool's
# ready held high, toggling and random, checked sample by sample against the
# reference model of the copy's bench. Two core resets in mid-traffic follow at a
# step of 3.375 samples, one with the stage full under a low ready and one in the
# cycle after a transfer. Revision B1's copy runs as a control.
REVC_STAGE_OUT = $(CHECKS)/revc_output_stage
REVC_STAGE_PLUSARGS = +seed=21 +period_ns=7.5
revc_stage_models = $(addprefix -v ,$(KIT_DIR)/verilog/sg13g2_stdcell.v $(CHECK_SRAM_MODELS))

# $(call revc_stage_run,NAME,SOURCE,RTL): SOURCE is the copy whose bench model is read
revc_stage_run = $(call file_list,$(REVC_STAGE_OUT)/$(1).f,$(3) $(revc_stage_models) \
    $(2)/tb/rsw_model.sv tests/revc_output_stage_tb.sv) && \
  $(call check_run,$(CHECK_TIMEOUT),$(call simulate,$(REVC_STAGE_OUT)/$(1).f,revc_output_stage_tb,$(REVC_STAGE_PLUSARGS)),\
    $(REVC_STAGE_OUT)/$(1).log)

.PHONY: test-revc-output-stage test-revc-output-stage-revb1 test-revc-output-stage-revc test-revc-output-stage-n2 \
  test-revc-output-stage-reset
test-revc-output-stage: test-revc-output-stage-revb1 test-revc-output-stage-revc

test-revc-output-stage-revb1: $(REVB1_SRC)/patched
	@$(call revc_stage_run,revb1,$(REVB1_SRC),$(REVB1_TOP_RTL))

test-revc-output-stage-revc: $(REVC_SRC)/patched
	@$(call revc_stage_run,revc,$(REVC_SRC),$(REVC_TOP_RTL))

# PLANTED CHANGES
# Each change is planted in a scratch copy of revision C's source with a sed file
# from tests/cases. The stage's own assertions are never armed in the copy, so that
# the run fails on the testbench's checks alone.
# $(call revc_stage_plant,NAME,SED,MESSAGE)
REVC_PLANT_FIFO = rtl/slice/rsw_out_fifo.sv
revc_planted_rtl = $(patsubst $(REVC_SRC)/%,$(CHECKS)/tests/revc_$(1)/%,$(REVC_TOP_RTL))

define revc_stage_plant
	rm -rf $(CHECKS)/tests/revc_$(1)
	mkdir -p $(CHECKS)/tests/revc_$(1)
	cp -r $(REVC_SRC)/rtl $(REVC_SRC)/tb $(CHECKS)/tests/revc_$(1)/
	sed -f $(2) $(REVC_SRC)/$(REVC_PLANT_FIFO) > $(CHECKS)/tests/revc_$(1)/planted.sv
	sed 's/\(checks_armed <= 1.b\)1;/\10;/' $(CHECKS)/tests/revc_$(1)/planted.sv > $(CHECKS)/tests/revc_$(1)/$(REVC_PLANT_FIFO)
	@! cmp -s $(REVC_SRC)/$(REVC_PLANT_FIFO) $(CHECKS)/tests/revc_$(1)/planted.sv || \
	  { echo "$@: $(2) changed nothing in $(REVC_PLANT_FIFO)"; exit 1; }
	@! cmp -s $(CHECKS)/tests/revc_$(1)/planted.sv $(CHECKS)/tests/revc_$(1)/$(REVC_PLANT_FIFO) || \
	  { echo "$@: the stage's assertions in $(REVC_PLANT_FIFO) were not disarmed"; exit 1; }
	@diff $(REVC_SRC)/$(REVC_PLANT_FIFO) $(CHECKS)/tests/revc_$(1)/$(REVC_PLANT_FIFO) || true
	@$(call expect_failure,$(call revc_stage_run,$(1),$(CHECKS)/tests/revc_$(1),$(revc_planted_rtl)),$(3))
endef

# Review finding N2: the queue head loads into the register that the last transfer
# emptied instead of the write pointer's. A sample that arrives after a transfer
# then lands behind the empty register on the port and is stranded.
test-revc-output-stage-n2: $(REVC_SRC)/patched
	$(call revc_stage_plant,n2,tests/cases/revc_n2_stage.sed,outputs of the [0-9]* owed)

# The output registers' full flags without their reset. After a core reset with
# both registers full the stale flags block every load, so the stream never
# resumes. A four-state run would stop at the first sample on the flags' unknown
# start, so the copy clears them while they are unknown, as a two-state run starts
# them, and the change then passes every phase before the core resets.
test-revc-output-stage-reset: $(REVC_SRC)/patched
	$(call revc_stage_plant,full_no_reset,tests/cases/revc_full_no_reset.sed,owed [0-9]* cycles after the recommit)

# THE LOCKED BENCH IN FOUR STATES
# The ready run of the locked bench on revision C's copy in the four-state
# simulator, where an unknown sample (a branch whose coefficients were never
# loaded) reaches the stage's assertions. Sign-off's bench runs in two states.
REVC_BENCH_4STATE = +test=ready +seed=9 +version=3 +period_ns=7.5

.PHONY: test-revc-bench-four-state
test-revc-bench-four-state: $(REVC_SRC)/patched
	@$(call file_list,$(REVC_STAGE_OUT)/bench_ready.f,$(REVC_TOP_RTL) $(revc_stage_models) \
	  $(REVC_SRC)/tb/rsw_model.sv $(REVC_SRC)/tb/downhaul_rsw_tb.sv)
	@$(call check_run,$(CHECK_TIMEOUT),$(call simulate,$(REVC_STAGE_OUT)/bench_ready.f,downhaul_rsw_tb,$(REVC_BENCH_4STATE)),\
	  $(REVC_STAGE_OUT)/bench_ready.log)
	@grep -q "BENCH PASS" $(REVC_STAGE_OUT)/bench_ready.log || { echo "$@: no BENCH PASS"; exit 1; }

# The same run with stage_order comparing by == again, as first written: an
# unknown sample fails it although the bench passes.
REVC_EQ_SRC = $(CHECKS)/tests/revc_eq
.PHONY: test-revc-bench-four-state-eq
test-revc-bench-four-state-eq: $(REVC_SRC)/patched
	rm -rf $(REVC_EQ_SRC)
	mkdir -p $(REVC_EQ_SRC)
	cp -r $(REVC_SRC)/rtl $(REVC_SRC)/tb $(REVC_EQ_SRC)/
	sed -i 's/} === reference\[reference_read\]);/} == reference[reference_read]);/' $(REVC_EQ_SRC)/rtl/slice/rsw_out_fifo.sv
	@! cmp -s $(REVC_SRC)/rtl/slice/rsw_out_fifo.sv $(REVC_EQ_SRC)/rtl/slice/rsw_out_fifo.sv || \
	  { echo "$@: the comparison in rsw_out_fifo.sv was not found"; exit 1; }
	@$(call file_list,$(REVC_STAGE_OUT)/bench_ready_eq.f,$(patsubst $(REVC_SRC)/%,$(REVC_EQ_SRC)/%,$(REVC_TOP_RTL)) \
	  $(revc_stage_models) $(REVC_EQ_SRC)/tb/rsw_model.sv $(REVC_EQ_SRC)/tb/downhaul_rsw_tb.sv)
	@$(call expect_failure,$(call simulate,$(REVC_STAGE_OUT)/bench_ready_eq.f,downhaul_rsw_tb,$(REVC_BENCH_4STATE)),u_out_fifo.stage_order)
