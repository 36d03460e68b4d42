# REVISION C (in preparation)
# The 7.5 ns grade of revision B1's function, laid out again at both levels with
# revision B's flow and revision C's constraints. The stage scripts are revision B's,
# linked into flow/rsw_slice_revc and flow/downhaul_rsw_revc, whose setup.tcl names
# the new constraints and, at the top, release 2.1's pins. This first trial builds
# revision B1's RTL up to the clock tree; the top reads release 2.1's slice views.
# Only the functional constraints follow the core clock, so the test modes keep
# revision B's files.
REVC_PATCH = eco/revc.patch
REVC_SRC = $(BUILD)/downhaul_rsw_revc/src

# Revision C's RTL change is applied to a copy of revision B1's source. It touches
# no file under tb/, so the copy's bench is the locked one.
$(BUILD)/downhaul_rsw_revc/src.stamp: $(ECO1_PATCH) $(REVB1_PATCH) $(REVC_PATCH) $(TOP_RTL) $(ECO1_BENCH) FORCE
	$(content_stamp)
$(REVC_SRC)/patched: $(BUILD)/downhaul_rsw_revc/src.stamp
	rm -rf $(REVC_SRC)
	mkdir -p $(REVC_SRC)
	cp -r rtl tb $(REVC_SRC)/
	patch -d $(REVC_SRC) -p1 --batch --no-backup-if-mismatch < $(ECO1_PATCH)
	patch -d $(REVC_SRC) -p1 --batch --no-backup-if-mismatch < $(REVB1_PATCH)
	! grep -q '^+++ b/tb/' $(REVC_PATCH) || { echo "$(REVC_PATCH) changes the bench"; exit 1; }
	patch -d $(REVC_SRC) -p1 --batch --no-backup-if-mismatch < $(REVC_PATCH)
	sha256sum $(ECO1_PATCH) $(REVB1_PATCH) $(REVC_PATCH) > $@

REVC_SLICE_RTL = $(addprefix $(REVC_SRC)/,$(SLICE_RTL))
REVC_TOP_RTL = $(addprefix $(REVC_SRC)/,$(TOP_RTL))
$(sort $(REVC_SLICE_RTL) $(REVC_TOP_RTL)): $(REVC_SRC)/patched ;

.PHONY: downhaul_rsw_revc-src
downhaul_rsw_revc-src: $(REVC_SRC)/patched

REVC_SLICE_SDC = constraints/rsw_slice_revc.func.sdc constraints/rsw_slice.shift.sdc constraints/rsw_slice_revb.capture.sdc
REVC_TOP_SDC = constraints/downhaul_rsw_revc.func.sdc constraints/downhaul_rsw.shift.sdc constraints/downhaul_rsw.capture.sdc
REVC_FLOW = $(REVB_FLOW) flow/revc/spares.tcl
REVC_PATHS = flow/revc/path_classes.tcl flow/revc/path_classes.csv

