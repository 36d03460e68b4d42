# OWN CHECKS
CHECKS = $(BUILD)/checks
CHECK_STAGE = 7_finish
CHECK_THREADS = 4
CHECK_TIMEOUT = timeout 1800
CHECK_LAYOUT = $(CHECK_TIMEOUT) $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_splash -exit
# Hold buffers may take this percentage of the level's cell area.
HOLD_BUFFER_LIMIT = 10
SLICE_COPIES = u_slice0 u_slice1 u_slice2 u_slice3
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call check_run,ENVIRONMENT,COMMAND,LOG): keeps the whole log and prints the check's own lines
check_run = mkdir -p $(dir $(3)) && ( $(1) $(2) > $(3) 2>&1; status=$$?; \
  grep -v -E '^(read |wrote |generated-by|\[INFO|\[WARNING)|timing check|no time unit' $(3) | tail -40; \
  if [ $$status -eq 124 ]; then echo "timed out"; fi; echo "log: $(3)"; exit $$status )

# LEVELS
# The top's checks read the layout of release 1.2, ECO 2 on the routed top of
# release 1.1. TOP_CHECK_BUILD=$(ECO1_BUILD) TOP_CHECK_STAGE=8_eco reads release 1.1
# instead, and TOP_CHECK_BUILD=$(BUILD)/downhaul_rsw TOP_CHECK_STAGE=7_finish
# release 1.0.
TOP_CHECK_BUILD = $(ECO2_BUILD)
TOP_CHECK_STAGE = 9_eco
# SLICE_CHECK_BUILD=$(BUILD)/rsw_slice_revb with SLICE_CAPTURE_SDC=constraints/rsw_slice_revb.capture.sdc
# and TOP_CHECK_BUILD=$(BUILD)/downhaul_rsw_revb TOP_CHECK_STAGE=7_finish read release 2.0.
SLICE_CHECK_BUILD = $(BUILD)/rsw_slice
SLICE_CAPTURE_SDC = constraints/rsw_slice.capture.sdc
# The ECOs keep release 1.0's placement, scan stitching and clock tree, so their
# stitching log and clock-tree database are read from release 1.0's build.
# Revision B1 keeps revision B's in the same way.
layout_origin = $(patsubst $(SLICEB1_BUILD),$(SLICEB_BUILD),$(patsubst $(TOPB1_BUILD),$(TOPB_BUILD),$(1)))
check_build_rsw_slice = $(SLICE_CHECK_BUILD)
check_build_downhaul_rsw = $(if $(filter $(ECO1_BUILD) $(ECO2_BUILD),$(TOP_CHECK_BUILD)),$(BUILD)/downhaul_rsw,$(call layout_origin,$(TOP_CHECK_BUILD)))
check_macros_rsw_slice = RM_IHPSG13_1P_64x64_c2_bm_bist
check_macros_downhaul_rsw = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
check_netlists_rsw_slice = $(SLICE_CHECK_BUILD)/$(CHECK_STAGE).v
check_netlists_downhaul_rsw = $(TOP_CHECK_BUILD)/$(TOP_CHECK_STAGE).v $(SLICE_CHECK_BUILD)/$(CHECK_STAGE).v
check_lefs_rsw_slice = $(KIT_LEF) $(call macro_lef,RM_IHPSG13_1P_64x64_c2_bm_bist)
check_lefs_downhaul_rsw = $(KIT_LEF) $(call macro_lef,RM_IHPSG13_2P_512x32_c2_bm_bist) $(SLICE_CHECK_BUILD)/rsw_slice.lef

# The flow extracts one set of parasitics at finish, which serves both corners here.
# Sign-off's own extraction can be named instead by redefining check_parasitics.
check_parasitics = $(check_build_$(1))/$(CHECK_STAGE).spef
check_spef_rsw_slice = $(call check_parasitics,rsw_slice,$(1))
check_spef_downhaul_rsw = $(TOP_CHECK_BUILD)/$(TOP_CHECK_STAGE).spef \
  $(foreach copy,$(SLICE_COPIES),$(copy)=$(call check_parasitics,rsw_slice,$(1)))

# With CHECK_STAGE=5_clock the clock-tree database is read instead, with parasitics
# estimated from placement, for a look at the tree before routing.
check_source = $(if $(filter 5_clock,$(CHECK_STAGE)),CHECK_DB=$(check_build_$(1))/5_clock.odb CHECK_SPEF=none,\
  CHECK_NETLISTS='$(check_netlists_$(1))' CHECK_SPEF='$(call check_spef_$(1),$(2))')

# $(call check_sdc_LEVEL,MODE)
# A faster grade names its own functional constraints in SLICE_FUNC_SDC and
# TOP_FUNC_SDC, and keeps the test modes' files.
SLICE_FUNC_SDC = constraints/rsw_slice.func.sdc
TOP_FUNC_SDC = constraints/downhaul_rsw.func.sdc
check_sdc_rsw_slice = $(if $(filter capture,$(1)),$(SLICE_CAPTURE_SDC),$(if $(filter func,$(1)),$(SLICE_FUNC_SDC),constraints/rsw_slice.$(1).sdc))
check_sdc_downhaul_rsw = $(if $(filter func,$(1)),$(TOP_FUNC_SDC),constraints/downhaul_rsw.$(1).sdc)

# $(call check_design,LEVEL,CORNER,MODE)
check_design = CHECK_TOP=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_MACROS='$(check_macros_$(1))' \
  $(call check_source,$(1),$(2)) CHECK_SDC=$(call check_sdc_$(1),$(3)) CHECK_OUT=$(CHECKS)/$(1)

# CLOCK TREE AND SKEW SCHEDULE
.PHONY: check-clock-rsw_slice check-clock-downhaul_rsw skew-schedule
check-clock-rsw_slice check-clock-downhaul_rsw: check-clock-%:
	@$(call check_run,$(call check_design,$*,slow,func) CHECK_LEVEL=$*$(if $(BANK_OFFSETS), CHECK_SCHEDULE=$(BANK_SCHEDULE)),$(CHECK_LAYOUT) scripts/clock_tree.tcl,$(CHECKS)/$*/clock_tree.log)

