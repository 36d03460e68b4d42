# REVISION C (in preparation)
# The 7.5 ns grade of revision B1's function, laid out again at both levels with
# revision B's flow and revision C's constraints. The stage scripts are revision B's,
# linked into flow/rsw_slice_revc and flow/downhaul_rsw_revc, whose setup.tcl names
# the new constraints and, at the top, release 2.1's pins. This first trial builds
# revision B1's RTL up to the clock tree; the top reads release 2.1's slice views.
# Only the functional constraints follow the core clock, so the test modes keep
# revision B's files.
REVC_SLICE_SDC = constraints/rsw_slice_revc.func.sdc constraints/rsw_slice.shift.sdc constraints/rsw_slice_revb.capture.sdc
REVC_TOP_SDC = constraints/downhaul_rsw_revc.func.sdc constraints/downhaul_rsw.shift.sdc constraints/downhaul_rsw.capture.sdc
REVC_FLOW = $(REVB_FLOW) $(wildcard flow/revc/*)
REVC_PATHS = flow/revc/path_classes.tcl flow/revc/path_classes.csv

# RSW_SLICE_REVC
SLICEC = rsw_slice_revc
SLICEC_BUILD = $(BUILD)/$(SLICEC)
SLICEC_FLOW = $(REVC_FLOW) flow/rsw_slice/setup.tcl flow/rsw_slice_revb/setup.tcl $(wildcard flow/rsw_slice_revc/*) $(REVC_SLICE_SDC)
SLICEC_LAYOUT = BLOCK_BUILD=$(SLICEC_BUILD)

$(SLICEC_BUILD)/synth.stamp: $(REVB1_SLICE_RTL) constraints/rsw_slice_revc.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(SLICEC_BUILD)/synth/$(SLICE).v: $(SLICEC_BUILD)/synth.stamp
	$(call synthesize,$(SLICE),$(REVB1_SLICE_RTL),constraints/rsw_slice_revc.func.sdc,$(SLICEC_BUILD)/synth,$(SLICE_LIBERTY),$(SLICE_LEF))

$(eval $(call revb_stage,$(SLICEC_BUILD),2_floorplan,$(SLICEC_BUILD)/synth/$(SLICE).v,flow/rsw_slice_revc/floorplan.tcl,$(SLICEC_FLOW) $(SLICE_BUILD)/2_floorplan.def,$(SLICEC_LAYOUT)))
$(eval $(call revb_stage,$(SLICEC_BUILD),3_pdn,$(SLICEC_BUILD)/2_floorplan.odb,flow/rsw_slice_revc/pdn.tcl,$(SLICEC_FLOW) flow/rsw_slice/pdn.tcl,$(SLICEC_LAYOUT)))
$(eval $(call revb_stage,$(SLICEC_BUILD),4_place,$(SLICEC_BUILD)/3_pdn.odb,flow/rsw_slice_revc/place.tcl,$(SLICEC_FLOW),$(SLICEC_LAYOUT)))
$(eval $(call revb_stage,$(SLICEC_BUILD),5_clock,$(SLICEC_BUILD)/4_place.odb,flow/rsw_slice_revc/clock.tcl,$(SLICEC_FLOW),$(SLICEC_LAYOUT)))

# $(call revc_paths,BUILD,SETUP_FOLDER,STAGE,LAYOUT): slack of each path class at a stage
revc_paths = $(call layout,flow/revc/path_classes.tcl,$(1)/logs/paths_$(3).log,$(4) LEVEL_SETUP=$(2)/setup.tcl \
  PATHS_STAGE=$(3) PATHS_LEVEL=$(notdir $(1)))

$(SLICEC_BUILD)/paths.stamp: $(SLICEC_BUILD)/5_clock.odb $(SLICEC_FLOW) $(REVC_PATHS) FORCE
	$(content_stamp)
$(SLICEC_BUILD)/reports/paths.5_clock.tsv: $(SLICEC_BUILD)/paths.stamp
	$(call revc_paths,$(SLICEC_BUILD),flow/rsw_slice_revc,4_place,$(SLICEC_LAYOUT))
	$(call revc_paths,$(SLICEC_BUILD),flow/rsw_slice_revc,5_clock,$(SLICEC_LAYOUT))

.PHONY: rsw_slice_revc-synth rsw_slice_revc-place rsw_slice_revc-clock rsw_slice_revc-paths rsw_slice_revc-early \
  rsw_slice_revc-picture rsw_slice_revc-trial
rsw_slice_revc-synth: $(SLICEC_BUILD)/synth/$(SLICE).v
rsw_slice_revc-place: $(SLICEC_BUILD)/4_place.odb
rsw_slice_revc-clock: $(SLICEC_BUILD)/5_clock.odb
rsw_slice_revc-paths: $(SLICEC_BUILD)/reports/paths.5_clock.tsv

rsw_slice_revc-early: $(SLICEC_BUILD)/4_place.odb downhaul_rsw_revb1-src
	signoff run -j $(SIGNOFF_THREADS) signoff/$(SLICEC).toml --early $(SLICEC_BUILD)/4_place.def --out $(BUILD)/signoff/$(SLICEC)-early

rsw_slice_revc-picture: $(SLICEC_BUILD)/4_place.odb
	$(call picture,$(SLICEC_BUILD)/4_place.def,$(SLICEC_BUILD)/4_place.png,$(SLICE_LEF))

rsw_slice_revc-trial: rsw_slice_revc-paths rsw_slice_revc-picture rsw_slice_revc-early

# DOWNHAUL_RSW_REVC
# Synthesized and placed against release 2.1's slice views, in release 2.1's pins.
TOPC = downhaul_rsw_revc
TOPC_BUILD = $(BUILD)/$(TOPC)
TOPC_SLICE = $(SLICEB1_BUILD)
TOPC_LIBERTY = $(KIT_SLOW_LIB) $(foreach macro,$(TOP_MACROS),$(call macro_slow_lib,$(macro))) $(TOPC_SLICE)/$(SLICE)_slow.lib
TOPC_LEF = $(KIT_LEF) $(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(TOPC_SLICE)/$(SLICE).lef
TOPC_FLOW = $(REVC_FLOW) flow/downhaul_rsw/setup.tcl flow/downhaul_rsw_revb/setup.tcl $(wildcard flow/downhaul_rsw_revc/*) \
  $(REVC_TOP_SDC) $(TOPB1_SLICE_VIEWS)
TOPC_LAYOUT = BLOCK_BUILD=$(TOPC_BUILD) SLICE_VIEWS=$(TOPC_SLICE)

$(TOPC_BUILD)/synth.stamp: $(REVB1_TOP_RTL) constraints/downhaul_rsw_revc.func.sdc $(TOPC_SLICE)/$(SLICE)_slow.lib \
  tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(TOPC_BUILD)/synth/$(TOP).v: $(TOPC_BUILD)/synth.stamp
	$(call synthesize,$(TOP),$(REVB1_TOP_RTL),constraints/downhaul_rsw_revc.func.sdc,$(TOPC_BUILD)/synth,$(TOPC_LIBERTY),$(TOPC_LEF),$(SLICE))

$(TOPB1_BUILD)/7_finish.def: $(TOPB1_BUILD)/7_finish.odb ;
$(eval $(call revb_stage,$(TOPC_BUILD),2_floorplan,$(TOPC_BUILD)/synth/$(TOP).v,flow/downhaul_rsw_revc/floorplan.tcl,$(TOPC_FLOW) $(TOPB1_BUILD)/7_finish.def,$(TOPC_LAYOUT)))
$(eval $(call revb_stage,$(TOPC_BUILD),3_pdn,$(TOPC_BUILD)/2_floorplan.odb,flow/downhaul_rsw_revc/pdn.tcl,$(TOPC_FLOW),$(TOPC_LAYOUT)))
$(eval $(call revb_stage,$(TOPC_BUILD),4_place,$(TOPC_BUILD)/3_pdn.odb,flow/downhaul_rsw_revc/place.tcl,$(TOPC_FLOW),$(TOPC_LAYOUT)))
$(eval $(call revb_stage,$(TOPC_BUILD),5_clock,$(TOPC_BUILD)/4_place.odb,flow/downhaul_rsw_revc/clock.tcl,$(TOPC_FLOW),$(TOPC_LAYOUT)))

$(TOPC_BUILD)/paths.stamp: $(TOPC_BUILD)/5_clock.odb $(TOPC_FLOW) $(REVC_PATHS) FORCE
	$(content_stamp)
$(TOPC_BUILD)/reports/paths.5_clock.tsv: $(TOPC_BUILD)/paths.stamp
	$(call revc_paths,$(TOPC_BUILD),flow/downhaul_rsw_revc,4_place,$(TOPC_LAYOUT))
	$(call revc_paths,$(TOPC_BUILD),flow/downhaul_rsw_revc,5_clock,$(TOPC_LAYOUT))

.PHONY: downhaul_rsw_revc-synth downhaul_rsw_revc-place downhaul_rsw_revc-clock downhaul_rsw_revc-paths \
  downhaul_rsw_revc-early downhaul_rsw_revc-picture downhaul_rsw_revc-trial revc-trial
downhaul_rsw_revc-synth: $(TOPC_BUILD)/synth/$(TOP).v
downhaul_rsw_revc-place: $(TOPC_BUILD)/4_place.odb
downhaul_rsw_revc-clock: $(TOPC_BUILD)/5_clock.odb
downhaul_rsw_revc-paths: $(TOPC_BUILD)/reports/paths.5_clock.tsv

downhaul_rsw_revc-early: $(TOPC_BUILD)/4_place.odb
	signoff run -j $(SIGNOFF_THREADS) signoff/$(TOPC).toml --early $(TOPC_BUILD)/4_place.def --out $(BUILD)/signoff/$(TOPC)-early

downhaul_rsw_revc-picture: $(TOPC_BUILD)/4_place.odb
	$(call picture,$(TOPC_BUILD)/4_place.def,$(TOPC_BUILD)/4_place.png,$(TOPC_LEF))

downhaul_rsw_revc-trial: downhaul_rsw_revc-paths downhaul_rsw_revc-picture downhaul_rsw_revc-early

# RELEASE 2.1
# The same classes on release 2.1's routed layouts with the flow's extraction
$(SLICEB1_BUILD)/paths.stamp: $(SLICEB1_BUILD)/7_finish.odb $(SLICEB1_FLOW) $(REVC_PATHS) FORCE
	$(content_stamp)
$(SLICEB1_BUILD)/reports/paths.7_finish.tsv: $(SLICEB1_BUILD)/paths.stamp
	$(call revc_paths,$(SLICEB1_BUILD),flow/rsw_slice_revb,7_finish,$(SLICEB1_LAYOUT))

$(TOPB1_BUILD)/paths.stamp: $(TOPB1_BUILD)/7_finish.odb $(TOPB1_FLOW) $(TOPB1_SLICE_VIEWS) $(REVC_PATHS) FORCE
	$(content_stamp)
$(TOPB1_BUILD)/reports/paths.7_finish.tsv: $(TOPB1_BUILD)/paths.stamp
	$(call revc_paths,$(TOPB1_BUILD),flow/downhaul_rsw_revb,7_finish,$(TOPB1_LAYOUT))

# TRIAL TABLE
REVC_TABLE_INPUTS = $(SLICEC_BUILD)/reports $(TOPC_BUILD)/reports $(SLICEB1_BUILD)/reports $(TOPB1_BUILD)/reports
revc-trial: rsw_slice_revc-trial downhaul_rsw_revc-trial $(SLICEB1_BUILD)/reports/paths.7_finish.tsv \
  $(TOPB1_BUILD)/reports/paths.7_finish.tsv
	python3 flow/revc/path_table.py $(REVC_TABLE_INPUTS) > $(BUILD)/revc_paths.rst
	cat $(BUILD)/revc_paths.rst

# A class whose pins match nothing stops the report. The test reads a copy of the
# slice's tree, so that its reports land beside the copy.
REVC_PATHS_TEST = $(BUILD)/checks/tests/revc_paths
.PHONY: test-revc-path-classes
test-revc-path-classes: $(SLICEC_BUILD)/5_clock.odb
	rm -rf $(REVC_PATHS_TEST)
	mkdir -p $(REVC_PATHS_TEST)
	cp $(SLICEC_BUILD)/5_clock.odb $(REVC_PATHS_TEST)/
	sed 's/\^fetch_word_/^fetch_wrd_/' flow/revc/path_classes.csv > $(REVC_PATHS_TEST)/path_classes.csv
	@$(call expect_failure,$(call layout,flow/revc/path_classes.tcl,$(REVC_PATHS_TEST)/paths.log,\
	  BLOCK_BUILD=$(REVC_PATHS_TEST) LEVEL_SETUP=flow/rsw_slice_revc/setup.tcl PATHS_STAGE=5_clock PATHS_LEVEL=$(SLICEC) \
	  PATHS_CLASSES=$(REVC_PATHS_TEST)/path_classes.csv),no port matches)