# RSW_SLICE_REVC
SLICEC = rsw_slice_revc
SLICEC_BUILD = $(BUILD)/$(SLICEC)
SLICEC_FLOW = $(REVC_FLOW) flow/rsw_slice/setup.tcl flow/rsw_slice_revb/setup.tcl $(wildcard flow/rsw_slice_revc/*) $(REVC_SLICE_SDC)
SLICEC_LAYOUT = BLOCK_BUILD=$(SLICEC_BUILD)

$(SLICEC_BUILD)/synth.stamp: $(REVC_SLICE_RTL) constraints/rsw_slice_revc.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(SLICEC_BUILD)/synth/$(SLICE).v: $(SLICEC_BUILD)/synth.stamp
	$(call synthesize,$(SLICE),$(REVC_SLICE_RTL),constraints/rsw_slice_revc.func.sdc,$(SLICEC_BUILD)/synth,$(SLICE_LIBERTY),$(SLICE_LEF))

$(SLICEB1_BUILD)/7_finish.def: $(SLICEB1_BUILD)/7_finish.odb ;
$(eval $(call revb_stage,$(SLICEC_BUILD),2_floorplan,$(SLICEC_BUILD)/synth/$(SLICE).v,flow/rsw_slice_revc/floorplan.tcl,$(SLICEC_FLOW) $(SLICE_BUILD)/2_floorplan.def $(SLICEB1_BUILD)/7_finish.def,$(SLICEC_LAYOUT)))
$(eval $(call revb_stage,$(SLICEC_BUILD),3_pdn,$(SLICEC_BUILD)/2_floorplan.odb,flow/rsw_slice_revc/pdn.tcl,$(SLICEC_FLOW) flow/rsw_slice/pdn.tcl,$(SLICEC_LAYOUT)))
$(eval $(call revb_stage,$(SLICEC_BUILD),4_place,$(SLICEC_BUILD)/3_pdn.odb,flow/rsw_slice_revc/place.tcl,$(SLICEC_FLOW),$(SLICEC_LAYOUT)))
$(eval $(call revb_stage,$(SLICEC_BUILD),5_clock,$(SLICEC_BUILD)/4_place.odb,flow/rsw_slice_revc/clock.tcl,$(SLICEC_FLOW),$(SLICEC_LAYOUT)))
$(eval $(call revb_stage,$(SLICEC_BUILD),6_route,$(SLICEC_BUILD)/5_clock.odb,flow/rsw_slice_revc/route.tcl,$(SLICEC_FLOW),$(SLICEC_LAYOUT)))
$(eval $(call revb_stage,$(SLICEC_BUILD),6_shift,$(SLICEC_BUILD)/6_route.odb,flow/rsw_slice_revc/modes.tcl,$(SLICEC_FLOW),$(SLICEC_LAYOUT) STAGE_MODE=shift STAGE_FROM=6_route STAGE_TO=6_shift))
$(eval $(call revb_stage,$(SLICEC_BUILD),6_capture,$(SLICEC_BUILD)/6_shift.odb,flow/rsw_slice_revc/modes.tcl,$(SLICEC_FLOW),$(SLICEC_LAYOUT) STAGE_MODE=capture STAGE_FROM=6_shift STAGE_TO=6_capture))
$(eval $(call revb_stage,$(SLICEC_BUILD),6_func,$(SLICEC_BUILD)/6_capture.odb,flow/rsw_slice_revc/modes.tcl,$(SLICEC_FLOW),$(SLICEC_LAYOUT) STAGE_MODE=func STAGE_FROM=6_capture STAGE_TO=6_func))
$(eval $(call revb_stage,$(SLICEC_BUILD),7_finish,$(SLICEC_BUILD)/6_func.odb,flow/rsw_slice_revc/finish.tcl,$(SLICEC_FLOW),$(SLICEC_LAYOUT) STAGE_FROM=6_func))

$(SLICEC_BUILD)/reports.stamp: $(SLICEC_BUILD)/7_finish.odb $(SLICEC_FLOW) FORCE
	$(content_stamp)
$(SLICEC_BUILD)/reports/7_finish.capture.wns.txt: $(SLICEC_BUILD)/reports.stamp
	$(foreach mode,$(REVB_MODES),$(call layout,flow/rsw_slice_revc/reports.tcl,$(SLICEC_BUILD)/logs/reports_$(mode).log,$(SLICEC_LAYOUT) STAGE_MODE=$(mode)) &&) true

$(SLICEC_BUILD)/7_finish.gds: $(SLICEC_BUILD)/7_finish.odb flow/lib/gds_merge.py
	$(call gds_merge,$(SLICEC_BUILD)/7_finish.def,$@,$(SLICE_LEF),$(SLICE_GDS),$(SLICE))

# One session for each corner and mode, merged by corner as for revision B
$(SLICEC_BUILD)/views.stamp: $(SLICEC_BUILD)/7_finish.odb $(SLICEC_FLOW) flow/lib/merge_views.py FORCE
	$(content_stamp)
$(SLICEC_BUILD)/$(SLICE)_slow.lib: $(SLICEC_BUILD)/views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(REVB_MODES),$(call layout,flow/rsw_slice_revc/views.tcl,$(SLICEC_BUILD)/logs/views_$(mode)_$(corner).log,$(SLICEC_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=$(mode)) &&) \
	  python3 flow/lib/merge_views.py $(foreach mode,$(REVB_MODES),$(SLICEC_BUILD)/views/$(SLICE)_$(mode)_$(corner).lib) $(SLICEC_BUILD)/$(SLICE)_$(corner).lib \
	  > $(SLICEC_BUILD)/logs/views_merge_$(corner).log &&) true
$(SLICEC_BUILD)/$(SLICE).lef: $(SLICEC_BUILD)/7_finish.odb ;
$(SLICEC_BUILD)/$(SLICE)_typ.lib $(SLICEC_BUILD)/$(SLICE)_fast.lib: $(SLICEC_BUILD)/$(SLICE)_slow.lib ;

$(SLICEC_BUILD)/equiv.stamp: $(SLICEC_BUILD)/4_place.odb $(REVC_SLICE_RTL) tools/equivalence.sh FORCE
	$(content_stamp)
$(SLICEC_BUILD)/equiv/proved: $(SLICEC_BUILD)/equiv.stamp
	rm -f $@
	$(call equivalence,$(SLICE),$(REVC_SLICE_RTL),$(SLICEC_BUILD)/4_place.v,$(SLICEC_BUILD)/equiv,$(SLICE_LIBERTY),clk_core scan_clk,scan_en=0,scan_out)
	touch $@

# $(call revc_paths,BUILD,SETUP_FOLDER,STAGE,LAYOUT): slack of each path class at a stage
revc_paths = $(call layout,flow/revc/path_classes.tcl,$(1)/logs/paths_$(3).log,$(4) LEVEL_SETUP=$(2)/setup.tcl \
  PATHS_STAGE=$(3) PATHS_LEVEL=$(notdir $(1)))

$(SLICEC_BUILD)/paths.stamp: $(SLICEC_BUILD)/5_clock.odb $(SLICEC_FLOW) $(REVC_PATHS) FORCE
	$(content_stamp)
$(SLICEC_BUILD)/reports/paths.5_clock.tsv: $(SLICEC_BUILD)/paths.stamp
	$(call revc_paths,$(SLICEC_BUILD),flow/rsw_slice_revc,4_place,$(SLICEC_LAYOUT))
	$(call revc_paths,$(SLICEC_BUILD),flow/rsw_slice_revc,5_clock,$(SLICEC_LAYOUT))

$(SLICEC_BUILD)/paths_routed.stamp: $(SLICEC_BUILD)/7_finish.odb $(SLICEC_FLOW) $(REVC_PATHS) FORCE
	$(content_stamp)
$(SLICEC_BUILD)/reports/paths.7_finish.tsv: $(SLICEC_BUILD)/paths_routed.stamp
	$(call revc_paths,$(SLICEC_BUILD),flow/rsw_slice_revc,6_global,$(SLICEC_LAYOUT))
	$(call revc_paths,$(SLICEC_BUILD),flow/rsw_slice_revc,7_finish,$(SLICEC_LAYOUT))

.PHONY: rsw_slice_revc-synth rsw_slice_revc-place rsw_slice_revc-clock rsw_slice_revc-paths rsw_slice_revc-early \
  rsw_slice_revc-picture rsw_slice_revc-trial rsw_slice_revc-routed-paths rsw_slice_revc-route rsw_slice_revc-finish rsw_slice_revc-reports \
  rsw_slice_revc-gds rsw_slice_revc-views rsw_slice_revc-equiv rsw_slice_revc-final-picture rsw_slice_revc-check-floorplan signoff-rsw_slice_revc
rsw_slice_revc-synth: $(SLICEC_BUILD)/synth/$(SLICE).v
rsw_slice_revc-place: $(SLICEC_BUILD)/4_place.odb
rsw_slice_revc-clock: $(SLICEC_BUILD)/5_clock.odb
rsw_slice_revc-route: $(SLICEC_BUILD)/6_route.odb
rsw_slice_revc-finish: $(SLICEC_BUILD)/7_finish.odb
rsw_slice_revc-reports: $(SLICEC_BUILD)/reports/7_finish.capture.wns.txt
rsw_slice_revc-gds: $(SLICEC_BUILD)/7_finish.gds
rsw_slice_revc-views: $(SLICEC_BUILD)/$(SLICE)_slow.lib $(SLICEC_BUILD)/7_finish.gds rsw_slice_revc-reports
rsw_slice_revc-equiv: $(SLICEC_BUILD)/equiv/proved

# The outline is release 2.1's, so its utilization is reported, not required.
rsw_slice_revc-check-floorplan: $(SLICEC_BUILD)/4_place.odb
	BLOCK_BUILD=$(SLICEC_BUILD) FLOORPLAN_DEF=$(SLICEC_BUILD)/4_place.def FLOORPLAN_LEFS='$(SLICE_LEF)' \
	  SYNTH_NETLIST=$(SLICEC_BUILD)/synth/$(SLICE).v FLOORPLAN_KEPT_DEF=$(SLICEB1_BUILD)/7_finish.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

rsw_slice_revc-final-picture: $(SLICEC_BUILD)/7_finish.odb
	$(call picture,$(SLICEC_BUILD)/7_finish.def,$(SLICEC_BUILD)/7_finish.png,$(SLICE_LEF))

# The frozen start is release 2.1's routed slice.
signoff-rsw_slice_revc: rsw_slice_revc-views rsw_slice_revc-synth rsw_slice_revb1-finish downhaul_rsw_revc-src
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/$(SLICEC).toml
rsw_slice_revc-paths: $(SLICEC_BUILD)/reports/paths.5_clock.tsv
rsw_slice_revc-routed-paths: $(SLICEC_BUILD)/reports/paths.7_finish.tsv

rsw_slice_revc-early: $(SLICEC_BUILD)/4_place.odb downhaul_rsw_revc-src
	signoff run -j $(SIGNOFF_THREADS) signoff/$(SLICEC).toml --early $(SLICEC_BUILD)/4_place.def --out $(BUILD)/signoff/$(SLICEC)-early

rsw_slice_revc-picture: $(SLICEC_BUILD)/4_place.odb
	$(call picture,$(SLICEC_BUILD)/4_place.def,$(SLICEC_BUILD)/4_place.png,$(SLICE_LEF))

rsw_slice_revc-trial: rsw_slice_revc-paths rsw_slice_revc-picture rsw_slice_revc-early

# DOWNHAUL_RSW_REVC
# Synthesized and laid out against revision C's slice views, in release 2.1's pins.
TOPC = downhaul_rsw_revc
TOPC_BUILD = $(BUILD)/$(TOPC)
TOPC_SLICE = $(SLICEC_BUILD)
TOPC_SLICE_VIEWS = $(SLICEC_BUILD)/$(SLICE).lef $(foreach corner,$(VIEW_CORNERS),$(SLICEC_BUILD)/$(SLICE)_$(corner).lib)
TOPC_GDS = $(KIT_CELL_GDS) $(foreach macro,$(TOP_MACROS),$(call macro_gds,$(macro))) $(SLICEC_BUILD)/7_finish.gds
TOPC_LIBERTY = $(KIT_SLOW_LIB) $(foreach macro,$(TOP_MACROS),$(call macro_slow_lib,$(macro))) $(TOPC_SLICE)/$(SLICE)_slow.lib
TOPC_LEF = $(KIT_LEF) $(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(TOPC_SLICE)/$(SLICE).lef
TOPC_FLOW = $(REVC_FLOW) flow/downhaul_rsw/setup.tcl flow/downhaul_rsw_revb/setup.tcl $(wildcard flow/downhaul_rsw_revc/*) \
  $(REVC_TOP_SDC) $(TOPC_SLICE_VIEWS)
TOPC_LAYOUT = BLOCK_BUILD=$(TOPC_BUILD) SLICE_VIEWS=$(TOPC_SLICE)

$(TOPC_BUILD)/synth.stamp: $(REVC_TOP_RTL) constraints/downhaul_rsw_revc.func.sdc $(TOPC_SLICE)/$(SLICE)_slow.lib \
  tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(TOPC_BUILD)/synth/$(TOP).v: $(TOPC_BUILD)/synth.stamp
	$(call synthesize,$(TOP),$(REVC_TOP_RTL),constraints/downhaul_rsw_revc.func.sdc,$(TOPC_BUILD)/synth,$(TOPC_LIBERTY),$(TOPC_LEF),$(SLICE))

$(TOPB1_BUILD)/7_finish.def: $(TOPB1_BUILD)/7_finish.odb ;
$(eval $(call revb_stage,$(TOPC_BUILD),2_floorplan,$(TOPC_BUILD)/synth/$(TOP).v,flow/downhaul_rsw_revc/floorplan.tcl,$(TOPC_FLOW) $(TOPB1_BUILD)/7_finish.def,$(TOPC_LAYOUT)))
$(eval $(call revb_stage,$(TOPC_BUILD),3_pdn,$(TOPC_BUILD)/2_floorplan.odb,flow/downhaul_rsw_revc/pdn.tcl,$(TOPC_FLOW),$(TOPC_LAYOUT)))
$(eval $(call revb_stage,$(TOPC_BUILD),4_place,$(TOPC_BUILD)/3_pdn.odb,flow/downhaul_rsw_revc/place.tcl,$(TOPC_FLOW),$(TOPC_LAYOUT)))
$(eval $(call revb_stage,$(TOPC_BUILD),5_clock,$(TOPC_BUILD)/4_place.odb,flow/downhaul_rsw_revc/clock.tcl,$(TOPC_FLOW),$(TOPC_LAYOUT)))
$(eval $(call revb_stage,$(TOPC_BUILD),6_route,$(TOPC_BUILD)/5_clock.odb,flow/downhaul_rsw_revc/route.tcl,$(TOPC_FLOW),$(TOPC_LAYOUT)))
$(eval $(call revb_stage,$(TOPC_BUILD),6_shift,$(TOPC_BUILD)/6_route.odb,flow/downhaul_rsw_revc/modes.tcl,$(TOPC_FLOW),$(TOPC_LAYOUT) STAGE_MODE=shift STAGE_FROM=6_route STAGE_TO=6_shift))
$(eval $(call revb_stage,$(TOPC_BUILD),6_capture,$(TOPC_BUILD)/6_shift.odb,flow/downhaul_rsw_revc/modes.tcl,$(TOPC_FLOW),$(TOPC_LAYOUT) STAGE_MODE=capture STAGE_FROM=6_shift STAGE_TO=6_capture))
$(eval $(call revb_stage,$(TOPC_BUILD),6_func,$(TOPC_BUILD)/6_capture.odb,flow/downhaul_rsw_revc/modes.tcl,$(TOPC_FLOW),$(TOPC_LAYOUT) STAGE_MODE=func STAGE_FROM=6_capture STAGE_TO=6_func))
$(eval $(call revb_stage,$(TOPC_BUILD),7_finish,$(TOPC_BUILD)/6_func.odb,flow/downhaul_rsw_revc/finish.tcl,$(TOPC_FLOW),$(TOPC_LAYOUT) STAGE_FROM=6_func))

$(TOPC_BUILD)/reports.stamp: $(TOPC_BUILD)/7_finish.odb $(TOPC_FLOW) FORCE
	$(content_stamp)
$(TOPC_BUILD)/reports/7_finish.capture.wns.txt: $(TOPC_BUILD)/reports.stamp
	$(foreach mode,$(REVB_MODES),$(call layout,flow/downhaul_rsw_revc/reports.tcl,$(TOPC_BUILD)/logs/reports_$(mode).log,$(TOPC_LAYOUT) STAGE_MODE=$(mode)) &&) true

$(TOPC_BUILD)/7_finish.gds: $(TOPC_BUILD)/7_finish.odb $(SLICEC_BUILD)/7_finish.gds flow/lib/gds_merge.py flow/downhaul_rsw/gds_unify.py
	$(call gds_merge,$(TOPC_BUILD)/7_finish.def,$@,$(TOPC_LEF),$(TOPC_GDS),$(TOP))
	klayout -b -r flow/downhaul_rsw/gds_unify.py -rd source_file=$@ -rd gds_file=$@ \
	  -rd block_file=$(SLICEC_BUILD)/7_finish.gds -rd block=$(SLICE) > $@.unify.log 2>&1 \
	  || { tail -5 $@.unify.log; exit 1; }

$(TOPC_BUILD)/views.stamp: $(TOPC_BUILD)/7_finish.odb $(TOPC_FLOW) flow/lib/merge_views.py FORCE
	$(content_stamp)
$(TOPC_BUILD)/$(TOP)_slow.lib: $(TOPC_BUILD)/views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(REVB_MODES),$(call layout,flow/downhaul_rsw_revc/views.tcl,$(TOPC_BUILD)/logs/views_$(mode)_$(corner).log,$(TOPC_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=$(mode)) &&) \
	  python3 flow/lib/merge_views.py $(foreach mode,$(REVB_MODES),$(TOPC_BUILD)/views/$(TOP)_$(mode)_$(corner).lib) $(TOPC_BUILD)/$(TOP)_$(corner).lib \
	  > $(TOPC_BUILD)/logs/views_merge_$(corner).log &&) true

$(TOPC_BUILD)/paths_routed.stamp: $(TOPC_BUILD)/7_finish.odb $(TOPC_FLOW) $(REVC_PATHS) FORCE
	$(content_stamp)
$(TOPC_BUILD)/reports/paths.7_finish.tsv: $(TOPC_BUILD)/paths_routed.stamp
	$(call revc_paths,$(TOPC_BUILD),flow/downhaul_rsw_revc,6_global,$(TOPC_LAYOUT))
	$(call revc_paths,$(TOPC_BUILD),flow/downhaul_rsw_revc,7_finish,$(TOPC_LAYOUT))

$(TOPC_BUILD)/paths.stamp: $(TOPC_BUILD)/5_clock.odb $(TOPC_FLOW) $(REVC_PATHS) FORCE
	$(content_stamp)
$(TOPC_BUILD)/reports/paths.5_clock.tsv: $(TOPC_BUILD)/paths.stamp
	$(call revc_paths,$(TOPC_BUILD),flow/downhaul_rsw_revc,4_place,$(TOPC_LAYOUT))
	$(call revc_paths,$(TOPC_BUILD),flow/downhaul_rsw_revc,5_clock,$(TOPC_LAYOUT))

.PHONY: downhaul_rsw_revc-synth downhaul_rsw_revc-place downhaul_rsw_revc-clock downhaul_rsw_revc-paths \
  downhaul_rsw_revc-early downhaul_rsw_revc-picture downhaul_rsw_revc-trial revc-trial downhaul_rsw_revc-routed-paths \
  downhaul_rsw_revc-route downhaul_rsw_revc-finish downhaul_rsw_revc-reports downhaul_rsw_revc-gds downhaul_rsw_revc-views \
  downhaul_rsw_revc-final-picture signoff-downhaul_rsw_revc
downhaul_rsw_revc-synth: $(TOPC_BUILD)/synth/$(TOP).v
downhaul_rsw_revc-place: $(TOPC_BUILD)/4_place.odb
downhaul_rsw_revc-clock: $(TOPC_BUILD)/5_clock.odb
downhaul_rsw_revc-paths: $(TOPC_BUILD)/reports/paths.5_clock.tsv
downhaul_rsw_revc-routed-paths: $(TOPC_BUILD)/reports/paths.7_finish.tsv
downhaul_rsw_revc-route: $(TOPC_BUILD)/6_route.odb
downhaul_rsw_revc-finish: $(TOPC_BUILD)/7_finish.odb
downhaul_rsw_revc-reports: $(TOPC_BUILD)/reports/7_finish.capture.wns.txt
downhaul_rsw_revc-gds: $(TOPC_BUILD)/7_finish.gds
downhaul_rsw_revc-views: $(TOPC_BUILD)/$(TOP)_slow.lib $(TOPC_BUILD)/7_finish.gds downhaul_rsw_revc-reports

downhaul_rsw_revc-final-picture: $(TOPC_BUILD)/7_finish.odb
	$(call picture,$(TOPC_BUILD)/7_finish.def,$(TOPC_BUILD)/7_finish.png,$(TOPC_LEF))
	cp $(TOPC_BUILD)/7_finish.png runs/$(TOPC)_final.png

# The frozen start is release 2.1's routed top.
signoff-downhaul_rsw_revc: downhaul_rsw_revc-gds downhaul_rsw_revc-reports downhaul_rsw_revc-synth rsw_slice_revc-views \
  downhaul_rsw_revb1-finish
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/$(TOPC).toml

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

# The floorplan check given another level's die as the kept outline
.PHONY: test-check-floorplan-kept
test-check-floorplan-kept: $(SLICEC_BUILD)/4_place.odb $(TOPB1_BUILD)/7_finish.def
	@$(call expect_failure,BLOCK_BUILD=$(SLICEC_BUILD) FLOORPLAN_DEF=$(SLICEC_BUILD)/4_place.def FLOORPLAN_LEFS='$(SLICE_LEF)' \
	  SYNTH_NETLIST=$(SLICEC_BUILD)/synth/$(SLICE).v FLOORPLAN_KEPT_DEF=$(TOPB1_BUILD)/7_finish.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl,die differs from the kept outline)

# CLOSURE TABLES
# The path classes at global route and after routing beside the trial's, and each
# ring bank's pair, for runs/revc_closure.rst
.PHONY: revc-closure
revc-closure: rsw_slice_revc-routed-paths downhaul_rsw_revc-routed-paths
	python3 flow/revc/closure_table.py runs/revc_trial.rst $(SLICEC_BUILD)/reports $(TOPC_BUILD)/reports > $(BUILD)/revc_closure.rst
	cat $(BUILD)/revc_closure.rst

# PICTURES
# Cells coloured by unit, with the spare groups ringed, on the final layouts
.PHONY: revc-unit-pictures
revc-unit-pictures: $(SLICEC_BUILD)/7_finish.odb $(TOPC_BUILD)/7_finish.odb
	python3 scripts/unit_image.py --spares $(SLICEC_BUILD)/7_finish.def runs/$(SLICEC)_units.png $(SLICE_LEF)
	python3 scripts/unit_image.py --spares $(TOPC_BUILD)/7_finish.def runs/$(TOPC)_units.png $(TOPC_LEF)