# BANK OFFSETS
# Where the top's flow sets each ring bank's B_CLK offset at global route, it
# writes them to BANK_OFFSETS. The clock checks then read a schedule written into
# the checks folder, with a row for each bank in place of the shared B_CLK row.
BANK_OFFSETS =
BANK_SCHEDULE = $(CHECKS)/skew_schedule.csv
.PHONY: check-bank-schedule
check-bank-schedule:
	@mkdir -p $(CHECKS) && rm -f $(BANK_SCHEDULE)
	python3 scripts/bank_schedule.py scripts/skew_schedule.csv $(BANK_OFFSETS) $(BANK_SCHEDULE)

skew-schedule:
	python3 scripts/skew_schedule.py scripts/skew_schedule.csv scripts/clock_targets.csv doc/skew_schedule.rst \
	  $(CHECKS)/rsw_slice $(CHECKS)/downhaul_rsw

# HOLD BUFFERS
# The top's repair logs are those of its layout and, for an ECO, release 1.0's and
# those of the ECOs up to the layout read.
hold_def_rsw_slice = $(SLICE_CHECK_BUILD)/$(CHECK_STAGE).def
hold_def_downhaul_rsw = $(TOP_CHECK_BUILD)/$(TOP_CHECK_STAGE).def
hold_logs_rsw_slice = $(sort $(wildcard $(call layout_origin,$(SLICE_CHECK_BUILD))/logs/[5-8]_*.log $(SLICE_CHECK_BUILD)/logs/[5-8]_*.log))
hold_logs_downhaul_rsw = $(sort $(wildcard $(check_build_downhaul_rsw)/logs/[5-7]_*.log \
  $(if $(filter $(ECO2_BUILD),$(TOP_CHECK_BUILD)),$(ECO1_BUILD)/logs/8_*.log) $(TOP_CHECK_BUILD)/logs/[5-9]_*.log))
.PHONY: check-hold-buffers-rsw_slice check-hold-buffers-downhaul_rsw
check-hold-buffers-rsw_slice check-hold-buffers-downhaul_rsw: check-hold-buffers-%:
	@$(call check_run,HOLD_DEF=$(hold_def_$*) HOLD_LEFS='$(check_lefs_$*)' \
	  HOLD_LIMIT=$(HOLD_BUFFER_LIMIT) HOLD_LOGS='$(hold_logs_$*)',$(CHECK_LAYOUT) scripts/hold_buffers.tcl,$(CHECKS)/$*/hold_buffers.log)

# UTILIZATION
# The floorplan check holds the placed slice to its utilization and outline. Each
# slice build has its own target for it, named after the build.
SLICE_CHECK_FLOORPLAN = $(notdir $(call layout_origin,$(SLICE_CHECK_BUILD)))-check-floorplan
.PHONY: check-utilization-rsw_slice
check-utilization-rsw_slice: $(SLICE_CHECK_FLOORPLAN)

