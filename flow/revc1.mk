# REVISION C1
# Revision C with the register-ring node mended: a frame that was running when the
# node left reset is dropped whole. The slice is revision C's, unchanged. The top
# is laid out again with revision C's stage scripts, linked into
# flow/downhaul_rsw_revc1, whose setup.tcl names constraints that apply the top's
# 3.5 ns bound to the slices' reset pins.
REVC1_PATCH = eco/revc1.patch
REVC1_SRC = $(BUILD)/downhaul_rsw_revc1/src

$(BUILD)/downhaul_rsw_revc1/src.stamp: $(ECO1_PATCH) $(REVB1_PATCH) $(REVC_PATCH) $(REVC1_PATCH) $(TOP_RTL) $(ECO1_BENCH) FORCE
	$(content_stamp)
$(REVC1_SRC)/patched: $(BUILD)/downhaul_rsw_revc1/src.stamp
	rm -rf $(REVC1_SRC)
	mkdir -p $(REVC1_SRC)
	cp -r rtl tb $(REVC1_SRC)/
	patch -d $(REVC1_SRC) -p1 --batch --no-backup-if-mismatch < $(ECO1_PATCH)
	patch -d $(REVC1_SRC) -p1 --batch --no-backup-if-mismatch < $(REVB1_PATCH)
	patch -d $(REVC1_SRC) -p1 --batch --no-backup-if-mismatch < $(REVC_PATCH)
	! grep -q '^+++ b/tb/' $(REVC1_PATCH) || { echo "$(REVC1_PATCH) changes the bench"; exit 1; }
	! grep -q '^+++ b/rtl/slice/' $(REVC1_PATCH) || { echo "$(REVC1_PATCH) changes the slice"; exit 1; }
	patch -d $(REVC1_SRC) -p1 --batch --no-backup-if-mismatch < $(REVC1_PATCH)
	sha256sum $(ECO1_PATCH) $(REVB1_PATCH) $(REVC_PATCH) $(REVC1_PATCH) > $@

REVC1_TOP_RTL = $(addprefix $(REVC1_SRC)/,$(TOP_RTL))
$(REVC1_TOP_RTL): $(REVC1_SRC)/patched ;

.PHONY: downhaul_rsw_revc1-src
downhaul_rsw_revc1-src: $(REVC1_SRC)/patched

