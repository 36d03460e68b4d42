# REVISION B1 (release 2.1)
# A metal-only change of revision B's routed layouts: each pool sample is limited
# to -127, and the identity reads 0x52535703. The RTL change is a patch applied to
# a copy after ECO 1's, so the copy holds release 1.1's top and testbench with
# revision B1's change. Spare cells of revision B are rewired at the slice, then at
# the top on the new slice's views; the stage scripts are in flow/rsw_slice_revb1,
# flow/downhaul_rsw_revb1 and flow/revb1. Cells, fill and the held masks stay.
REVB1_PATCH = eco/revb1.patch
REVB1_SRC = $(BUILD)/downhaul_rsw_revb1/src
REVB1_FLOW = $(REVB_FLOW) $(wildcard flow/revb1/*)

$(BUILD)/downhaul_rsw_revb1/src.stamp: $(ECO1_PATCH) $(REVB1_PATCH) $(TOP_RTL) $(ECO1_BENCH) FORCE
	$(content_stamp)
$(REVB1_SRC)/patched: $(BUILD)/downhaul_rsw_revb1/src.stamp
	rm -rf $(REVB1_SRC)
	mkdir -p $(REVB1_SRC)
	cp -r rtl tb $(REVB1_SRC)/
	patch -d $(REVB1_SRC) -p1 --batch --no-backup-if-mismatch < $(ECO1_PATCH)
	patch -d $(REVB1_SRC) -p1 --batch --no-backup-if-mismatch < $(REVB1_PATCH)
	sha256sum $(ECO1_PATCH) $(REVB1_PATCH) > $@

REVB1_SLICE_RTL = $(addprefix $(REVB1_SRC)/,$(SLICE_RTL))
REVB1_TOP_RTL = $(addprefix $(REVB1_SRC)/,$(TOP_RTL))
$(sort $(REVB1_SLICE_RTL) $(REVB1_TOP_RTL)): $(REVB1_SRC)/patched ;

.PHONY: downhaul_rsw_revb1-src
downhaul_rsw_revb1-src: $(REVB1_SRC)/patched

# $(call revb1_eco,BUILD,SETUP_FOLDER,ENVIRONMENT,ROUTE_ENVIRONMENT): edit, route the
# changed nets, splice their wiring into the edited DEF, and finish
define revb1_eco
	rm -rf $(1)/eco
	$(call layout,$(2)/edit.tcl,$(1)/logs/eco_edit.log,$(3))
	$(call layout,flow/revb1/route.tcl,$(1)/logs/eco_route.log,$(4) LEVEL_SETUP=$(2)/setup.tcl)
	python3 flow/revb1/splice_def.py $(1)/eco/edit.def $(1)/eco/route.def $(1)/eco/changed_nets.txt $(1)/eco/spliced.def \
	  > $(1)/logs/eco_splice.log 2>&1 || { cat $(1)/logs/eco_splice.log; exit 1; }
	$(call layout,$(2)/finish.tcl,$(1)/logs/7_finish.log,$(4))
endef

# START
# Revision B's top and revision B1's top synthesize against their slice's view.
# The view is named here, so that a make that finds it missing when it starts
# still builds it first and stamps the synthesis with it, as the recorded runs did.
$(TOPB_BUILD)/synth.stamp: $(SLICEB_BUILD)/$(SLICE)_slow.lib
$(BUILD)/downhaul_rsw_revb1/synth.stamp: $(BUILD)/rsw_slice_revb1/rsw_slice_slow.lib

# RSW_SLICE_REVB1
SLICEB1 = rsw_slice_revb1
SLICEB1_BUILD = $(BUILD)/$(SLICEB1)
SLICEB1_FLOW = $(SLICEB_FLOW) $(REVB1_FLOW) $(wildcard flow/rsw_slice_revb1/*)
SLICEB1_LAYOUT = BLOCK_BUILD=$(SLICEB1_BUILD)
SLICEB1_ECO = $(SLICEB1_LAYOUT) ECO_START=$(SLICEB_BUILD)/7_finish

$(SLICEB1_BUILD)/synth.stamp: $(REVB1_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(SLICEB1_BUILD)/synth/$(SLICE).v: $(SLICEB1_BUILD)/synth.stamp
	$(call synthesize,$(SLICE),$(REVB1_SLICE_RTL),$(SLICE_SDC),$(SLICEB1_BUILD)/synth,$(SLICE_LIBERTY),$(SLICE_LEF))

$(SLICEB1_BUILD)/7_finish.stamp: $(SLICEB_BUILD)/7_finish.odb $(SLICEB_BUILD)/7_finish.spef $(SLICEB1_FLOW) FORCE
	$(content_stamp)
$(SLICEB1_BUILD)/7_finish.odb: $(SLICEB1_BUILD)/7_finish.stamp
	$(call revb1_eco,$(SLICEB1_BUILD),flow/rsw_slice_revb1,$(SLICEB1_ECO),$(SLICEB1_ECO))

$(SLICEB1_BUILD)/reports.stamp: $(SLICEB1_BUILD)/7_finish.odb flow/rsw_slice_revb/reports.tcl $(SLICEB_FLOW) FORCE
	$(content_stamp)
$(SLICEB1_BUILD)/reports/7_finish.capture.wns.txt: $(SLICEB1_BUILD)/reports.stamp
	$(foreach mode,$(REVB_MODES),$(call layout,flow/rsw_slice_revb/reports.tcl,$(SLICEB1_BUILD)/logs/reports_$(mode).log,$(SLICEB1_LAYOUT) STAGE_MODE=$(mode)) &&) true

$(SLICEB1_BUILD)/7_finish.gds: $(SLICEB1_BUILD)/7_finish.odb flow/lib/gds_merge.py
	$(call gds_merge,$(SLICEB1_BUILD)/7_finish.def,$@,$(SLICE_LEF),$(SLICE_GDS),$(SLICE))

$(SLICEB1_BUILD)/views.stamp: $(SLICEB1_BUILD)/7_finish.odb $(SLICEB_FLOW) flow/rsw_slice_revb/views.tcl flow/lib/merge_views.py FORCE
	$(content_stamp)
$(SLICEB1_BUILD)/$(SLICE)_slow.lib: $(SLICEB1_BUILD)/views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(REVB_MODES),$(call layout,flow/rsw_slice_revb/views.tcl,$(SLICEB1_BUILD)/logs/views_$(mode)_$(corner).log,$(SLICEB1_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=$(mode)) &&) \
	  python3 flow/lib/merge_views.py $(foreach mode,$(REVB_MODES),$(SLICEB1_BUILD)/views/$(SLICE)_$(mode)_$(corner).lib) $(SLICEB1_BUILD)/$(SLICE)_$(corner).lib \
	  > $(SLICEB1_BUILD)/logs/views_merge_$(corner).log &&) true

$(SLICEB1_BUILD)/$(SLICE).lef: $(SLICEB1_BUILD)/7_finish.odb ;
$(SLICEB1_BUILD)/$(SLICE)_typ.lib $(SLICEB1_BUILD)/$(SLICE)_fast.lib: $(SLICEB1_BUILD)/$(SLICE)_slow.lib ;

.PHONY: rsw_slice_revb1-synth rsw_slice_revb1-finish rsw_slice_revb1-reports rsw_slice_revb1-gds rsw_slice_revb1-views \
  rsw_slice_revb1-final-picture signoff-rsw_slice_revb1
rsw_slice_revb1-synth: $(SLICEB1_BUILD)/synth/$(SLICE).v
rsw_slice_revb1-finish: $(SLICEB1_BUILD)/7_finish.odb
rsw_slice_revb1-reports: $(SLICEB1_BUILD)/reports/7_finish.capture.wns.txt
rsw_slice_revb1-gds: $(SLICEB1_BUILD)/7_finish.gds
rsw_slice_revb1-views: $(SLICEB1_BUILD)/$(SLICE)_slow.lib $(SLICEB1_BUILD)/7_finish.gds rsw_slice_revb1-reports

rsw_slice_revb1-final-picture: $(SLICEB1_BUILD)/7_finish.odb
	$(call picture,$(SLICEB1_BUILD)/7_finish.def,$(SLICEB1_BUILD)/7_finish.png,$(SLICE_LEF))

# The frozen start is revision B's routed slice.
signoff-rsw_slice_revb1: rsw_slice_revb1-views rsw_slice_revb1-synth rsw_slice_revb-finish downhaul_rsw_revb1-src
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/$(SLICEB1).toml

# DOWNHAUL_RSW_REVB1
# The patched RTL synthesized against the revision B1 slice's view, as the
# reference of the equivalence check. The change's nets at the top are found by
# their function in revision B's routed netlist (flow/revb1/find_nets.py).
TOPB1 = downhaul_rsw_revb1
TOPB1_BUILD = $(BUILD)/$(TOPB1)
TOPB1_SLICE_VIEWS = $(SLICEB1_BUILD)/$(SLICE).lef $(foreach corner,$(VIEW_CORNERS),$(SLICEB1_BUILD)/$(SLICE)_$(corner).lib)
TOPB1_LIBERTY = $(KIT_SLOW_LIB) $(foreach macro,$(TOP_MACROS),$(call macro_slow_lib,$(macro))) \
  $(wildcard $(SLICEB1_BUILD)/$(SLICE)_slow.lib)
TOPB1_LEF = $(KIT_LEF) $(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(SLICEB1_BUILD)/$(SLICE).lef
TOPB1_GDS = $(KIT_CELL_GDS) $(foreach macro,$(TOP_MACROS),$(call macro_gds,$(macro))) $(SLICEB1_BUILD)/7_finish.gds
TOPB1_FLOW = $(REVB_FLOW) $(REVB1_FLOW) flow/downhaul_rsw/setup.tcl flow/downhaul_rsw_revb/setup.tcl $(TOPB_MODE_SDC) \
  $(wildcard flow/downhaul_rsw_revb1/*)
TOPB1_LAYOUT = BLOCK_BUILD=$(TOPB1_BUILD) SLICE_VIEWS=$(SLICEB1_BUILD)

$(TOPB1_BUILD)/synth.stamp: $(REVB1_TOP_RTL) $(TOP_SDC) $(wildcard $(SLICEB1_BUILD)/$(SLICE)_slow.lib) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(TOPB1_BUILD)/synth/$(TOP).v: $(TOPB1_BUILD)/synth.stamp
	$(call synthesize,$(TOP),$(REVB1_TOP_RTL),$(TOP_SDC),$(TOPB1_BUILD)/synth,$(TOPB1_LIBERTY),$(TOPB1_LEF),$(SLICE))

# Edited on revision B's slice views, on which revision B's top was timed; routed
# and finished on revision B1's.
$(TOPB1_BUILD)/7_finish.stamp: $(TOPB_BUILD)/7_finish.odb $(TOPB_BUILD)/7_finish.spef $(TOPB_BUILD)/7_finish.v \
  $(TOPB1_SLICE_VIEWS) $(TOPB_SLICE_VIEWS) $(TOPB1_FLOW) $(KIT_SLOW_LIB) FORCE
	$(content_stamp)
$(TOPB1_BUILD)/7_finish.odb: $(TOPB1_BUILD)/7_finish.stamp
	mkdir -p $(TOPB1_BUILD)/logs
	python3 flow/revb1/find_nets.py $(TOPB_BUILD)/7_finish.v $(KIT_SLOW_LIB) flow/downhaul_rsw_revb1/functions.py \
	  $(TOPB1_BUILD)/functions.tcl > $(TOPB1_BUILD)/logs/eco_functions.log 2>&1 || { cat $(TOPB1_BUILD)/logs/eco_functions.log; exit 1; }
	$(call revb1_eco,$(TOPB1_BUILD),flow/downhaul_rsw_revb1,BLOCK_BUILD=$(TOPB1_BUILD) SLICE_VIEWS=$(SLICEB_BUILD) \
	  ECO_START=$(TOPB_BUILD)/7_finish ECO_FUNCTIONS=$(TOPB1_BUILD)/functions.tcl,$(TOPB1_LAYOUT) ECO_START=$(TOPB_BUILD)/7_finish)

$(TOPB1_BUILD)/reports.stamp: $(TOPB1_BUILD)/7_finish.odb flow/downhaul_rsw_revb/reports.tcl $(TOPB_FLOW) $(TOPB1_SLICE_VIEWS) FORCE
	$(content_stamp)
$(TOPB1_BUILD)/reports/7_finish.capture.wns.txt: $(TOPB1_BUILD)/reports.stamp
	$(foreach mode,$(REVB_MODES),$(call layout,flow/downhaul_rsw_revb/reports.tcl,$(TOPB1_BUILD)/logs/reports_$(mode).log,$(TOPB1_LAYOUT) STAGE_MODE=$(mode)) &&) true

$(TOPB1_BUILD)/7_finish.gds: $(TOPB1_BUILD)/7_finish.odb $(SLICEB1_BUILD)/7_finish.gds flow/lib/gds_merge.py flow/downhaul_rsw/gds_unify.py
	$(call gds_merge,$(TOPB1_BUILD)/7_finish.def,$@,$(TOPB1_LEF),$(TOPB1_GDS),$(TOP))
	klayout -b -r flow/downhaul_rsw/gds_unify.py -rd source_file=$@ -rd gds_file=$@ \
	  -rd block_file=$(SLICEB1_BUILD)/7_finish.gds -rd block=$(SLICE) > $@.unify.log 2>&1 \
	  || { tail -5 $@.unify.log; exit 1; }

$(TOPB1_BUILD)/views.stamp: $(TOPB1_BUILD)/7_finish.odb $(TOPB_FLOW) $(TOPB1_SLICE_VIEWS) flow/downhaul_rsw_revb/views.tcl flow/lib/merge_views.py FORCE
	$(content_stamp)
$(TOPB1_BUILD)/$(TOP)_slow.lib: $(TOPB1_BUILD)/views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(REVB_MODES),$(call layout,flow/downhaul_rsw_revb/views.tcl,$(TOPB1_BUILD)/logs/views_$(mode)_$(corner).log,$(TOPB1_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=$(mode)) &&) \
	  python3 flow/lib/merge_views.py $(foreach mode,$(REVB_MODES),$(TOPB1_BUILD)/views/$(TOP)_$(mode)_$(corner).lib) $(TOPB1_BUILD)/$(TOP)_$(corner).lib \
	  > $(TOPB1_BUILD)/logs/views_merge_$(corner).log &&) true

.PHONY: downhaul_rsw_revb1-synth downhaul_rsw_revb1-finish downhaul_rsw_revb1-reports downhaul_rsw_revb1-gds \
  downhaul_rsw_revb1-views downhaul_rsw_revb1-final-picture signoff-downhaul_rsw_revb1
downhaul_rsw_revb1-synth: $(TOPB1_BUILD)/synth/$(TOP).v
downhaul_rsw_revb1-finish: $(TOPB1_BUILD)/7_finish.odb
downhaul_rsw_revb1-reports: $(TOPB1_BUILD)/reports/7_finish.capture.wns.txt
downhaul_rsw_revb1-gds: $(TOPB1_BUILD)/7_finish.gds
downhaul_rsw_revb1-views: $(TOPB1_BUILD)/$(TOP)_slow.lib $(TOPB1_BUILD)/7_finish.gds downhaul_rsw_revb1-reports

downhaul_rsw_revb1-final-picture: $(TOPB1_BUILD)/7_finish.odb
	$(call picture,$(TOPB1_BUILD)/7_finish.def,$(TOPB1_BUILD)/7_finish.png,$(TOPB1_LEF))
	cp $(TOPB1_BUILD)/7_finish.png runs/$(TOPB1)_final.png

# The frozen start is revision B's routed top.
signoff-downhaul_rsw_revb1: downhaul_rsw_revb1-gds downhaul_rsw_revb1-reports downhaul_rsw_revb1-synth rsw_slice_revb1-views \
  downhaul_rsw_revb-finish
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/$(TOPB1).toml

# OWN CHECKS
# The project's own checks on revision B1's layouts, in a checks folder of their
# own. Placement, scan stitching, clock tree and hold repair are revision B's, and
# the spare check lists the rewired spares and no longer requires reach.
REVB1_CHECKS = $(BUILD)/checks/revb1
REVB1_CHECK_SETTINGS = SLICE_CHECK_BUILD=$(SLICEB1_BUILD) TOP_CHECK_BUILD=$(TOPB1_BUILD) TOP_CHECK_STAGE=7_finish \
  SLICE_CAPTURE_SDC=constraints/$(SLICEB).capture.sdc CHECKS=$(REVB1_CHECKS) SPARE_OPTIONS=--reach-after-eco
.PHONY: own-checks-revb1
own-checks-revb1: rsw_slice_revb1-views downhaul_rsw_revb1-views rsw_slice_revb1-synth downhaul_rsw_revb1-synth \
  downhaul_rsw_revb1-src rsw_slice_revb-place
	@$(SIGNOFF_MAKE) own-checks $(REVB1_CHECK_SETTINGS)

# PICTURE
# Cells coloured by unit, with the rewired spares ringed and the rerouted wires
# drawn in the change's colour
.PHONY: revb1-unit-pictures
revb1-unit-pictures: $(SLICEB1_BUILD)/7_finish.odb $(TOPB1_BUILD)/7_finish.odb
	python3 scripts/unit_image.py --spares --rewired B1 $(SLICEB_BUILD)/7_finish.def $(SLICEB1_BUILD)/7_finish.def \
	  runs/$(SLICEB1)_units.png $(SLICE_LEF)
	python3 scripts/unit_image.py --spares --rewired B1 $(TOPB_BUILD)/7_finish.def $(TOPB1_BUILD)/7_finish.def \
	  runs/$(TOPB1)_units.png $(TOPB1_LEF)

# RECORDS
# Revision B1 against revision B, from each level's last sign-off report and final
# DEF, for runs/release_2_1.rst
.PHONY: revb1-table
revb1-table:
	python3 scripts/release_table.py --target revb1-table --labels "revision B" "revision B1" \
	  --pair $(SLICE) $(BUILD)/signoff/$(SLICEB)/report.json $(SLICEB_BUILD)/7_finish.def \
	    $(BUILD)/signoff/$(SLICEB1)/report.json $(SLICEB1_BUILD)/7_finish.def \
	  --pair $(TOP) $(BUILD)/signoff/$(TOPB)/report.json $(TOPB_BUILD)/7_finish.def \
	    $(BUILD)/signoff/$(TOPB1)/report.json $(TOPB1_BUILD)/7_finish.def \
	  $(addprefix --lef ,$(sort $(REVB_TABLE_LEF))) --output runs/release_2_1_table.rst

# The mask lists read both revisions' GDS of each level.
mask-list-rsw_slice: $(SLICEB_BUILD)/7_finish.gds $(SLICEB1_BUILD)/7_finish.gds
mask-list-downhaul_rsw: $(TOPB_BUILD)/7_finish.gds $(TOPB1_BUILD)/7_finish.gds

# TESTS
# The stage's own guards on bad inputs: the slice's edit with no net allowed to
# lose its Metal4 wires, the net search given a function that no net computes, and
# the splice given a changed net that the edited DEF lacks.
ECO_TEST_OUT = $(CHECKS)/tests/eco
.PHONY: test-eco-checks
test-eco-checks: $(SLICEB_BUILD)/7_finish.odb $(TOPB_BUILD)/7_finish.v $(SLICEB1_BUILD)/7_finish.odb
	@$(call expect_failure,$(call layout,flow/rsw_slice_revb1/edit.tcl,$(ECO_TEST_OUT)/held/edit.log,\
	  BLOCK_BUILD=$(ECO_TEST_OUT)/held ECO_START=$(SLICEB_BUILD)/7_finish ECO_RELEASED_NETS=),u_fir.s4_q.*has wires on Metal4)
	@$(call expect_failure,python3 flow/revb1/find_nets.py $(TOPB_BUILD)/7_finish.v $(KIT_SLOW_LIB) \
	  tests/cases/eco_functions_absent.py $(ECO_TEST_OUT)/functions.tcl,no net computes it)
	@mkdir -p $(ECO_TEST_OUT) && cp $(SLICEB1_BUILD)/eco/changed_nets.txt $(ECO_TEST_OUT)/changed_nets.txt && \
	  echo missing_net >> $(ECO_TEST_OUT)/changed_nets.txt
	@$(call expect_failure,python3 flow/revb1/splice_def.py $(SLICEB1_BUILD)/eco/edit.def $(SLICEB1_BUILD)/eco/route.def \
	  $(ECO_TEST_OUT)/changed_nets.txt $(ECO_TEST_OUT)/spliced.def,changed net missing_net is not in)