# FLAT TIMING
# The top with every slice copy read from its own netlist and parasitics, one
# session for each mode and corner.
FLAT_MODES = func shift capture
.PHONY: check-flat-timing-downhaul_rsw
check-flat-timing-downhaul_rsw:
	rm -rf $(CHECKS)/downhaul_rsw/flat
	@status=0; $(foreach mode,$(FLAT_MODES),for corner in slow fast; do \
	  $(call check_run,$(call check_design,downhaul_rsw,$$corner,$(mode)) CHECK_OUT=$(CHECKS)/downhaul_rsw/flat,$(CHECK_LAYOUT) scripts/flat_timing.tcl,$(CHECKS)/downhaul_rsw/flat/$(mode).$$corner.log) \
	  || status=1; done;) \
	printf 'mode\tcorner\tsetup\ttotal\thold\ttotal\n'; cat $(CHECKS)/downhaul_rsw/flat/*.tsv 2>/dev/null; \
	exit $$status

# CAPTURE PATHS
# Capture-mode timing of the flat top by path class, with the scan_clk insertion
# of each functional domain and slice. A first session with the functional
# constraints gives each register its domain, since capture mode puts every
# register on scan_clk.
CAPTURE_CORNERS = slow typ fast
CAPTURE_OUT = $(CHECKS)/downhaul_rsw/capture_paths
# $(call capture_paths,OUT,CORNER,ENVIRONMENT)
capture_paths = $(call check_run,$(call check_design,downhaul_rsw,$(2),capture) CHECK_OUT=$(1) \
  CAPTURE_DOMAINS=$(1)/register_domains.tsv $(3),$(CHECK_LAYOUT) scripts/capture_paths.tcl,$(1)/capture.$(2).log)
register_domains = $(call check_run,$(call check_design,downhaul_rsw,slow,func) CHECK_OUT=$(1),\
  $(CHECK_LAYOUT) scripts/register_domains.tcl,$(1)/register_domains.log)

.PHONY: check-capture-paths-downhaul_rsw
check-capture-paths-downhaul_rsw:
	rm -rf $(CAPTURE_OUT)
	@$(call register_domains,$(CAPTURE_OUT))
	@status=0; for corner in $(CAPTURE_CORNERS); do \
	  $(call capture_paths,$(CAPTURE_OUT),$$corner,) || status=1; done; \
	for corner in $(CAPTURE_CORNERS); do echo "capture paths at $$corner"; \
	  cut -f 1-3,6,7 $(CAPTURE_OUT)/capture.$$corner.classes.tsv 2>/dev/null; \
	  cut -f 1-3,6 $(CAPTURE_OUT)/capture.$$corner.slice_pins.tsv 2>/dev/null; \
	  cat $(CAPTURE_OUT)/capture.$$corner.insertion.tsv 2>/dev/null; done; \
	exit $$status

# The capture session given the functional constraints, where scan_en is held low
# and so times nothing.
.PHONY: test-check-capture-paths
test-check-capture-paths:
	@$(call expect_failure,$(call register_domains,$(CHECKS)/tests/capture_paths) && \
	  $(call capture_paths,$(CHECKS)/tests/capture_paths,slow,CHECK_SDC=constraints/downhaul_rsw.func.sdc),no hold path in class scan_en)

# SIMULATION MODELS
CHECK_CELL_MODELS = $(CHECKS)/cells/sg13g2_cells.v
CHECK_SRAM_MODELS = $(addprefix $(SRAM_DIR)/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECK_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
# The top's layouts built from the patched RTL of release 1.1. Release 1.2 changes
# no RTL, and release 2.0 is laid out again from the same copy. Release 2.1 has a
# copy of its own, with revision B1's patch on top, revision C one with revision
# C's patch on that, and revision C1 one with the ring node's patch on revision C's.
TOP_CHECK_RTL_PATCHED = $(ECO1_BUILD) $(ECO2_BUILD) $(TOPB_BUILD)
CHECK_TOP_RTL = $(if $(filter $(TOPC1_BUILD),$(TOP_CHECK_BUILD)),$(REVC1_TOP_RTL),\
  $(if $(filter $(TOPC_BUILD),$(TOP_CHECK_BUILD)),$(REVC_TOP_RTL),\
  $(if $(filter $(TOPB1_BUILD),$(TOP_CHECK_BUILD)),$(REVB1_TOP_RTL),\
  $(if $(filter $(TOP_CHECK_RTL_PATCHED),$(TOP_CHECK_BUILD)),$(ECO1_RTL),$(CHECK_RTL)))))

# Models written from the kit's Liberty update on the clock edge alone, so a deep
# clock tree cannot race the chain in a zero-delay run. The clock gate has no
# function there and is modelled in tests/.
$(CHECK_CELL_MODELS): $(KIT_SLOW_LIB)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# $(call file_list,FILE,ENTRIES)
file_list = mkdir -p $(dir $(1)) && printf '%s\n' -nospecify $(2) > $(1)

# CONTROL OUTPUTS AFTER RESET
.PHONY: check-control-x-downhaul_rsw check-control-x-synth-downhaul_rsw check-control-x-final-downhaul_rsw
check-control-x-downhaul_rsw:
	@$(call file_list,$(CHECKS)/downhaul_rsw/control_x_rtl.f,$(CHECK_TOP_RTL) $(addprefix -v ,$(KIT_DIR)/verilog/sg13g2_stdcell.v $(CHECK_SRAM_MODELS)) tests/control_x_tb.sv)
	@$(call check_run,$(CHECK_TIMEOUT),$(call simulate,$(CHECKS)/downhaul_rsw/control_x_rtl.f,control_x_tb,),$(CHECKS)/downhaul_rsw/control_x_rtl.log)

check-control-x-synth-downhaul_rsw check-control-x-final-downhaul_rsw: check-control-x-%-downhaul_rsw:
	@$(call file_list,$(CHECKS)/downhaul_rsw/control_x_$*.f,$(control_x_netlists_$*) $(addprefix -v ,$(KIT_DIR)/verilog/sg13g2_stdcell.v $(CHECK_SRAM_MODELS)) tests/control_x_tb.sv)
	@$(call check_run,$(CHECK_TIMEOUT),$(call simulate,$(CHECKS)/downhaul_rsw/control_x_$*.f,control_x_tb,),$(CHECKS)/downhaul_rsw/control_x_$*.log)

control_x_netlists_synth = $(if $(filter $(ECO2_BUILD),$(TOP_CHECK_BUILD)),$(ECO1_BUILD),$(TOP_CHECK_BUILD))/synth/downhaul_rsw.v \
  $(SLICE_CHECK_BUILD)/synth/rsw_slice.v
control_x_netlists_final = $(check_netlists_downhaul_rsw)

# SCAN SHIFT
# The chain lengths come from the stitching stage's log, the netlist from the
# last stage, so that hold buffers and the clock tree are in the chains. The
# lengths must add up to the netlists' scan flip-flops, spares left out.
SCAN_STAGE = $(CHECK_STAGE)
scan_log = $(call layout_origin,$(check_build_$(1)))/logs/4_place.log
scan_chains_rsw_slice = 2
scan_chains_downhaul_rsw = 10
scan_netlists_rsw_slice = $(SLICE_CHECK_BUILD)/$(SCAN_STAGE).v
scan_netlists_downhaul_rsw = $(TOP_CHECK_BUILD)/$(TOP_CHECK_STAGE).v $(SLICE_CHECK_BUILD)/$(SCAN_STAGE).v

.PHONY: check-scan-rsw_slice check-scan-downhaul_rsw
check-scan-rsw_slice check-scan-downhaul_rsw: check-scan-%: $(CHECK_CELL_MODELS)
	mkdir -p $(CHECKS)/$*
	python3 scripts/scan_lengths.py $(scan_chains_$*) $(call scan_log,$*) $(call scan_log,rsw_slice) \
	  --top $* $(addprefix --netlist ,$(scan_netlists_$*)) > $(CHECKS)/$*/scan_lengths.f
	@$(call file_list,$(CHECKS)/$*/scan_shift.f,$(scan_netlists_$*) $(addprefix -v ,$(CHECK_CELL_MODELS) tests/sg13g2_slgcp_1.v $(CHECK_SRAM_MODELS)) tests/scan_dut_$*.sv tests/scan_shift_tb.sv)
	@$(call check_run,$(CHECK_TIMEOUT),$(call simulate,$(CHECKS)/$*/scan_shift.f,scan_shift_tb,-f $(CHECKS)/$*/scan_lengths.f),$(CHECKS)/$*/scan_shift.log)