# DOWNHAUL_RSW_REVC1
# Synthesized and laid out against revision C's slice views, in release 2.1's pins.
REVC1_TOP_SDC = constraints/downhaul_rsw_revc1.func.sdc constraints/downhaul_rsw.shift.sdc constraints/downhaul_rsw.capture.sdc
TOPC1 = downhaul_rsw_revc1
TOPC1_BUILD = $(BUILD)/$(TOPC1)
TOPC1_SLICE = $(SLICEC_BUILD)
TOPC1_SLICE_VIEWS = $(SLICEC_BUILD)/$(SLICE).lef $(foreach corner,$(VIEW_CORNERS),$(SLICEC_BUILD)/$(SLICE)_$(corner).lib)
TOPC1_GDS = $(KIT_CELL_GDS) $(foreach macro,$(TOP_MACROS),$(call macro_gds,$(macro))) $(SLICEC_BUILD)/7_finish.gds
TOPC1_LIBERTY = $(KIT_SLOW_LIB) $(foreach macro,$(TOP_MACROS),$(call macro_slow_lib,$(macro))) $(TOPC1_SLICE)/$(SLICE)_slow.lib
TOPC1_LEF = $(KIT_LEF) $(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(TOPC1_SLICE)/$(SLICE).lef
TOPC1_FLOW = $(REVC_FLOW) flow/downhaul_rsw/setup.tcl flow/downhaul_rsw_revb/setup.tcl flow/downhaul_rsw_revc/setup.tcl \
  $(wildcard flow/downhaul_rsw_revc1/*) $(REVC1_TOP_SDC) $(TOPC1_SLICE_VIEWS)
TOPC1_LAYOUT = BLOCK_BUILD=$(TOPC1_BUILD) SLICE_VIEWS=$(TOPC1_SLICE)

$(TOPC1_BUILD)/synth.stamp: $(REVC1_TOP_RTL) constraints/downhaul_rsw_revc1.func.sdc $(TOPC1_SLICE)/$(SLICE)_slow.lib \
  tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(TOPC1_BUILD)/synth/$(TOP).v: $(TOPC1_BUILD)/synth.stamp
	$(call synthesize,$(TOP),$(REVC1_TOP_RTL),constraints/downhaul_rsw_revc1.func.sdc,$(TOPC1_BUILD)/synth,$(TOPC1_LIBERTY),$(TOPC1_LEF),$(SLICE))

$(eval $(call revb_stage,$(TOPC1_BUILD),2_floorplan,$(TOPC1_BUILD)/synth/$(TOP).v,flow/downhaul_rsw_revc1/floorplan.tcl,$(TOPC1_FLOW) $(TOPB1_BUILD)/7_finish.def,$(TOPC1_LAYOUT)))
$(eval $(call revb_stage,$(TOPC1_BUILD),3_pdn,$(TOPC1_BUILD)/2_floorplan.odb,flow/downhaul_rsw_revc1/pdn.tcl,$(TOPC1_FLOW),$(TOPC1_LAYOUT)))
$(eval $(call revb_stage,$(TOPC1_BUILD),4_place,$(TOPC1_BUILD)/3_pdn.odb,flow/downhaul_rsw_revc1/place.tcl,$(TOPC1_FLOW),$(TOPC1_LAYOUT)))
$(eval $(call revb_stage,$(TOPC1_BUILD),5_clock,$(TOPC1_BUILD)/4_place.odb,flow/downhaul_rsw_revc1/clock.tcl,$(TOPC1_FLOW),$(TOPC1_LAYOUT)))
$(eval $(call revb_stage,$(TOPC1_BUILD),6_route,$(TOPC1_BUILD)/5_clock.odb,flow/downhaul_rsw_revc1/route.tcl,$(TOPC1_FLOW),$(TOPC1_LAYOUT)))
$(eval $(call revb_stage,$(TOPC1_BUILD),6_shift,$(TOPC1_BUILD)/6_route.odb,flow/downhaul_rsw_revc1/modes.tcl,$(TOPC1_FLOW),$(TOPC1_LAYOUT) STAGE_MODE=shift STAGE_FROM=6_route STAGE_TO=6_shift))
$(eval $(call revb_stage,$(TOPC1_BUILD),6_capture,$(TOPC1_BUILD)/6_shift.odb,flow/downhaul_rsw_revc1/modes.tcl,$(TOPC1_FLOW),$(TOPC1_LAYOUT) STAGE_MODE=capture STAGE_FROM=6_shift STAGE_TO=6_capture))
$(eval $(call revb_stage,$(TOPC1_BUILD),6_func,$(TOPC1_BUILD)/6_capture.odb,flow/downhaul_rsw_revc1/modes.tcl,$(TOPC1_FLOW),$(TOPC1_LAYOUT) STAGE_MODE=func STAGE_FROM=6_capture STAGE_TO=6_func))
$(eval $(call revb_stage,$(TOPC1_BUILD),7_finish,$(TOPC1_BUILD)/6_func.odb,flow/downhaul_rsw_revc1/finish.tcl,$(TOPC1_FLOW),$(TOPC1_LAYOUT) STAGE_FROM=6_func))

$(TOPC1_BUILD)/reports.stamp: $(TOPC1_BUILD)/7_finish.odb $(TOPC1_FLOW) FORCE
	$(content_stamp)
$(TOPC1_BUILD)/reports/7_finish.capture.wns.txt: $(TOPC1_BUILD)/reports.stamp
	$(foreach mode,$(REVB_MODES),$(call layout,flow/downhaul_rsw_revc1/reports.tcl,$(TOPC1_BUILD)/logs/reports_$(mode).log,$(TOPC1_LAYOUT) STAGE_MODE=$(mode)) &&) true

$(TOPC1_BUILD)/7_finish.gds: $(TOPC1_BUILD)/7_finish.odb $(SLICEC_BUILD)/7_finish.gds flow/lib/gds_merge.py flow/downhaul_rsw/gds_unify.py
	$(call gds_merge,$(TOPC1_BUILD)/7_finish.def,$@,$(TOPC1_LEF),$(TOPC1_GDS),$(TOP))
	klayout -b -r flow/downhaul_rsw/gds_unify.py -rd source_file=$@ -rd gds_file=$@ \
	  -rd block_file=$(SLICEC_BUILD)/7_finish.gds -rd block=$(SLICE) > $@.unify.log 2>&1 \
	  || { tail -5 $@.unify.log; exit 1; }

$(TOPC1_BUILD)/views.stamp: $(TOPC1_BUILD)/7_finish.odb $(TOPC1_FLOW) flow/lib/merge_views.py FORCE
	$(content_stamp)
$(TOPC1_BUILD)/$(TOP)_slow.lib: $(TOPC1_BUILD)/views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(REVB_MODES),$(call layout,flow/downhaul_rsw_revc1/views.tcl,$(TOPC1_BUILD)/logs/views_$(mode)_$(corner).log,$(TOPC1_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=$(mode)) &&) \
	  python3 flow/lib/merge_views.py $(foreach mode,$(REVB_MODES),$(TOPC1_BUILD)/views/$(TOP)_$(mode)_$(corner).lib) $(TOPC1_BUILD)/$(TOP)_$(corner).lib \
	  > $(TOPC1_BUILD)/logs/views_merge_$(corner).log &&) true

$(TOPC1_BUILD)/paths_routed.stamp: $(TOPC1_BUILD)/7_finish.odb $(TOPC1_FLOW) $(REVC_PATHS) FORCE
	$(content_stamp)
$(TOPC1_BUILD)/reports/paths.7_finish.tsv: $(TOPC1_BUILD)/paths_routed.stamp
	$(call revc_paths,$(TOPC1_BUILD),flow/downhaul_rsw_revc1,6_global,$(TOPC1_LAYOUT))
	$(call revc_paths,$(TOPC1_BUILD),flow/downhaul_rsw_revc1,7_finish,$(TOPC1_LAYOUT))

$(TOPC1_BUILD)/paths.stamp: $(TOPC1_BUILD)/5_clock.odb $(TOPC1_FLOW) $(REVC_PATHS) FORCE
	$(content_stamp)
$(TOPC1_BUILD)/reports/paths.5_clock.tsv: $(TOPC1_BUILD)/paths.stamp
	$(call revc_paths,$(TOPC1_BUILD),flow/downhaul_rsw_revc1,4_place,$(TOPC1_LAYOUT))
	$(call revc_paths,$(TOPC1_BUILD),flow/downhaul_rsw_revc1,5_clock,$(TOPC1_LAYOUT))

.PHONY: downhaul_rsw_revc1-synth downhaul_rsw_revc1-place downhaul_rsw_revc1-clock downhaul_rsw_revc1-paths \
  downhaul_rsw_revc1-early downhaul_rsw_revc1-picture downhaul_rsw_revc1-routed-paths \
  downhaul_rsw_revc1-route downhaul_rsw_revc1-finish downhaul_rsw_revc1-reports downhaul_rsw_revc1-gds downhaul_rsw_revc1-views \
  downhaul_rsw_revc1-final-picture signoff-downhaul_rsw_revc1
downhaul_rsw_revc1-synth: $(TOPC1_BUILD)/synth/$(TOP).v
downhaul_rsw_revc1-place: $(TOPC1_BUILD)/4_place.odb
downhaul_rsw_revc1-clock: $(TOPC1_BUILD)/5_clock.odb
downhaul_rsw_revc1-paths: $(TOPC1_BUILD)/reports/paths.5_clock.tsv
downhaul_rsw_revc1-routed-paths: $(TOPC1_BUILD)/reports/paths.7_finish.tsv
downhaul_rsw_revc1-route: $(TOPC1_BUILD)/6_route.odb
downhaul_rsw_revc1-finish: $(TOPC1_BUILD)/7_finish.odb
downhaul_rsw_revc1-reports: $(TOPC1_BUILD)/reports/7_finish.capture.wns.txt
downhaul_rsw_revc1-gds: $(TOPC1_BUILD)/7_finish.gds
downhaul_rsw_revc1-views: $(TOPC1_BUILD)/$(TOP)_slow.lib $(TOPC1_BUILD)/7_finish.gds downhaul_rsw_revc1-reports

downhaul_rsw_revc1-final-picture: $(TOPC1_BUILD)/7_finish.odb
	$(call picture,$(TOPC1_BUILD)/7_finish.def,$(TOPC1_BUILD)/7_finish.png,$(TOPC1_LEF))
	cp $(TOPC1_BUILD)/7_finish.png runs/$(TOPC1)_final.png

# The frozen start is release 2.1's routed top.
signoff-downhaul_rsw_revc1: downhaul_rsw_revc1-gds downhaul_rsw_revc1-reports downhaul_rsw_revc1-synth rsw_slice_revc-views \
  downhaul_rsw_revb1-finish
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/$(TOPC1).toml

downhaul_rsw_revc1-early: $(TOPC1_BUILD)/4_place.odb
	signoff run -j $(SIGNOFF_THREADS) signoff/$(TOPC1).toml --early $(TOPC1_BUILD)/4_place.def --out $(BUILD)/signoff/$(TOPC1)-early

downhaul_rsw_revc1-picture: $(TOPC1_BUILD)/4_place.odb
	$(call picture,$(TOPC1_BUILD)/4_place.def,$(TOPC1_BUILD)/4_place.png,$(TOPC1_LEF))

# PICTURES
# The finished top's cells coloured by unit, with the spare groups ringed
.PHONY: revc1-unit-picture
revc1-unit-picture: $(TOPC1_BUILD)/7_finish.odb
	python3 scripts/unit_image.py --spares $(TOPC1_BUILD)/7_finish.def runs/$(TOPC1)_units.png $(TOPC1_LEF)

# RESET ROUTE
# The path from rst_core_n to each slice's reset pin in the timer that sign-off
# uses, at slow on the routed top, with release 3.0's constraints and with these
.PHONY: revc1-reset-route
revc1-reset-route: $(TOPC1_BUILD)/7_finish.odb
	$(foreach sdc,constraints/downhaul_rsw_revc.func.sdc constraints/downhaul_rsw_revc1.func.sdc,\
	  REPORT_LEFS='$(TOPC1_LEF)' REPORT_LIBERTY='$(TOPC1_LIBERTY)' REPORT_DEF=$(TOPC1_BUILD)/7_finish.def \
	  REPORT_SPEF=$(TOPC1_BUILD)/7_finish.spef REPORT_SDC=$(sdc) \
	  openroad -no_splash -exit scripts/reset_route.tcl > $(TOPC1_BUILD)/reports/reset_route.$(notdir $(basename $(sdc))).txt 2>&1 && \
	  grep -A7 "^constraints\|Required" $(TOPC1_BUILD)/reports/reset_route.$(notdir $(basename $(sdc))).txt | grep "constraints\|rst_core_n" &&) true
