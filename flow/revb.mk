# REVISION B (release 2.0)
# Both levels laid out again from RTL with spare cells, shared tie cells, a buffer
# on every slice input port and hold closed in every mode by the flow. The slice's
# RTL is the released one; the top's is the patched copy of release 1.1. The stage
# scripts are in flow/rsw_slice_revb and flow/downhaul_rsw_revb, their shared procs
# in flow/revb. Outline, pins and pin order are those of release 1.2.
REVB_MODES = func shift capture
REVB_FLOW = $(wildcard flow/lib/*.tcl) $(wildcard flow/revb/*)

# RSW_SLICE_REVB
SLICEB = rsw_slice_revb
SLICEB_BUILD = $(BUILD)/$(SLICEB)
SLICEB_SDC = $(SLICE_SDC)
SLICEB_MODE_SDC = constraints/$(SLICE).func.sdc constraints/$(SLICE).shift.sdc constraints/$(SLICEB).capture.sdc
SLICEB_FLOW = $(REVB_FLOW) flow/rsw_slice/setup.tcl flow/rsw_slice_revb/setup.tcl $(SLICEB_MODE_SDC)
SLICEB_LAYOUT = BLOCK_BUILD=$(SLICEB_BUILD)

$(SLICEB_BUILD)/synth.stamp: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(SLICEB_BUILD)/synth/$(SLICE).v: $(SLICEB_BUILD)/synth.stamp
	$(call synthesize,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),$(SLICEB_BUILD)/synth,$(SLICE_LIBERTY),$(SLICE_LEF))

# $(call revb_stage,BUILD,STAGE,PREVIOUS,SCRIPT,INPUTS,LAYOUT)
define revb_stage
$(1)/$(2).stamp: $(3) $(5) $(4) FORCE
	$$(content_stamp)
$(1)/$(2).odb: $(1)/$(2).stamp
	$$(call layout,$(4),$(1)/logs/$(2).log,$(6))
endef

# Pins come from the released slice's floorplan, which its routed layout keeps.
$(SLICE_BUILD)/2_floorplan.def: $(SLICE_BUILD)/2_floorplan.odb ;
$(eval $(call revb_stage,$(SLICEB_BUILD),2_floorplan,$(SLICEB_BUILD)/synth/$(SLICE).v,flow/rsw_slice_revb/floorplan.tcl,$(SLICEB_FLOW) $(SLICE_BUILD)/2_floorplan.def,$(SLICEB_LAYOUT)))
$(eval $(call revb_stage,$(SLICEB_BUILD),3_pdn,$(SLICEB_BUILD)/2_floorplan.odb,flow/rsw_slice_revb/pdn.tcl,$(SLICEB_FLOW) flow/rsw_slice/pdn.tcl,$(SLICEB_LAYOUT)))
$(eval $(call revb_stage,$(SLICEB_BUILD),4_place,$(SLICEB_BUILD)/3_pdn.odb,flow/rsw_slice_revb/place.tcl,$(SLICEB_FLOW),$(SLICEB_LAYOUT)))
$(eval $(call revb_stage,$(SLICEB_BUILD),5_clock,$(SLICEB_BUILD)/4_place.odb,flow/rsw_slice_revb/clock.tcl,$(SLICEB_FLOW),$(SLICEB_LAYOUT)))
$(eval $(call revb_stage,$(SLICEB_BUILD),6_route,$(SLICEB_BUILD)/5_clock.odb,flow/rsw_slice_revb/route.tcl,$(SLICEB_FLOW),$(SLICEB_LAYOUT)))

# Hold in each mode on the routed design, one session a mode: shift, then capture,
# then func, which also repairs setup last.
$(eval $(call revb_stage,$(SLICEB_BUILD),6_shift,$(SLICEB_BUILD)/6_route.odb,flow/rsw_slice_revb/modes.tcl,$(SLICEB_FLOW),$(SLICEB_LAYOUT) STAGE_MODE=shift STAGE_FROM=6_route STAGE_TO=6_shift))
$(eval $(call revb_stage,$(SLICEB_BUILD),6_capture,$(SLICEB_BUILD)/6_shift.odb,flow/rsw_slice_revb/modes.tcl,$(SLICEB_FLOW),$(SLICEB_LAYOUT) STAGE_MODE=capture STAGE_FROM=6_shift STAGE_TO=6_capture))
$(eval $(call revb_stage,$(SLICEB_BUILD),6_func,$(SLICEB_BUILD)/6_capture.odb,flow/rsw_slice_revb/modes.tcl,$(SLICEB_FLOW),$(SLICEB_LAYOUT) STAGE_MODE=func STAGE_FROM=6_capture STAGE_TO=6_func))
$(eval $(call revb_stage,$(SLICEB_BUILD),7_finish,$(SLICEB_BUILD)/6_func.odb,flow/rsw_slice_revb/finish.tcl,$(SLICEB_FLOW),$(SLICEB_LAYOUT) STAGE_FROM=6_func))

# Timing of each mode from a session of its own
$(SLICEB_BUILD)/reports.stamp: $(SLICEB_BUILD)/7_finish.odb flow/rsw_slice_revb/reports.tcl $(SLICEB_FLOW) FORCE
	$(content_stamp)
$(SLICEB_BUILD)/reports/7_finish.capture.wns.txt: $(SLICEB_BUILD)/reports.stamp
	$(foreach mode,$(REVB_MODES),$(call layout,flow/rsw_slice_revb/reports.tcl,$(SLICEB_BUILD)/logs/reports_$(mode).log,$(SLICEB_LAYOUT) STAGE_MODE=$(mode)) &&) true

$(SLICEB_BUILD)/7_finish.gds: $(SLICEB_BUILD)/7_finish.odb flow/lib/gds_merge.py
	$(call gds_merge,$(SLICEB_BUILD)/7_finish.def,$@,$(SLICE_LEF),$(SLICE_GDS),$(SLICE))

# One session for each corner and mode. Each corner's view (rsw_slice_CORNER.lib)
# is the merge of the three modes' views, which the top reads in every mode.
$(SLICEB_BUILD)/views.stamp: $(SLICEB_BUILD)/7_finish.odb $(SLICEB_FLOW) flow/rsw_slice_revb/views.tcl flow/lib/merge_views.py FORCE
	$(content_stamp)
$(SLICEB_BUILD)/$(SLICE)_slow.lib: $(SLICEB_BUILD)/views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(REVB_MODES),$(call layout,flow/rsw_slice_revb/views.tcl,$(SLICEB_BUILD)/logs/views_$(mode)_$(corner).log,$(SLICEB_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=$(mode)) &&) \
	  python3 flow/lib/merge_views.py $(foreach mode,$(REVB_MODES),$(SLICEB_BUILD)/views/$(SLICE)_$(mode)_$(corner).lib) $(SLICEB_BUILD)/$(SLICE)_$(corner).lib \
	  > $(SLICEB_BUILD)/logs/views_merge_$(corner).log &&) true

$(SLICEB_BUILD)/equiv.stamp: $(SLICEB_BUILD)/4_place.odb $(SLICE_RTL) tools/equivalence.sh FORCE
	$(content_stamp)
$(SLICEB_BUILD)/equiv/proved: $(SLICEB_BUILD)/equiv.stamp
	rm -f $@
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICEB_BUILD)/4_place.v,$(SLICEB_BUILD)/equiv,$(SLICE_LIBERTY),clk_core scan_clk,scan_en=0,scan_out)
	touch $@

.PHONY: rsw_slice_revb-synth rsw_slice_revb-place rsw_slice_revb-clock rsw_slice_revb-route rsw_slice_revb-finish \
  rsw_slice_revb-reports rsw_slice_revb-gds rsw_slice_revb-views rsw_slice_revb-equiv rsw_slice_revb-check-floorplan \
  rsw_slice_revb-early rsw_slice_revb-picture rsw_slice_revb-final-picture rsw_slice_revb-ci signoff-rsw_slice_revb
rsw_slice_revb-synth: $(SLICEB_BUILD)/synth/$(SLICE).v
rsw_slice_revb-place: $(SLICEB_BUILD)/4_place.odb
rsw_slice_revb-clock: $(SLICEB_BUILD)/5_clock.odb
rsw_slice_revb-route: $(SLICEB_BUILD)/6_route.odb
rsw_slice_revb-finish: $(SLICEB_BUILD)/7_finish.odb
rsw_slice_revb-reports: $(SLICEB_BUILD)/reports/7_finish.capture.wns.txt
rsw_slice_revb-gds: $(SLICEB_BUILD)/7_finish.gds
rsw_slice_revb-views: $(SLICEB_BUILD)/$(SLICE)_slow.lib $(SLICEB_BUILD)/7_finish.gds rsw_slice_revb-reports
rsw_slice_revb-equiv: $(SLICEB_BUILD)/equiv/proved

rsw_slice_revb-check-floorplan: $(SLICEB_BUILD)/4_place.odb
	BLOCK_BUILD=$(SLICEB_BUILD) FLOORPLAN_DEF=$(SLICEB_BUILD)/4_place.def FLOORPLAN_LEFS='$(SLICE_LEF)' \
	  SYNTH_NETLIST=$(SLICEB_BUILD)/synth/$(SLICE).v \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

rsw_slice_revb-early: $(SLICEB_BUILD)/4_place.odb
	signoff run signoff/$(SLICEB).toml --early $(SLICEB_BUILD)/4_place.def

rsw_slice_revb-picture: $(SLICEB_BUILD)/4_place.odb
	$(call picture,$(SLICEB_BUILD)/4_place.def,$(SLICEB_BUILD)/4_place.png,$(SLICE_LEF))

rsw_slice_revb-final-picture: $(SLICEB_BUILD)/7_finish.odb
	$(call picture,$(SLICEB_BUILD)/7_finish.def,$(SLICEB_BUILD)/7_finish.png,$(SLICE_LEF))

rsw_slice_revb-ci: rsw_slice_revb-place rsw_slice_revb-check-floorplan rsw_slice_revb-equiv rsw_slice_revb-early

# The frozen start is release 1.0's routed slice.
signoff-rsw_slice_revb: rsw_slice_revb-views rsw_slice-finish
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/$(SLICEB).toml

# FROZEN STARTS
# The released top and ECO 1 synthesize against the slice's view where it exists,
# which release 1.0's make order ensured. Revision B builds them as the start of its
# frozen check, so the view is made first, and they come out as released.
$(TOP_BUILD)/synth.stamp $(ECO1_BUILD)/synth.stamp: $(SLICE_BUILD)/$(SLICE)_slow.lib

# DOWNHAUL_RSW_REVB
# The patched RTL of release 1.1, synthesized against the revision B slice's view
# where it has been built, as the released top is.
# The layout reads the revision B slice's abstract and its merged views of every mode.
TOPB = downhaul_rsw_revb
TOPB_BUILD = $(BUILD)/$(TOPB)
TOPB_SLICE_VIEWS = $(SLICEB_BUILD)/$(SLICE).lef $(foreach corner,$(VIEW_CORNERS),$(SLICEB_BUILD)/$(SLICE)_$(corner).lib)
TOPB_LIBERTY = $(KIT_SLOW_LIB) $(foreach macro,$(TOP_MACROS),$(call macro_slow_lib,$(macro))) \
  $(wildcard $(SLICEB_BUILD)/$(SLICE)_slow.lib)
TOPB_LEF = $(KIT_LEF) $(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(SLICEB_BUILD)/$(SLICE).lef
TOPB_GDS = $(KIT_CELL_GDS) $(foreach macro,$(TOP_MACROS),$(call macro_gds,$(macro))) $(SLICEB_BUILD)/7_finish.gds
TOPB_MODE_SDC = $(foreach mode,$(REVB_MODES),constraints/$(TOP).$(mode).sdc)
TOPB_FLOW = $(REVB_FLOW) flow/downhaul_rsw/setup.tcl flow/downhaul_rsw_revb/setup.tcl $(TOPB_MODE_SDC) $(TOPB_SLICE_VIEWS) \
  $(SLICEB_BUILD)/reports/7_finish.capture.wns.txt
TOPB_LAYOUT = BLOCK_BUILD=$(TOPB_BUILD) SLICE_VIEWS=$(SLICEB_BUILD)

$(SLICEB_BUILD)/$(SLICE).lef: $(SLICEB_BUILD)/7_finish.odb ;
$(SLICEB_BUILD)/$(SLICE)_typ.lib $(SLICEB_BUILD)/$(SLICE)_fast.lib: $(SLICEB_BUILD)/$(SLICE)_slow.lib ;

$(TOPB_BUILD)/synth.stamp: $(ECO1_RTL) $(TOP_SDC) $(wildcard $(SLICEB_BUILD)/$(SLICE)_slow.lib) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(TOPB_BUILD)/synth/$(TOP).v: $(TOPB_BUILD)/synth.stamp
	$(call synthesize,$(TOP),$(ECO1_RTL),$(TOP_SDC),$(TOPB_BUILD)/synth,$(TOPB_LIBERTY),$(TOPB_LEF),$(SLICE))

# Pins come from release 1.2's routed top.
$(ECO2_BUILD)/9_eco.def: $(ECO2_BUILD)/9_eco.odb ;
$(eval $(call revb_stage,$(TOPB_BUILD),2_floorplan,$(TOPB_BUILD)/synth/$(TOP).v,flow/downhaul_rsw_revb/floorplan.tcl,$(TOPB_FLOW) $(ECO2_BUILD)/9_eco.def,$(TOPB_LAYOUT)))
$(eval $(call revb_stage,$(TOPB_BUILD),3_pdn,$(TOPB_BUILD)/2_floorplan.odb,flow/downhaul_rsw_revb/pdn.tcl,$(TOPB_FLOW),$(TOPB_LAYOUT)))
$(eval $(call revb_stage,$(TOPB_BUILD),4_place,$(TOPB_BUILD)/3_pdn.odb,flow/downhaul_rsw_revb/place.tcl,$(TOPB_FLOW),$(TOPB_LAYOUT)))
$(eval $(call revb_stage,$(TOPB_BUILD),5_clock,$(TOPB_BUILD)/4_place.odb,flow/downhaul_rsw_revb/clock.tcl,$(TOPB_FLOW),$(TOPB_LAYOUT)))
$(eval $(call revb_stage,$(TOPB_BUILD),6_route,$(TOPB_BUILD)/5_clock.odb,flow/downhaul_rsw_revb/route.tcl,$(TOPB_FLOW),$(TOPB_LAYOUT)))
$(eval $(call revb_stage,$(TOPB_BUILD),6_shift,$(TOPB_BUILD)/6_route.odb,flow/downhaul_rsw_revb/modes.tcl,$(TOPB_FLOW),$(TOPB_LAYOUT) STAGE_MODE=shift STAGE_FROM=6_route STAGE_TO=6_shift))
$(eval $(call revb_stage,$(TOPB_BUILD),6_capture,$(TOPB_BUILD)/6_shift.odb,flow/downhaul_rsw_revb/modes.tcl,$(TOPB_FLOW),$(TOPB_LAYOUT) STAGE_MODE=capture STAGE_FROM=6_shift STAGE_TO=6_capture))
$(eval $(call revb_stage,$(TOPB_BUILD),6_func,$(TOPB_BUILD)/6_capture.odb,flow/downhaul_rsw_revb/modes.tcl,$(TOPB_FLOW),$(TOPB_LAYOUT) STAGE_MODE=func STAGE_FROM=6_capture STAGE_TO=6_func))
$(eval $(call revb_stage,$(TOPB_BUILD),7_finish,$(TOPB_BUILD)/6_func.odb,flow/downhaul_rsw_revb/finish.tcl,$(TOPB_FLOW),$(TOPB_LAYOUT) STAGE_FROM=6_func))

$(TOPB_BUILD)/reports.stamp: $(TOPB_BUILD)/7_finish.odb flow/downhaul_rsw_revb/reports.tcl $(TOPB_FLOW) FORCE
	$(content_stamp)
$(TOPB_BUILD)/reports/7_finish.capture.wns.txt: $(TOPB_BUILD)/reports.stamp
	$(foreach mode,$(REVB_MODES),$(call layout,flow/downhaul_rsw_revb/reports.tcl,$(TOPB_BUILD)/logs/reports_$(mode).log,$(TOPB_LAYOUT) STAGE_MODE=$(mode)) &&) true

$(TOPB_BUILD)/7_finish.gds: $(TOPB_BUILD)/7_finish.odb $(SLICEB_BUILD)/7_finish.gds flow/lib/gds_merge.py flow/downhaul_rsw/gds_unify.py
	$(call gds_merge,$(TOPB_BUILD)/7_finish.def,$@,$(TOPB_LEF),$(TOPB_GDS),$(TOP))
	klayout -b -r flow/downhaul_rsw/gds_unify.py -rd source_file=$@ -rd gds_file=$@ \
	  -rd block_file=$(SLICEB_BUILD)/7_finish.gds -rd block=$(SLICE) > $@.unify.log 2>&1 \
	  || { tail -5 $@.unify.log; exit 1; }

# Views of each mode and corner, with the slices read through their merge of every mode
$(TOPB_BUILD)/views.stamp: $(TOPB_BUILD)/7_finish.odb $(TOPB_FLOW) flow/downhaul_rsw_revb/views.tcl flow/lib/merge_views.py FORCE
	$(content_stamp)
$(TOPB_BUILD)/$(TOP)_slow.lib: $(TOPB_BUILD)/views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(REVB_MODES),$(call layout,flow/downhaul_rsw_revb/views.tcl,$(TOPB_BUILD)/logs/views_$(mode)_$(corner).log,$(TOPB_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=$(mode)) &&) \
	  python3 flow/lib/merge_views.py $(foreach mode,$(REVB_MODES),$(TOPB_BUILD)/views/$(TOP)_$(mode)_$(corner).lib) $(TOPB_BUILD)/$(TOP)_$(corner).lib \
	  > $(TOPB_BUILD)/logs/views_merge_$(corner).log &&) true

.PHONY: downhaul_rsw_revb-synth downhaul_rsw_revb-place downhaul_rsw_revb-clock downhaul_rsw_revb-route \
  downhaul_rsw_revb-finish downhaul_rsw_revb-reports downhaul_rsw_revb-gds downhaul_rsw_revb-views \
  downhaul_rsw_revb-early downhaul_rsw_revb-picture downhaul_rsw_revb-final-picture downhaul_rsw_revb-ci signoff-downhaul_rsw_revb
downhaul_rsw_revb-synth: $(TOPB_BUILD)/synth/$(TOP).v
downhaul_rsw_revb-place: $(TOPB_BUILD)/4_place.odb
downhaul_rsw_revb-clock: $(TOPB_BUILD)/5_clock.odb
downhaul_rsw_revb-route: $(TOPB_BUILD)/6_route.odb
downhaul_rsw_revb-finish: $(TOPB_BUILD)/7_finish.odb
downhaul_rsw_revb-reports: $(TOPB_BUILD)/reports/7_finish.capture.wns.txt
downhaul_rsw_revb-gds: $(TOPB_BUILD)/7_finish.gds
downhaul_rsw_revb-views: $(TOPB_BUILD)/$(TOP)_slow.lib $(TOPB_BUILD)/7_finish.gds downhaul_rsw_revb-reports

downhaul_rsw_revb-early: $(TOPB_BUILD)/synth/$(TOP).v
	signoff run signoff/$(TOPB).toml --early $(TOPB_BUILD)/synth/$(TOP).v

downhaul_rsw_revb-picture: $(TOPB_BUILD)/4_place.odb
	$(call picture,$(TOPB_BUILD)/4_place.def,$(TOPB_BUILD)/4_place.png,$(TOPB_LEF))

downhaul_rsw_revb-final-picture: $(TOPB_BUILD)/7_finish.odb
	$(call picture,$(TOPB_BUILD)/7_finish.def,$(TOPB_BUILD)/7_finish.png,$(TOPB_LEF))
	cp $(TOPB_BUILD)/7_finish.png runs/$(TOPB)_final.png

# The frozen start is release 1.2's routed top.
signoff-downhaul_rsw_revb: downhaul_rsw_revb-gds downhaul_rsw_revb-reports rsw_slice_revb-views downhaul_rsw_eco2-eco
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/$(TOPB).toml

# OWN CHECKS
# The project's own checks on revision B's layouts, the spare distance included,
# in a checks folder of their own.
REVB_CHECKS = $(BUILD)/checks/revb
REVB_CHECK_SETTINGS = SLICE_CHECK_BUILD=$(SLICEB_BUILD) TOP_CHECK_BUILD=$(TOPB_BUILD) TOP_CHECK_STAGE=7_finish \
  SLICE_CAPTURE_SDC=constraints/$(SLICEB).capture.sdc CHECKS=$(REVB_CHECKS)
.PHONY: own-checks-revb
own-checks-revb: rsw_slice_revb-views downhaul_rsw_revb-views
	@$(SIGNOFF_MAKE) own-checks $(REVB_CHECK_SETTINGS)

# PICTURES
# Cells coloured by unit, with the spare groups ringed, after placement and on the
# final layout
.PHONY: rsw_slice_revb-unit-pictures downhaul_rsw_revb-unit-pictures
rsw_slice_revb-unit-pictures: $(SLICEB_BUILD)/7_finish.odb
	python3 scripts/unit_image.py --spares --stage placed $(SLICEB_BUILD)/4_place.def runs/$(SLICEB)_placed.png $(SLICE_LEF)
	python3 scripts/unit_image.py --spares $(SLICEB_BUILD)/7_finish.def runs/$(SLICEB)_units.png $(SLICE_LEF)

downhaul_rsw_revb-unit-pictures: $(TOPB_BUILD)/7_finish.odb
	python3 scripts/unit_image.py --spares --stage placed $(TOPB_BUILD)/4_place.def runs/$(TOPB)_placed.png $(TOPB_LEF)
	python3 scripts/unit_image.py --spares $(TOPB_BUILD)/7_finish.def runs/$(TOPB)_units.png $(TOPB_LEF)

# RECORDS
# Revision B against release 1.2, from each level's last sign-off report and final
# DEF, for runs/release_2_0.rst
REVB_TABLE_LEF = $(TOPB_LEF) $(call macro_lef,RM_IHPSG13_1P_64x64_c2_bm_bist)
.PHONY: revb-table
revb-table:
	python3 scripts/release_table.py \
	  --pair $(SLICE) $(BUILD)/signoff/$(SLICE)/report.json $(SLICE_BUILD)/7_finish.def \
	    $(BUILD)/signoff/$(SLICEB)/report.json $(SLICEB_BUILD)/7_finish.def \
	  --pair $(TOP) $(BUILD)/signoff/$(ECO2)/report.json $(ECO2_BUILD)/9_eco.def \
	    $(BUILD)/signoff/$(TOPB)/report.json $(TOPB_BUILD)/7_finish.def \
	  $(addprefix --lef ,$(sort $(REVB_TABLE_LEF))) --output runs/release_2_0_table.rst