# Every chain is loaded, one edge is taken with scan_en low and unloaded. Each
# flop must then hold its D input from before the edge, or its old value where its
# clock gate stayed closed. The flop list and the chain order are traced from the
# netlists for each run and kept in the check's folder.
# $(call scan_capture,LEVEL,FOLDER,PLUSARGS)
scan_pin_models = $(CHECK_CELL_MODELS) tests/sg13g2_slgcp_1.v $(CHECK_SRAM_MODELS)
scan_capture = mkdir -p $(2) && \
  python3 scripts/scan_lengths.py $(scan_chains_$(1)) $(call scan_log,$(1)) $(call scan_log,rsw_slice) > $(2)/scan_lengths.f && \
  python3 scripts/scan_flops.py --top $(1) --root scan_capture_tb.dut.dut --chains $(scan_chains_$(1)) \
    $(addprefix --cells ,$(scan_pin_models)) --output $(2)/scan_flops.sv $(scan_netlists_$(1)) && \
  $(call file_list,$(2)/scan_capture.f,$(scan_netlists_$(1)) $(addprefix -v ,$(scan_pin_models)) \
    tests/scan_dut_$(1).sv $(2)/scan_flops.sv tests/scan_capture_tb.sv) && \
  $(call check_run,$(CHECK_TIMEOUT),$(call simulate,$(2)/scan_capture.f,scan_capture_tb,-f $(2)/scan_lengths.f $(3)),$(2)/scan_capture.log)

.PHONY: check-scan-capture-rsw_slice check-scan-capture-downhaul_rsw
check-scan-capture-rsw_slice check-scan-capture-downhaul_rsw: check-scan-capture-%: $(CHECK_CELL_MODELS)
	@$(call scan_capture,$*,$(CHECKS)/$*,)

# SPARE CELLS
# Every logic cell must have a whole spare group within the reach, Manhattan from
# its centre to the group's farthest cell. A group counts only while it is free:
# every input on one of its own tie nets and every output open. Spare cells that
# an ECO has rewired are listed in spare_used.tsv, and a half-connected one fails
# the check: an open input, an input on an undriven net, or an output without a
# load while an input is on a logic net.
# A metal-only ECO cannot restore the reach, so for revision B1 it is reported
# and not required (SPARE_OPTIONS=--reach-after-eco, set by own-checks-revb1).
SPARE_MIX = flow/revb/spare_group.csv
SPARE_OPTIONS =
spare_reach_rsw_slice = 200
spare_reach_downhaul_rsw = 250
spare_def_rsw_slice = $(SLICE_CHECK_BUILD)/$(CHECK_STAGE).def
spare_def_downhaul_rsw = $(TOP_CHECK_BUILD)/$(TOP_CHECK_STAGE).def
# $(call spare_distance,LEVEL,DEF,FOLDER,OPTIONS)
spare_distance = $(call check_run,,python3 scripts/spare_distance.py --mix $(SPARE_MIX) --reach $(spare_reach_$(1)) $(4) \
  --output $(3)/spare_groups.tsv --used $(3)/spare_used.tsv $(2) $(check_lefs_$(1)),$(3)/spare_distance.log)

.PHONY: check-spares-rsw_slice check-spares-downhaul_rsw
check-spares-rsw_slice check-spares-downhaul_rsw: check-spares-%:
	@$(call spare_distance,$*,$(spare_def_$*),$(CHECKS)/$*,$(SPARE_OPTIONS))

# MASK LIST
# The layers whose geometry differs between revision B's and revision B1's GDS of
# each level, the top merged with its slices, with the XOR area, for the mask order
# of a metal-only revision. It is a report for chip integration and fails only when
# it cannot compare.
mask_before_rsw_slice = $(SLICEB_BUILD)/7_finish.gds
mask_after_rsw_slice = $(SLICEB1_BUILD)/7_finish.gds
mask_before_downhaul_rsw = $(TOPB_BUILD)/7_finish.gds
mask_after_downhaul_rsw = $(TOPB1_BUILD)/7_finish.gds
# $(call mask_list,BEFORE,AFTER,TABLE)
mask_list = $(call check_run,$(CHECK_TIMEOUT),python3 scripts/mask_list.py --threads $(CHECK_THREADS) \
  --output $(3) $(1) $(2),$(basename $(3)).log)

.PHONY: mask-list-rsw_slice mask-list-downhaul_rsw
mask-list-rsw_slice mask-list-downhaul_rsw: mask-list-%:
	@$(call mask_list,$(mask_before_$*),$(mask_after_$*),$(CHECKS)/mask_list/$*_masks.rst)

# AGGREGATE
# Every check runs, one after the other, and the run fails if any of them failed.
OWN_CHECKS = $(if $(BANK_OFFSETS),check-bank-schedule) check-clock-rsw_slice check-clock-downhaul_rsw \
  check-hold-buffers-rsw_slice check-hold-buffers-downhaul_rsw \
  check-utilization-rsw_slice check-flat-timing-downhaul_rsw \
  check-control-x-downhaul_rsw check-control-x-synth-downhaul_rsw check-control-x-final-downhaul_rsw \
  check-scan-rsw_slice check-scan-downhaul_rsw check-scan-capture-rsw_slice check-scan-capture-downhaul_rsw \
  check-capture-paths-downhaul_rsw
# Only the layouts of releases 2.0 and 2.1 and of revision C hold spare cells.
SPARE_LAYOUTS = $(SLICEB_BUILD) $(TOPB_BUILD) $(SLICEB1_BUILD) $(TOPB1_BUILD) $(SLICEC_BUILD) $(TOPC_BUILD) $(TOPC1_BUILD)
OWN_CHECKS += $(if $(filter $(SPARE_LAYOUTS),$(SLICE_CHECK_BUILD)),check-spares-rsw_slice) \
  $(if $(filter $(SPARE_LAYOUTS),$(TOP_CHECK_BUILD)),check-spares-downhaul_rsw)

.PHONY: own-checks
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(CHECK_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# REVISION C
# The own checks on revision C's layouts, in a checks folder of their own, with
# the 7.5 ns functional constraints at both levels and revision B's test modes.
# The schedule takes each ring bank's B_CLK offset from the top's global route.
REVC_CHECKS = $(BUILD)/checks/revc
REVC_BANK_OFFSETS = $(TOPC_BUILD)/reports/6_global.bank_offsets.csv
REVC_CHECK_SETTINGS = SLICE_CHECK_BUILD=$(SLICEC_BUILD) TOP_CHECK_BUILD=$(TOPC_BUILD) TOP_CHECK_STAGE=7_finish \
  SLICE_FUNC_SDC=constraints/$(SLICEC).func.sdc TOP_FUNC_SDC=constraints/$(TOPC).func.sdc \
  SLICE_CAPTURE_SDC=constraints/$(SLICEB).capture.sdc CHECKS=$(REVC_CHECKS) \
  BANK_OFFSETS=$(REVC_BANK_OFFSETS)
.PHONY: own-checks-revc skew-schedule-revc
own-checks-revc: rsw_slice_revc-views downhaul_rsw_revc-views rsw_slice_revc-synth downhaul_rsw_revc-synth \
  downhaul_rsw_revc-src
	@$(CHECK_MAKE) own-checks $(REVC_CHECK_SETTINGS)

# REVISION C1
# The same checks on revision C's slice and revision C1's top, whose functional
# constraints apply the top's bound to the slices' reset pins.
REVC1_CHECKS = $(BUILD)/checks/revc1
REVC1_BANK_OFFSETS = $(TOPC1_BUILD)/reports/6_global.bank_offsets.csv
REVC1_CHECK_SETTINGS = SLICE_CHECK_BUILD=$(SLICEC_BUILD) TOP_CHECK_BUILD=$(TOPC1_BUILD) TOP_CHECK_STAGE=7_finish \
  SLICE_FUNC_SDC=constraints/$(SLICEC).func.sdc TOP_FUNC_SDC=constraints/$(TOPC1).func.sdc \
  SLICE_CAPTURE_SDC=constraints/$(SLICEB).capture.sdc CHECKS=$(REVC1_CHECKS) \
  BANK_OFFSETS=$(REVC1_BANK_OFFSETS)
.PHONY: own-checks-revc1
own-checks-revc1: rsw_slice_revc-views downhaul_rsw_revc1-views rsw_slice_revc-synth downhaul_rsw_revc1-synth \
  downhaul_rsw_revc1-src
	@$(CHECK_MAKE) own-checks $(REVC1_CHECK_SETTINGS)

# Written from the clock checks of the last own-checks-revc, beside release 2.1's
# schedule
skew-schedule-revc:
	python3 scripts/skew_schedule.py --title "Downhaul-RSW revision C skew schedule" \
	  --origin "scripts/skew_schedule.csv with the top's bank offsets from global route" \
	  $(REVC_CHECKS)/skew_schedule.csv scripts/clock_targets.csv doc/skew_schedule_revc.rst \
	  $(REVC_CHECKS)/rsw_slice $(REVC_CHECKS)/downhaul_rsw

# Written from the clock checks of the last own-checks-revc1
.PHONY: skew-schedule-revc1
skew-schedule-revc1:
	python3 scripts/skew_schedule.py --title "Downhaul-RSW revision C1 skew schedule" \
	  --origin "scripts/skew_schedule.csv with the top's bank offsets from global route" \
	  $(REVC1_CHECKS)/skew_schedule.csv scripts/clock_targets.csv doc/skew_schedule_revc1.rst \
	  $(REVC1_CHECKS)/rsw_slice $(REVC1_CHECKS)/downhaul_rsw

# BAD INPUTS
# Each test feeds one check an input from tests/cases that it must reject, and
# passes only when the check fails with the expected message.
# $(call expect_failure,COMMAND,MESSAGE)
expect_failure = mkdir -p $(CHECKS)/tests && \
  if ( $(1) ) > $(CHECKS)/tests/$@.log 2>&1; then echo "$@: the check passed a bad input"; exit 1; \
  elif grep -q -e '$(2)' $(CHECKS)/tests/$@.log; then echo "$@: rejected as expected"; grep -m 3 -e '$(2)' $(CHECKS)/tests/$@.log; \
  else tail -5 $(CHECKS)/tests/$@.log; echo "$@: failed without the expected message"; exit 1; fi

.PHONY: test-check-clock test-check-schedule test-check-missing-input test-check-missing-include test-check-hold-buffers \
  test-check-flat-timing test-check-control-x test-check-scan test-check-scan-capture test-check-capture-paths \
  test-check-spares test-check-spares-used test-mask-list test-own-checks
test-check-clock:
	@$(call expect_failure,CHECK_TARGETS=tests/cases/clock_targets_tight.csv \
	  $(CHECK_MAKE) check-clock-rsw_slice CHECKS=$(CHECKS)/tests/clock,skew [0-9.]* ns over 0.05)

test-check-schedule:
	@$(call expect_failure,CHECK_SCHEDULE=tests/cases/skew_schedule_late.csv \
	  $(CHECK_MAKE) check-clock-rsw_slice CHECKS=$(CHECKS)/tests/schedule,from its planned offset)

test-check-missing-input:
	@$(call expect_failure,$(CHECK_MAKE) check-clock-rsw_slice CHECKS=$(CHECKS)/tests/missing \
	  CHECK_STAGE=9_missing,cannot read)

# make signoff without the own checks' make include
test-check-missing-include:
	@$(call expect_failure,rm -rf $(CHECKS)/tests/no_checks && mkdir -p $(CHECKS)/tests/no_checks && \
	  cp -r Makefile tools flow $(CHECKS)/tests/no_checks/ && \
	  $(MAKE) --no-print-directory -C $(CHECKS)/tests/no_checks -n signoff,scripts/checks.mk: No such file)

test-check-hold-buffers:
	@$(call expect_failure,$(call check_run,HOLD_DEF=tests/cases/hold_heavy.def HOLD_LEFS='$(KIT_LEF)' \
	  HOLD_LIMIT=$(HOLD_BUFFER_LIMIT),$(CHECK_LAYOUT) scripts/hold_buffers.tcl,$(CHECKS)/tests/hold_heavy.log),hold_buffers: FAIL)

test-check-flat-timing:
	@$(call expect_failure,$(call check_run,$(call check_design,downhaul_rsw,slow,func) CHECK_OUT=$(CHECKS)/tests \
	  CHECK_SDC=tests/cases/flat_tight.sdc,$(CHECK_LAYOUT) scripts/flat_timing.tcl,$(CHECKS)/tests/flat_tight.log),flat_timing func slow: FAIL)

test-check-control-x:
	@$(call file_list,$(CHECKS)/tests/control_x_rtl.f,$(CHECK_RTL) $(addprefix -v ,$(KIT_DIR)/verilog/sg13g2_stdcell.v $(CHECK_SRAM_MODELS)) tests/control_x_tb.sv)
	@$(call expect_failure,$(CHECK_TIMEOUT) $(call simulate,$(CHECKS)/tests/control_x_rtl.f,control_x_tb,-f tests/cases/control_x_no_core_reset.f),pool valid is)

test-check-scan: $(CHECK_CELL_MODELS)
	mkdir -p $(CHECKS)/tests
	python3 scripts/scan_lengths.py 2 tests/cases/scan_short_chain.log > $(CHECKS)/tests/scan_short_chain.f
	@$(call file_list,$(CHECKS)/tests/scan_shift.f,$(scan_netlists_rsw_slice) $(addprefix -v ,$(CHECK_CELL_MODELS) tests/sg13g2_slgcp_1.v $(CHECK_SRAM_MODELS)) tests/scan_dut_rsw_slice.sv tests/scan_shift_tb.sv)
	@$(call expect_failure,$(CHECK_TIMEOUT) $(call simulate,$(CHECKS)/tests/scan_shift.f,scan_shift_tb,-f $(CHECKS)/tests/scan_short_chain.f),chain 0: bit)

# The capture edge taken with scan_en high, so that every flop loads its scan input
test-check-scan-capture: $(CHECK_CELL_MODELS)
	@$(call expect_failure,$(call scan_capture,rsw_slice,$(CHECKS)/tests/scan_capture,-f tests/cases/scan_capture_shift_enabled.f),[1-9][0-9]* wrong after capture)

# Release 2.0's routed slice without the spare group nearest to its worst cell,
# without one cell of another group, and with one input of the nearest group moved
# from its tie net to the first logic net. The copies are written in the test's
# folder from the build.
SPARE_TEST_DEF = $(SLICEB_BUILD)/7_finish.def
SPARE_TEST_OUT = $(CHECKS)/tests/spares
spare_test_group = sed -n 's/^spare_distance: worst .* to \(spare_g[0-9]*\), reach .*/\1/p' $(SPARE_TEST_OUT)/whole/spare_distance.log
# $(call def_without,PREFIX,DEF,COPY): the DEF less the components whose names begin with PREFIX
def_without = awk -v prefix=$(1) '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
  inside && $$1 == "-" && index($$2, prefix) == 1 {if (NR == FNR) removed++; next} \
  NR == FNR {next} /^COMPONENTS /{$$2 -= removed} {print}' $(2) $(2) > $(3)
# $(call def_rewired,GROUP,DEF,COPY): the DEF with the first cell input on GROUP's
# first tie net moved to the first net whose name does not begin with spare_
def_rewired = awk -v tie="$(1)_tie_0_net" -v input="[(] $(1)_[0-9]+ [^ ]+ [)]" '/^NETS /{inside = 1} /^END NETS/{inside = 0} \
  NR == FNR {if (inside && $$1 == "-" && $$2 == tie && match($$0, input)) moved = substr($$0, RSTART, RLENGTH); next} \
  inside && $$1 == "-" && $$2 == tie {sub(input, "")} \
  inside && $$1 == "-" && $$2 !~ /^spare_/ && !placed {sub(/- [^ ]+/, "& " moved); placed = 1} \
  {print} END {if (moved == "" || !placed) exit 1}' $(2) $(2) > $(3)

.PHONY: test-check-spares
test-check-spares:
	@$(call spare_distance,rsw_slice,$(SPARE_TEST_DEF),$(SPARE_TEST_OUT)/whole) > /dev/null || \
	  { echo "$@: the whole layout fails, see $(SPARE_TEST_OUT)/whole/spare_distance.log"; exit 1; }
	@group=$$($(spare_test_group)); \
	  test -n "$$group" || { echo "$@: no worst cell in $(SPARE_TEST_OUT)/whole/spare_distance.log"; exit 1; }; \
	  echo "$@: removing $$group"; $(call def_without,$${group}_,$(SPARE_TEST_DEF),$(SPARE_TEST_OUT)/group_removed.def)
	@$(call expect_failure,$(call spare_distance,rsw_slice,$(SPARE_TEST_OUT)/group_removed.def,$(SPARE_TEST_OUT)/group_removed),logic cells lie beyond the reach)
	@$(call def_without,spare_g000_12,$(SPARE_TEST_DEF),$(SPARE_TEST_OUT)/cell_removed.def)
	@$(call expect_failure,$(call spare_distance,rsw_slice,$(SPARE_TEST_OUT)/cell_removed.def,$(SPARE_TEST_OUT)/cell_removed),spare_g000 is incomplete)
	@group=$$($(spare_test_group)); echo "$@: moving an input of $$group"; \
	  $(call def_rewired,$${group},$(SPARE_TEST_DEF),$(SPARE_TEST_OUT)/input_rewired.def) || \
	  { echo "$@: no tie net of $$group in $(SPARE_TEST_DEF)"; exit 1; }; \
	  $(call expect_failure,$(call spare_distance,rsw_slice,$(SPARE_TEST_OUT)/input_rewired.def,$(SPARE_TEST_OUT)/input_rewired),is used: ); \
	  grep -q -e "$$group is used: " $(CHECKS)/tests/$@.log || { echo "$@: $$group is not reported as used"; exit 1; }; \
	  grep -q -e "logic cells lie beyond the reach" $(CHECKS)/tests/$@.log || { echo "$@: the distance passed without $$group"; exit 1; }

# Release 2.0's routed slice with one spare NAND2 rewired by text, as a metal-only
# ECO would: both inputs on the first two logic nets and the output on a new net
# that takes a load from the third. That copy must pass with the reach not
# required. Three half-connected copies must fail: input A left on no net, the
# output left open, and input B on a new net that nothing drives.
SPARE_ECO_CELL = spare_g000_00
SPARE_ECO_OUT = $(CHECKS)/tests/spares_used
# $(call def_spare_eco,DEF,COPY,AWK VARIABLES): the DEF with pins of SPARE_ECO_CELL
# taken off their tie net. open=PINS leaves them on no net, logic=PINS puts them
# on the first logic nets in turn, floating=PIN gives the pin a net of its own, and
# output=PIN gives the pin a net with the first A, B, A1, B1 or D load of the third
# logic net.
def_spare_eco = awk -v cell=$(SPARE_ECO_CELL) $(3) 'BEGIN {split(logic, logic_pins); count = split(open " " logic " " floating, moved)} \
  /^NETS /{inside = 1} /^END NETS/{inside = 0} \
  NR == FNR {if (inside && $$1 == "-" && $$2 !~ /^spare_/ && found < 3) {nets[++found] = $$2; \
    if (found == 3 && match($$0, /[(] [^ ]+ (A|B|A1|B1|D) [)]/)) load = substr($$0, RSTART, RLENGTH)}; next} \
  /^NETS /{$$2 += (floating != "") + (output != "")} \
  inside {for (i = 1; i <= count; i++) gsub("[(] " cell " " moved[i] " [)] ?", "")} \
  inside && $$1 == "-" {for (i in logic_pins) if ($$2 == nets[i]) sub(/- [^ ]+/, "& ( " cell " " logic_pins[i] " )"); \
    if ($$2 == nets[3] && output != "") {at = index($$0, load); $$0 = substr($$0, 1, at - 1) substr($$0, at + length(load) + 1)}} \
  /^END NETS/ {if (floating != "") print "    - eco_" cell "_" floating " ( " cell " " floating " ) + USE SIGNAL ;"; \
    if (output != "") print "    - eco_" cell "_" output " ( " cell " " output " ) " load " + USE SIGNAL ;"} \
  {print} END {if (found < 3 || (output != "" && load == "")) exit 1}' $(1) $(1) > $(2)
spare_eco_used = awk -F '\t' '$$2 == "$(SPARE_ECO_CELL)" && $$4 == "eco_$(SPARE_ECO_CELL)_Y" && $$5 ~ /^A=[^ -]+ B=[^ -]+$$/' \
  $(SPARE_ECO_OUT)/rewired/spare_used.tsv | grep -q .

test-check-spares-used:
	@mkdir -p $(SPARE_ECO_OUT)
	@$(call def_spare_eco,$(SPARE_TEST_DEF),$(SPARE_ECO_OUT)/rewired.def,-v logic="A B" -v output=Y) && \
	  $(call def_spare_eco,$(SPARE_TEST_DEF),$(SPARE_ECO_OUT)/open_input.def,-v open=A) && \
	  $(call def_spare_eco,$(SPARE_TEST_DEF),$(SPARE_ECO_OUT)/open_output.def,-v logic="A B") && \
	  $(call def_spare_eco,$(SPARE_TEST_DEF),$(SPARE_ECO_OUT)/floating_input.def,-v logic=A -v floating=B -v output=Y) || \
	  { echo "$@: cannot rewire $(SPARE_ECO_CELL) in $(SPARE_TEST_DEF)"; exit 1; }
	@$(call spare_distance,rsw_slice,$(SPARE_ECO_OUT)/rewired.def,$(SPARE_ECO_OUT)/rewired,--reach-after-eco) \
	  > $(SPARE_ECO_OUT)/rewired.out || { cat $(SPARE_ECO_OUT)/rewired.out; echo "$@: the good rewiring fails"; exit 1; }
	@$(spare_eco_used) || { echo "$@: $(SPARE_ECO_CELL) is not listed as used in $(SPARE_ECO_OUT)/rewired/spare_used.tsv"; exit 1; }
	@grep -q "reach .* not required" $(SPARE_ECO_OUT)/rewired.out || { echo "$@: the reach is not reported"; exit 1; }
	@echo "$@: good rewiring passed"; grep -e " spare cells used" -e "worst " $(SPARE_ECO_OUT)/rewired.out; \
	  grep -e "$(SPARE_ECO_CELL)" $(SPARE_ECO_OUT)/rewired/spare_used.tsv
	@$(call expect_failure,$(call spare_distance,rsw_slice,$(SPARE_ECO_OUT)/open_input.def,$(SPARE_ECO_OUT)/open_input,--reach-after-eco),$(SPARE_ECO_CELL) A is open)
	@$(call expect_failure,$(call spare_distance,rsw_slice,$(SPARE_ECO_OUT)/open_output.def,$(SPARE_ECO_OUT)/open_output,--reach-after-eco),$(SPARE_ECO_CELL) Y drives nothing while A is on logic net)
	@$(call expect_failure,$(call spare_distance,rsw_slice,$(SPARE_ECO_OUT)/floating_input.def,$(SPARE_ECO_OUT)/floating_input,--reach-after-eco),$(SPARE_ECO_CELL) B is on net eco_$(SPARE_ECO_CELL)_B. which nothing drives)

# Release 2.0's slice GDS with the first Metal2 (10/0) shape of its top cell moved
# 2 um, which must be the one layer listed, and a missing file, which must fail.
MASK_TEST_GDS = $(SLICEB_BUILD)/7_finish.gds
MASK_TEST_OUT = $(CHECKS)/tests/mask_list
mask_test_listed = awk -F '\t' 'NR > 1 && $$5 == "yes" {print $$2}' $(MASK_TEST_OUT)/mask_list.tsv

test-mask-list:
	@mkdir -p $(MASK_TEST_OUT)
	@python3 -c 'import sys; import klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  shape = next(layout.top_cell().shapes(layout.layer(10, 0)).each()); \
	  shape.transform(db.Trans(db.Vector(round(2.0 / layout.dbu), 0))); layout.write(sys.argv[2])' \
	  $(MASK_TEST_GDS) $(MASK_TEST_OUT)/moved.gds || { echo "$@: cannot move a Metal2 shape of $(MASK_TEST_GDS)"; exit 1; }
	@$(call mask_list,$(MASK_TEST_GDS),$(MASK_TEST_OUT)/moved.gds,$(MASK_TEST_OUT)/mask_list.tsv) > /dev/null || \
	  { echo "$@: the comparison failed, see $(MASK_TEST_OUT)/mask_list.log"; exit 1; }
	@listed="$$($(mask_test_listed) | tr '\n' ' ')"; grep "layers differ" $(MASK_TEST_OUT)/mask_list.log; \
	  if [ "$$listed" = "10/0 " ]; then echo "$@: only Metal2 is listed"; \
	  else echo "$@: listed '$$listed' instead of Metal2 alone"; exit 1; fi
	@$(call expect_failure,$(call mask_list,$(MASK_TEST_GDS),$(MASK_TEST_OUT)/missing.gds,$(MASK_TEST_OUT)/missing.tsv),cannot read .*missing.gds)

# The slice's hand-off SDC with its reset bound 10 ps tighter, against the
# project's constraints at the slow corner
.PHONY: test-check-handoff-sdc
# The case follows the release handed off: revision C bounds the slice's reset by
# 4.0 ns, release 2.1 by 5.0 ns.
HANDOFF_RESET_CASE = tests/cases/handoff_reset_budget$(if $(filter 3.0 3.1,$(HANDOFF_RELEASE)),_revc).sdc
test-check-handoff-sdc:
	@$(call expect_failure,$(call handoff_sdc_check,$(SLICE),$(HANDOFF)/$(SLICE),HANDOFF_CHECK_OUT=$(CHECKS)/tests/handoff_sdc \
	  HANDOFF_MODES=func HANDOFF_CHECK_CORNERS=slow \
	  HANDOFF_SDC='$(HANDOFF)/$(SLICE)/$(SLICE).func.sdc $(HANDOFF_RESET_CASE)'),port rst_core_n: differs by 10.0)

# Revision C's bank offsets with the first bank's moved 0.3 ns later, which that
# bank's B_CLK must then miss by the routed top's clock check. A missing offsets
# file and one with a unit after an offset must stop the schedule.
REVC_SCHEDULE_TEST = $(CHECKS)/tests/revc_schedule
# $(call offsets_moved,OFFSETS,COPY,NS): the first bank's offset_ns moved by NS
offsets_moved = awk -F , -v OFS=, -v shift=$(3) 'NR == 1 {for (i = 1; i <= NF; i++) if ($$i == "offset_ns") column = i} \
  NR == 2 && column {$$column = sprintf("%.3f", $$column + shift); moved = $$1} {print} \
  END {if (!moved) exit 1; print moved > "/dev/stderr"}' $(1) 2> $(2).bank > $(2)

.PHONY: test-check-revc-schedule
test-check-revc-schedule:
	@$(call expect_failure,python3 scripts/bank_schedule.py scripts/skew_schedule.csv $(REVC_SCHEDULE_TEST)/missing.csv \
	  $(REVC_SCHEDULE_TEST)/missing_schedule.csv,cannot read .*missing.csv)
	@$(call expect_failure,python3 scripts/bank_schedule.py scripts/skew_schedule.csv tests/cases/bank_offsets_unit.csv \
	  $(REVC_SCHEDULE_TEST)/unit_schedule.csv,-0.712 ns.* not a number)
	@mkdir -p $(REVC_SCHEDULE_TEST) && $(call offsets_moved,$(REVC_BANK_OFFSETS),$(REVC_SCHEDULE_TEST)/bank_offsets.csv,0.3) || \
	  { echo "$@: no bank offset to move in $(REVC_BANK_OFFSETS)"; exit 1; }
	@bank=$$(cat $(REVC_SCHEDULE_TEST)/bank_offsets.csv.bank); echo "$@: $$bank/B_CLK planned 0.3 ns later"; \
	  $(call expect_failure,$(CHECK_MAKE) check-bank-schedule check-clock-downhaul_rsw $(REVC_CHECK_SETTINGS) \
	    CHECKS=$(REVC_SCHEDULE_TEST) BANK_OFFSETS=$(REVC_SCHEDULE_TEST)/bank_offsets.csv,from its planned offset); \
	  grep -q -e "FAIL: $$bank/B_CLK is -0\.[0-9]* ns from its planned offset" $(CHECKS)/tests/$@.log || \
	    { echo "$@: $$bank/B_CLK is not reported early of its plan"; exit 1; }

test-own-checks:
	@failed=""; for test in test-check-clock test-check-schedule test-check-missing-input test-check-hold-buffers \
	  test-check-flat-timing test-check-control-x test-check-scan test-check-scan-capture test-check-handoff-sdc \
	  test-check-capture-paths test-check-missing-include test-check-spares test-check-spares-used test-mask-list \
	  test-eco-checks test-check-revc-schedule test-check-floorplan-kept; do \
	  $(CHECK_MAKE) $$test || failed="$$failed $$test"; done; \
	if [ -n "$$failed" ]; then echo "tests failed:$$failed"; exit 1; fi; echo "every bad input was rejected"
