# KIT
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEF = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_SLOW_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_TECH = $(KIT_DIR)/sg13g2.lyt
KIT_CELL_GDS = $(KIT_DIR)/gds/sg13g2_stdcell.gds
macro_gds = $(firstword $(wildcard $(SRAM_DIR)/gds/$(1).gds $(KIT_DIR)/gds/$(1).gds))
macro_lef = $(firstword $(wildcard $(SRAM_DIR)/lef/$(1).lef $(KIT_DIR)/lef/$(1).lef))
macro_slow_lib = $(firstword $(wildcard $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib $(KIT_DIR)/lib/$(1)_slow_1p08V_125C.lib))

# CONTENT STAMPS
# A stamp holds the checksums of its inputs and is rewritten only when they change,
# so a stage reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# GDS
# $(call gds_merge,DEF,GDS,LEFS,CELL_GDS,TOP): the routed DEF with the layouts of its cells and macros
gds_merge = klayout -b -r flow/lib/gds_merge.py -rd def_file=$(1) -rd gds_file=$(2) -rd lefs='$(3)' \
  -rd cells='$(4)' -rd tech_file=$(KIT_TECH) -rd top=$(5) > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

# RSW_SLICE
SLICE = rsw_slice
SLICE_BUILD = $(BUILD)/$(SLICE)
SLICE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist
SLICE_SDC = constraints/rsw_slice.func.sdc
SLICE_LIBERTY = $(KIT_SLOW_LIB) $(foreach macro,$(SLICE_MACROS),$(call macro_slow_lib,$(macro)))
SLICE_LEF = $(KIT_LEF) $(foreach macro,$(SLICE_MACROS),$(call macro_lef,$(macro)))
SLICE_GDS = $(KIT_CELL_GDS) $(foreach macro,$(SLICE_MACROS),$(call macro_gds,$(macro)))
SLICE_FLOW = $(wildcard flow/lib/*.tcl) flow/rsw_slice/setup.tcl
SLICE_LAYOUT = BLOCK_BUILD=$(SLICE_BUILD)

$(SLICE_BUILD)/synth.stamp: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(SLICE_BUILD)/synth/$(SLICE).v: $(SLICE_BUILD)/synth.stamp
	$(call synthesize,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),$(SLICE_BUILD)/synth,$(SLICE_LIBERTY),$(SLICE_LEF))

$(SLICE_BUILD)/2_floorplan.stamp: $(SLICE_BUILD)/synth/$(SLICE).v $(SLICE_FLOW) flow/rsw_slice/floorplan.tcl $(SLICE_SDC) FORCE
	$(content_stamp)
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.stamp
	$(call layout,flow/rsw_slice/floorplan.tcl,$(SLICE_BUILD)/logs/2_floorplan.log,$(SLICE_LAYOUT))

$(SLICE_BUILD)/3_pdn.stamp: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_FLOW) flow/rsw_slice/pdn.tcl $(SLICE_SDC) FORCE
	$(content_stamp)
$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/3_pdn.stamp
	$(call layout,flow/rsw_slice/pdn.tcl,$(SLICE_BUILD)/logs/3_pdn.log,$(SLICE_LAYOUT))

$(SLICE_BUILD)/4_place.stamp: $(SLICE_BUILD)/3_pdn.odb $(SLICE_FLOW) flow/rsw_slice/place.tcl $(SLICE_SDC) FORCE
	$(content_stamp)
$(SLICE_BUILD)/4_place.odb: $(SLICE_BUILD)/4_place.stamp
	$(call layout,flow/rsw_slice/place.tcl,$(SLICE_BUILD)/logs/4_place.log,$(SLICE_LAYOUT))

$(SLICE_BUILD)/5_clock.stamp: $(SLICE_BUILD)/4_place.odb $(SLICE_FLOW) flow/rsw_slice/clock.tcl $(SLICE_SDC) FORCE
	$(content_stamp)
$(SLICE_BUILD)/5_clock.odb: $(SLICE_BUILD)/5_clock.stamp
	$(call layout,flow/rsw_slice/clock.tcl,$(SLICE_BUILD)/logs/5_clock.log,$(SLICE_LAYOUT))

$(SLICE_BUILD)/6_route.stamp: $(SLICE_BUILD)/5_clock.odb $(SLICE_FLOW) flow/rsw_slice/route.tcl $(SLICE_SDC) FORCE
	$(content_stamp)
$(SLICE_BUILD)/6_route.odb: $(SLICE_BUILD)/6_route.stamp
	$(call layout,flow/rsw_slice/route.tcl,$(SLICE_BUILD)/logs/6_route.log,$(SLICE_LAYOUT))

$(SLICE_BUILD)/7_finish.stamp: $(SLICE_BUILD)/6_route.odb $(SLICE_FLOW) flow/rsw_slice/finish.tcl $(SLICE_SDC) FORCE
	$(content_stamp)
$(SLICE_BUILD)/7_finish.odb: $(SLICE_BUILD)/7_finish.stamp
	$(call layout,flow/rsw_slice/finish.tcl,$(SLICE_BUILD)/logs/7_finish.log,$(SLICE_LAYOUT))

$(SLICE_BUILD)/7_finish.gds: $(SLICE_BUILD)/7_finish.odb flow/lib/gds_merge.py
	$(call gds_merge,$(SLICE_BUILD)/7_finish.def,$@,$(SLICE_LEF),$(SLICE_GDS),$(SLICE))

# One session for each corner and mode; the modes' views are then merged, so that
# each corner's view carries the arcs of clk_core and of scan_clk.
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/7_finish.odb $(SLICE_FLOW) flow/rsw_slice/views.tcl flow/lib/merge_views.py \
  $(foreach mode,$(VIEW_MODES),constraints/$(SLICE).$(mode).sdc) FORCE
	$(content_stamp)
$(SLICE_BUILD)/$(SLICE)_slow.lib: $(SLICE_BUILD)/views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call layout,flow/rsw_slice/views.tcl,$(SLICE_BUILD)/logs/views_$(mode)_$(corner).log,$(SLICE_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=$(mode)) &&) \
	  python3 flow/lib/merge_views.py $(foreach mode,$(VIEW_MODES),$(SLICE_BUILD)/views/$(SLICE)_$(mode)_$(corner).lib) $(SLICE_BUILD)/$(SLICE)_$(corner).lib \
	  > $(SLICE_BUILD)/logs/views_merge_$(corner).log &&) true

$(SLICE_BUILD)/equiv.stamp: $(SLICE_BUILD)/4_place.odb $(SLICE_RTL) tools/equivalence.sh FORCE
	$(content_stamp)
$(SLICE_BUILD)/equiv/proved: $(SLICE_BUILD)/equiv.stamp
	rm -f $@
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BUILD)/4_place.v,$(SLICE_BUILD)/equiv,$(SLICE_LIBERTY),clk_core scan_clk,scan_en=0,scan_out)
	touch $@

.PHONY: rsw_slice-synth rsw_slice-floorplan rsw_slice-pdn rsw_slice-place rsw_slice-clock \
  rsw_slice-route rsw_slice-finish rsw_slice-equiv rsw_slice-check-floorplan rsw_slice-early \
  rsw_slice-gds rsw_slice-views rsw_slice-picture rsw_slice-final-picture rsw_slice-unit-picture rsw_slice-ci
rsw_slice-synth: $(SLICE_BUILD)/synth/$(SLICE).v
rsw_slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
rsw_slice-pdn: $(SLICE_BUILD)/3_pdn.odb
rsw_slice-place: $(SLICE_BUILD)/4_place.odb
rsw_slice-clock: $(SLICE_BUILD)/5_clock.odb
rsw_slice-route: $(SLICE_BUILD)/6_route.odb
rsw_slice-finish: $(SLICE_BUILD)/7_finish.odb
rsw_slice-gds: $(SLICE_BUILD)/7_finish.gds
# Hand-off: GDS, abstract, timing views, final netlist, SPEF and the SDC as read behind the tree
rsw_slice-views: $(SLICE_BUILD)/$(SLICE)_slow.lib $(SLICE_BUILD)/7_finish.gds
rsw_slice-equiv: $(SLICE_BUILD)/equiv/proved

rsw_slice-check-floorplan: $(SLICE_BUILD)/4_place.odb
	BLOCK_BUILD=$(SLICE_BUILD) FLOORPLAN_DEF=$(SLICE_BUILD)/4_place.def FLOORPLAN_LEFS='$(SLICE_LEF)' \
	  SYNTH_NETLIST=$(SLICE_BUILD)/synth/$(SLICE).v \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

rsw_slice-early: $(SLICE_BUILD)/4_place.odb
	signoff run signoff/rsw_slice.toml --early $(SLICE_BUILD)/4_place.def

rsw_slice-picture: $(SLICE_BUILD)/4_place.odb
	$(call picture,$(SLICE_BUILD)/4_place.def,$(SLICE_BUILD)/4_place.png,$(SLICE_LEF))

rsw_slice-final-picture: $(SLICE_BUILD)/7_finish.odb
	$(call picture,$(SLICE_BUILD)/7_finish.def,$(SLICE_BUILD)/7_finish.png,$(SLICE_LEF))

# Cells coloured by unit, with a legend
rsw_slice-unit-picture: $(SLICE_BUILD)/7_finish.odb
	python3 scripts/unit_image.py $(SLICE_BUILD)/7_finish.def runs/rsw_slice_units.png $(SLICE_LEF)

rsw_slice-ci: rsw_slice-place rsw_slice-check-floorplan rsw_slice-equiv rsw_slice-early

# DOWNHAUL_RSW
# The slices are black boxes to synthesis and abstracts to the layout. The top's
# floorplan waits for the slice's views, which come from its finished layout.
TOP = downhaul_rsw
TOP_BUILD = $(BUILD)/$(TOP)
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_SDC = constraints/downhaul_rsw.func.sdc
TOP_SLICE_VIEWS = $(wildcard $(SLICE_BUILD)/$(SLICE).lef $(SLICE_BUILD)/$(SLICE)_slow.lib $(SLICE_BUILD)/$(SLICE)_fast.lib)
TOP_LIBERTY = $(KIT_SLOW_LIB) $(foreach macro,$(TOP_MACROS),$(call macro_slow_lib,$(macro))) \
  $(wildcard $(SLICE_BUILD)/$(SLICE)_slow.lib)
TOP_LEF = $(KIT_LEF) $(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(wildcard $(SLICE_BUILD)/$(SLICE).lef)
TOP_GDS = $(KIT_CELL_GDS) $(foreach macro,$(TOP_MACROS),$(call macro_gds,$(macro))) $(SLICE_BUILD)/7_finish.gds
TOP_FLOW = $(wildcard flow/lib/*.tcl) flow/downhaul_rsw/setup.tcl $(TOP_SLICE_VIEWS)
TOP_LAYOUT = BLOCK_BUILD=$(TOP_BUILD)

$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(wildcard $(SLICE_BUILD)/$(SLICE)_slow.lib) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth.stamp
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_LIBERTY),$(TOP_LEF),$(SLICE))

$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/synth/$(TOP).v $(SLICE_BUILD)/$(SLICE)_slow.lib $(TOP_FLOW) flow/downhaul_rsw/floorplan.tcl $(TOP_SDC) FORCE
	$(content_stamp)
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	$(call layout,flow/downhaul_rsw/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log,$(TOP_LAYOUT))

$(TOP_BUILD)/3_pdn.stamp: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW) flow/downhaul_rsw/pdn.tcl $(TOP_SDC) FORCE
	$(content_stamp)
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.stamp
	$(call layout,flow/downhaul_rsw/pdn.tcl,$(TOP_BUILD)/logs/3_pdn.log,$(TOP_LAYOUT))

$(TOP_BUILD)/4_place.stamp: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW) flow/downhaul_rsw/place.tcl $(TOP_SDC) FORCE
	$(content_stamp)
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.stamp
	$(call layout,flow/downhaul_rsw/place.tcl,$(TOP_BUILD)/logs/4_place.log,$(TOP_LAYOUT))

$(TOP_BUILD)/5_clock.stamp: $(TOP_BUILD)/4_place.odb $(TOP_FLOW) flow/downhaul_rsw/clock.tcl $(TOP_SDC) FORCE
	$(content_stamp)
$(TOP_BUILD)/5_clock.odb: $(TOP_BUILD)/5_clock.stamp
	$(call layout,flow/downhaul_rsw/clock.tcl,$(TOP_BUILD)/logs/5_clock.log,$(TOP_LAYOUT))

$(TOP_BUILD)/6_route.stamp: $(TOP_BUILD)/5_clock.odb $(TOP_FLOW) flow/downhaul_rsw/route.tcl $(TOP_SDC) FORCE
	$(content_stamp)
$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/6_route.stamp
	$(call layout,flow/downhaul_rsw/route.tcl,$(TOP_BUILD)/logs/6_route.log,$(TOP_LAYOUT))

$(TOP_BUILD)/7_finish.stamp: $(TOP_BUILD)/6_route.odb $(TOP_FLOW) flow/downhaul_rsw/finish.tcl $(TOP_SDC) FORCE
	$(content_stamp)
$(TOP_BUILD)/7_finish.odb: $(TOP_BUILD)/7_finish.stamp
	$(call layout,flow/downhaul_rsw/finish.tcl,$(TOP_BUILD)/logs/7_finish.log,$(TOP_LAYOUT))

# The slice's GDS brings its own copies of the kit's cells, which the merge renames.
# Copies drawn exactly as the kit's cell are folded back into it.
$(TOP_BUILD)/7_finish.gds: $(TOP_BUILD)/7_finish.odb $(SLICE_BUILD)/7_finish.gds flow/lib/gds_merge.py flow/downhaul_rsw/gds_unify.py
	$(call gds_merge,$(TOP_BUILD)/7_finish.def,$@,$(TOP_LEF),$(TOP_GDS),$(TOP))
	klayout -b -r flow/downhaul_rsw/gds_unify.py -rd source_file=$@ -rd gds_file=$@ \
	  -rd block_file=$(SLICE_BUILD)/7_finish.gds -rd block=$(SLICE) > $@.unify.log 2>&1 \
	  || { tail -5 $@.unify.log; exit 1; }

.PHONY: downhaul_rsw-synth downhaul_rsw-floorplan downhaul_rsw-pdn downhaul_rsw-place downhaul_rsw-clock \
  downhaul_rsw-route downhaul_rsw-finish downhaul_rsw-gds downhaul_rsw-views downhaul_rsw-final-picture downhaul_rsw-unit-picture downhaul_rsw-early downhaul_rsw-ci
downhaul_rsw-synth: $(TOP_BUILD)/synth/$(TOP).v
downhaul_rsw-floorplan: $(TOP_BUILD)/2_floorplan.odb
downhaul_rsw-pdn: $(TOP_BUILD)/3_pdn.odb
downhaul_rsw-place: $(TOP_BUILD)/4_place.odb
downhaul_rsw-clock: $(TOP_BUILD)/5_clock.odb
downhaul_rsw-route: $(TOP_BUILD)/6_route.odb
downhaul_rsw-finish: $(TOP_BUILD)/7_finish.odb
downhaul_rsw-gds: $(TOP_BUILD)/7_finish.gds

downhaul_rsw-final-picture: $(TOP_BUILD)/7_finish.odb
	$(call picture,$(TOP_BUILD)/7_finish.def,$(TOP_BUILD)/7_finish.png,$(TOP_LEF))

downhaul_rsw-unit-picture: $(TOP_BUILD)/7_finish.odb
	python3 scripts/unit_image.py $(TOP_BUILD)/7_finish.def runs/downhaul_rsw_units.png $(TOP_LEF)

downhaul_rsw-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/downhaul_rsw.toml --early $(TOP_BUILD)/4_place.def

downhaul_rsw-ci: downhaul_rsw-place downhaul_rsw-early

# The abstract comes from the slow functional session. The timing models see the
# slices through the slice's view of their own corner, and each corner's two modes
# are merged as the slice's are.
$(TOP_BUILD)/views.stamp: $(TOP_BUILD)/7_finish.odb $(SLICE_BUILD)/$(SLICE)_slow.lib \
  $(wildcard $(SLICE_BUILD)/$(SLICE)_typ.lib $(SLICE_BUILD)/$(SLICE)_fast.lib) $(TOP_FLOW) flow/downhaul_rsw/views.tcl \
  flow/lib/merge_views.py $(foreach mode,$(VIEW_MODES),constraints/$(TOP).$(mode).sdc) FORCE
	$(content_stamp)
$(TOP_BUILD)/$(TOP)_slow.lib: $(TOP_BUILD)/views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call layout,flow/downhaul_rsw/views.tcl,$(TOP_BUILD)/logs/views_$(mode)_$(corner).log,$(TOP_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=$(mode)) &&) \
	  python3 flow/lib/merge_views.py $(foreach mode,$(VIEW_MODES),$(TOP_BUILD)/views/$(TOP)_$(mode)_$(corner).lib) $(TOP_BUILD)/$(TOP)_$(corner).lib \
	  > $(TOP_BUILD)/logs/views_merge_$(corner).log &&) true

# Hand-off: GDS with the slices merged, abstract, timing views, final netlist and SPEF
downhaul_rsw-views: $(TOP_BUILD)/$(TOP)_slow.lib $(TOP_BUILD)/7_finish.gds

# HAND-OFF
# Each level's finished files go to $(HANDOFF)/LEVEL under the level's name, with
# the constraints of every mode, and the top's folder also takes the skew schedule.
# Each corner has the level's merged view (LEVEL_CORNER.lib) and one view of each
# mode (LEVEL_MODE_CORNER.lib).
# MANIFEST.tsv names each file's source and the make target and log that made it,
# under the commit of the checkout. The files are gathered in a folder of their own
# and take the level's place only when every one is there and their constraints
# pass the check below.
HANDOFF_CORNERS = slow typ fast

# RELEASES
# The files are those of revision C's slice and revision C1's top, release 3.1
# once signed off. make handoff HANDOFF_RELEASE=3.0 gathers release 3.0 (revision
# C of both levels) again, and HANDOFF_RELEASE=2.1 release 2.1 (revision B1) with
# its mask lists, each into folders of its own.
HANDOFF_RELEASE = 3.1
HANDOFF_SLICE_CAPTURE_SDC = constraints/$(SLICEB).capture.sdc
HANDOFF_SCHEDULE_ORIGIN = scripts/skew_schedule.csv with the top's bank offsets from global route
ifeq ($(HANDOFF_RELEASE),3.1)
HANDOFF = $(BUILD)/handoff
HANDOFF_CHECKS = $(BUILD)/checks/handoff
HANDOFF_LAYOUTS = revision C of the slice and revision C1 of the top (rsw_slice_revc, downhaul_rsw_revc1)
HANDOFF_SLICE_BUILD = $(SLICEC_BUILD)
HANDOFF_SLICE_TARGET = rsw_slice_revc
HANDOFF_TOP_BUILD = $(TOPC1_BUILD)
HANDOFF_TOP_TARGET = downhaul_rsw_revc1
HANDOFF_SLICE_FUNC_SDC = constraints/rsw_slice_revc.func.sdc
HANDOFF_TOP_FUNC_SDC = constraints/downhaul_rsw_revc1.func.sdc
HANDOFF_LAYOUT_CHECKS = $(REVC1_CHECKS)
HANDOFF_CHECK_SETTINGS = $(REVC1_CHECK_SETTINGS)
HANDOFF_MASK_LISTS =
# Each ring bank's B_CLK offset is set at global route, so the schedule is
# written into the checks folder before the clock checks read it.
HANDOFF_SCHEDULE_STEPS = check-bank-schedule
HANDOFF_SCHEDULE_PLAN = $(REVC1_CHECKS)/skew_schedule.csv
HANDOFF_SCHEDULE_OPTIONS = --title "Downhaul-RSW revision C1 skew schedule" --origin "$(HANDOFF_SCHEDULE_ORIGIN)"
HANDOFF_SCHEDULE_SOURCE = $(HANDOFF_SCHEDULE_PLAN) (scripts/skew_schedule.csv and $(REVC1_BANK_OFFSETS)) and scripts/clock_targets.csv
else ifeq ($(HANDOFF_RELEASE),3.0)
HANDOFF = $(BUILD)/handoff-3.0
HANDOFF_CHECKS = $(BUILD)/checks/handoff-3.0
HANDOFF_LAYOUTS = release 3.0, revision C of both levels (rsw_slice_revc, downhaul_rsw_revc)
HANDOFF_SLICE_BUILD = $(SLICEC_BUILD)
HANDOFF_SLICE_TARGET = rsw_slice_revc
HANDOFF_TOP_BUILD = $(TOPC_BUILD)
HANDOFF_TOP_TARGET = downhaul_rsw_revc
HANDOFF_SLICE_FUNC_SDC = constraints/rsw_slice_revc.func.sdc
HANDOFF_TOP_FUNC_SDC = constraints/downhaul_rsw_revc.func.sdc
HANDOFF_LAYOUT_CHECKS = $(REVC_CHECKS)
HANDOFF_CHECK_SETTINGS = $(REVC_CHECK_SETTINGS)
HANDOFF_MASK_LISTS =
HANDOFF_SCHEDULE_STEPS = check-bank-schedule
HANDOFF_SCHEDULE_PLAN = $(REVC_CHECKS)/skew_schedule.csv
HANDOFF_SCHEDULE_OPTIONS = --title "Downhaul-RSW revision C skew schedule" --origin "$(HANDOFF_SCHEDULE_ORIGIN)"
HANDOFF_SCHEDULE_SOURCE = $(HANDOFF_SCHEDULE_PLAN) (scripts/skew_schedule.csv and $(REVC_BANK_OFFSETS)) and scripts/clock_targets.csv
else ifeq ($(HANDOFF_RELEASE),2.1)
HANDOFF = $(BUILD)/handoff-2.1
HANDOFF_CHECKS = $(BUILD)/checks/handoff-2.1
HANDOFF_LAYOUTS = release 2.1, revision B1 of both levels (rsw_slice_revb1, downhaul_rsw_revb1)
HANDOFF_SLICE_BUILD = $(SLICEB1_BUILD)
HANDOFF_SLICE_TARGET = rsw_slice_revb1
HANDOFF_TOP_BUILD = $(TOPB1_BUILD)
HANDOFF_TOP_TARGET = downhaul_rsw_revb1
HANDOFF_SLICE_FUNC_SDC = constraints/rsw_slice.func.sdc
HANDOFF_TOP_FUNC_SDC = constraints/downhaul_rsw.func.sdc
HANDOFF_LAYOUT_CHECKS = $(REVB1_CHECKS)
HANDOFF_CHECK_SETTINGS = $(REVB1_CHECK_SETTINGS)
HANDOFF_MASK_LISTS = mask-list-rsw_slice mask-list-downhaul_rsw
HANDOFF_SCHEDULE_STEPS =
HANDOFF_SCHEDULE_PLAN = scripts/skew_schedule.csv
HANDOFF_SCHEDULE_OPTIONS =
HANDOFF_SCHEDULE_SOURCE = scripts/skew_schedule.csv and clock_targets.csv
else
$(error HANDOFF_RELEASE is $(HANDOFF_RELEASE), and only 3.1, 3.0 and 2.1 are handed off)
endif

HANDOFF_TOP_STAGE = 7_finish
handoff_stage_rsw_slice = 7_finish
handoff_stage_downhaul_rsw = $(HANDOFF_TOP_STAGE)
handoff_target_rsw_slice = $(HANDOFF_SLICE_TARGET)
handoff_target_downhaul_rsw = $(HANDOFF_TOP_TARGET)
handoff_layout_target_rsw_slice = $(HANDOFF_SLICE_TARGET)-finish
handoff_layout_target_downhaul_rsw = $(HANDOFF_TOP_TARGET)-finish
handoff_lef_target_rsw_slice = $(HANDOFF_SLICE_TARGET)-finish, log $(HANDOFF_SLICE_BUILD)/logs/7_finish.log
handoff_lef_target_downhaul_rsw = $(HANDOFF_TOP_TARGET)-views, log $(HANDOFF_TOP_BUILD)/logs/views_func_slow.log

# $(call handoff_view_LEVEL,CORNER): the merged view, $(call handoff_view_run_LEVEL,CORNER)
# the target and logs that made it
handoff_view_rsw_slice = $(HANDOFF_SLICE_BUILD)/$(SLICE)_$(1).lib
handoff_view_downhaul_rsw = $(HANDOFF_TOP_BUILD)/$(TOP)_$(1).lib
handoff_view_logs = $(foreach mode,$(HANDOFF_MODES),logs/views_$(mode)_$(1).log,) logs/views_merge_$(2)$(1).log
handoff_view_run_rsw_slice = make $(HANDOFF_SLICE_TARGET)-views, logs under $(HANDOFF_SLICE_BUILD): $(call handoff_view_logs,$(1))
handoff_view_run_downhaul_rsw = make $(HANDOFF_TOP_TARGET)-views, logs under $(HANDOFF_TOP_BUILD): $(call handoff_view_logs,$(1))

# $(call handoff_mode_view_run_LEVEL,MODE,CORNER): the target and log of one mode's view
handoff_mode_view_run_rsw_slice = make $(HANDOFF_SLICE_TARGET)-views, log $(HANDOFF_SLICE_BUILD)/logs/views_$(1)_$(2).log
handoff_mode_view_run_downhaul_rsw = make $(HANDOFF_TOP_TARGET)-views, log $(HANDOFF_TOP_BUILD)/logs/views_$(1)_$(2).log

# HAND-OFF CONSTRAINTS
# The project's constraints take their port budgets from the sign-off command's
# SDC helper, which a chip run does not have. The hand-off SDC of each mode is
# written by the timer from a session of the handed-off netlist and SPEF at every
# hand-off corner, with the reference registers resolved, so that the one file
# holds at each corner. The check reads it in a fresh session of one corner with
# the hand-off files and the kit's Liberty alone, fails on any message of the SDC
# reader, and compares the slack of every port and timed endpoint with the
# project's constraints on the same netlist and SPEF.
HANDOFF_MODES = func shift capture
HANDOFF_JOBS = 4
HANDOFF_TIMEOUT = timeout 1800
handoff_macros_rsw_slice = $(SLICE_MACROS)
handoff_macros_downhaul_rsw = $(TOP_MACROS)
handoff_blocks_rsw_slice = none
handoff_blocks_downhaul_rsw = $(HANDOFF)/$(SLICE)/$(SLICE)

# Revisions B, B1 and C of the slice share capture constraints of their own.
handoff_constraints_rsw_slice = $(if $(filter func,$(1)),$(HANDOFF_SLICE_FUNC_SDC),$(if $(filter capture,$(1)),$(HANDOFF_SLICE_CAPTURE_SDC),constraints/$(SLICE).$(1).sdc))
handoff_constraints_downhaul_rsw = $(if $(filter func,$(1)),$(HANDOFF_TOP_FUNC_SDC),constraints/$(TOP).$(1).sdc)

# $(call handoff_design,LEVEL,FOLDER): the session's inputs
handoff_design = HANDOFF_LEVEL=$(1) HANDOFF_FOLDER=$(2) HANDOFF_MACROS='$(handoff_macros_$(1))' \
  HANDOFF_BLOCKS='$(handoff_blocks_$(1))' HANDOFF_SDC_CORNERS='$(HANDOFF_CORNERS)' \
  HANDOFF_CONSTRAINTS_FUNC=$(call handoff_constraints_$(1),func) \
  HANDOFF_CONSTRAINTS_SHIFT=$(call handoff_constraints_$(1),shift) \
  HANDOFF_CONSTRAINTS_CAPTURE=$(call handoff_constraints_$(1),capture)

# $(call handoff_sdc,LEVEL,LEVEL_BUILD): one session a mode, into the level's partial folder
# A chip run has neither the project's checkout nor this machine, so a file that
# names an absolute path or sources a script fails the hand-off.
define handoff_sdc
	mkdir -p $(2)/logs
	@pids=""; for mode in $(HANDOFF_MODES); do \
	  $(call handoff_design,$(1),$(HANDOFF)/$(1).partial) HANDOFF_MODE=$$mode \
	  HANDOFF_SDC_OUT=$(HANDOFF)/$(1).partial/$(1).$$mode.sdc $(HANDOFF_TIMEOUT) \
	  openroad -threads 1 -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(2)/logs/handoff_sdc_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^reference\|^wrote\|FAIL\|Error" $(foreach mode,$(HANDOFF_MODES),$(2)/logs/handoff_sdc_$(mode).log); exit $$status
	@if grep -n -E '(^|[[:space:]{"])/|(^|[[:space:];])source[[:space:]]' $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1).partial/$(1).$(mode).sdc); then \
	  echo "$(1): a hand-off SDC names a path or sources a script"; exit 1; fi
endef

# $(call handoff_sdc_check,LEVEL,FOLDER[,SETTINGS])
handoff_sdc_check = $(call handoff_design,$(1),$(2)) HANDOFF_MODES='$(HANDOFF_MODES)' \
  HANDOFF_CHECK_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_CHECK_OUT=$(HANDOFF_CHECKS)/$(1) HANDOFF_JOBS=$(HANDOFF_JOBS) \
  $(3) scripts/handoff_sdc_check.sh

handoff_sdc_entries = $(foreach mode,$(HANDOFF_MODES),'$(1).$(mode).sdc|$(call handoff_constraints_$(1),$(mode)) on $(1).v and $(1).spef|make handoff, \
  scripts/handoff_sdc.tcl, log $(2)/logs/handoff_sdc_$(mode).log; checked by scripts/handoff_sdc_check.sh, log $(HANDOFF_CHECKS)/$(1)/check.log')

.PHONY: check-handoff-sdc
check-handoff-sdc:
	@status=0; \
	$(call handoff_sdc_check,$(SLICE),$(HANDOFF)/$(SLICE)) || status=1; \
	$(call handoff_sdc_check,$(TOP),$(HANDOFF)/$(TOP)) || status=1; \
	exit $$status

# $(call handoff_level,LEVEL,LEVEL_BUILD[,EXTRA_FILES,EXTRA_ENTRIES])
define handoff_level
	rm -rf $(HANDOFF)/$(1).partial
	mkdir -p $(HANDOFF)/$(1).partial
	cp $(2)/$(handoff_stage_$(1)).gds $(HANDOFF)/$(1).partial/$(1).gds
	cp $(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(2)/views/$(1)_$(mode)_$(corner).lib)) \
	  $(HANDOFF)/$(1).partial/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_view_$(1),$(corner)) $(HANDOFF)/$(1).partial/$(1)_$(corner).lib &&) true
	cp $(2)/$(handoff_stage_$(1)).v $(HANDOFF)/$(1).partial/$(1).v
	cp $(2)/$(handoff_stage_$(1)).spef $(HANDOFF)/$(1).partial/$(1).spef
	$(if $(3),cp $(3) $(HANDOFF)/$(1).partial/)
	$(call handoff_sdc,$(1),$(2))
	$(call handoff_sdc_check,$(1),$(HANDOFF)/$(1).partial)
	python3 flow/lib/handoff_manifest.py --layouts '$(HANDOFF_LAYOUTS)' $(HANDOFF)/$(1).partial \
	  '$(1).gds|$(2)/$(handoff_stage_$(1)).gds|make $(handoff_target_$(1))-gds, log $(2)/$(handoff_stage_$(1)).gds.log' \
	  '$(1).lef|$(2)/$(1).lef|make $(handoff_lef_target_$(1))' \
	  $(foreach corner,$(HANDOFF_CORNERS),'$(1)_$(corner).lib|$(call handoff_view_$(1),$(corner))|$(call handoff_view_run_$(1),$(corner))' \
	    $(foreach mode,$(HANDOFF_MODES),'$(1)_$(mode)_$(corner).lib|$(2)/views/$(1)_$(mode)_$(corner).lib|$(call handoff_mode_view_run_$(1),$(mode),$(corner))')) \
	  '$(1).v|$(2)/$(handoff_stage_$(1)).v|make $(handoff_layout_target_$(1)), log $(2)/logs/$(handoff_stage_$(1)).log' \
	  '$(1).spef|$(2)/$(handoff_stage_$(1)).spef|make $(handoff_layout_target_$(1)), log $(2)/logs/$(handoff_stage_$(1)).log' \
	  $(call handoff_sdc_entries,$(1),$(2)) $(4)
	rm -rf $(HANDOFF)/$(1)
	mv $(HANDOFF)/$(1).partial $(HANDOFF)/$(1)
endef

# The skew schedule is written again from the clock checks of the layouts handed
# off. Each level's spare cells are listed from the spare check of its layout,
# the rewired ones with the net that each drives. Release 2.1 also lists the
# layers that differ from revision B's GDS at each level. Revision C is laid out
# again and has no mask list.
HANDOFF_SCHEDULE = $(HANDOFF)/skew_schedule.rst
HANDOFF_SCHEDULE_ENTRY = 'skew_schedule.rst|$(HANDOFF_SCHEDULE_SOURCE)|make handoff, from make check-clock-rsw_slice and \
  check-clock-downhaul_rsw, logs $(HANDOFF_LAYOUT_CHECKS)/rsw_slice/clock_tree.log and $(HANDOFF_LAYOUT_CHECKS)/downhaul_rsw/clock_tree.log'
handoff_spares = $(HANDOFF_LAYOUT_CHECKS)/$(1)/spare_groups.tsv
handoff_masks = $(HANDOFF_LAYOUT_CHECKS)/mask_list/$(1)_masks.rst
handoff_extra = $(HANDOFF)/$(1)_spares.tsv $(if $(HANDOFF_MASK_LISTS),$(HANDOFF)/$(1)_masks.rst)
handoff_mask_entry = '$(1)_masks.rst|$(call handoff_masks,$(1))|make handoff, from make mask-list-$(1), log $(basename $(call handoff_masks,$(1))).log'
handoff_extra_entries = '$(1)_spares.tsv|$(call handoff_spares,$(1))|make handoff, from make check-spares-$(1), log $(HANDOFF_LAYOUT_CHECKS)/$(1)/spare_distance.log' \
  $(if $(HANDOFF_MASK_LISTS),$(call handoff_mask_entry,$(1)))
.PHONY: handoff
handoff: $(HANDOFF_SLICE_TARGET)-views $(HANDOFF_TOP_TARGET)-views
	$(SIGNOFF_MAKE) check-spares-rsw_slice check-spares-downhaul_rsw $(HANDOFF_MASK_LISTS) $(HANDOFF_CHECK_SETTINGS)
	mkdir -p $(HANDOFF)
	cp $(call handoff_spares,$(SLICE)) $(HANDOFF)/$(SLICE)_spares.tsv
	$(if $(HANDOFF_MASK_LISTS),cp $(call handoff_masks,$(SLICE)) $(HANDOFF)/$(SLICE)_masks.rst)
	$(call handoff_level,$(SLICE),$(HANDOFF_SLICE_BUILD),$(call handoff_extra,$(SLICE)),$(call handoff_extra_entries,$(SLICE)))
	rm $(call handoff_extra,$(SLICE))
	$(if $(HANDOFF_SCHEDULE_STEPS),$(SIGNOFF_MAKE) $(HANDOFF_SCHEDULE_STEPS) $(HANDOFF_CHECK_SETTINGS))
	$(SIGNOFF_MAKE) check-clock-rsw_slice check-clock-downhaul_rsw $(HANDOFF_CHECK_SETTINGS)
	python3 scripts/skew_schedule.py $(HANDOFF_SCHEDULE_OPTIONS) $(HANDOFF_SCHEDULE_PLAN) scripts/clock_targets.csv $(HANDOFF_SCHEDULE) \
	  $(HANDOFF_LAYOUT_CHECKS)/rsw_slice $(HANDOFF_LAYOUT_CHECKS)/downhaul_rsw
	cp $(call handoff_spares,$(TOP)) $(HANDOFF)/$(TOP)_spares.tsv
	$(if $(HANDOFF_MASK_LISTS),cp $(call handoff_masks,$(TOP)) $(HANDOFF)/$(TOP)_masks.rst)
	$(call handoff_level,$(TOP),$(HANDOFF_TOP_BUILD),$(HANDOFF_SCHEDULE) $(call handoff_extra,$(TOP)),$(HANDOFF_SCHEDULE_ENTRY) $(call handoff_extra_entries,$(TOP)))
	rm $(HANDOFF_SCHEDULE) $(call handoff_extra,$(TOP))

# SIGN-OFF
# make signoff judges the current release, 3.1: revision C's slice, then revision
# C1's top, which reads the slice's views, and then the project's own checks on
# their layouts. Their frozen starts, release 2.1's routed slice and top, are built
# as well, and with them every earlier release that release 2.1 starts from. make
# signoff-releases judges releases 1.0 to 3.0: the slice, release 1.0's top, ECO 1
# on it and ECO 2 on ECO 1, revision B's and revision B1's slice and top, revision
# C's top on the slice that make signoff judges, and the own checks on release
# 1.2's, 2.0's, 2.1's and 3.0's layouts. The Makefile stops at once
# when the own checks' make include is missing. Every step runs, and a target fails
# if one of its steps failed. The runs judge their figures against runs/signoff.csv
# and write nothing there. make record-LEVEL signs off one level and writes its
# figures as the new record.
SIGNOFF_LEVELS = rsw_slice_revc downhaul_rsw_revc1
SIGNOFF_CHECKS = own-checks-revc1
RELEASE_LEVELS = $(SLICE) $(TOP) $(ECO1) $(ECO2) rsw_slice_revb downhaul_rsw_revb rsw_slice_revb1 downhaul_rsw_revb1 \
  downhaul_rsw_revc
RELEASE_CHECKS = own-checks own-checks-revb own-checks-revb1 own-checks-revc
SIGNOFF_THREADS = 8
SIGNOFF_RECORD =
SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call signoff_steps,STEPS,WHAT)
signoff_steps = failed=""; for step in $(1); do \
  $(SIGNOFF_MAKE) $$step || failed="$$failed $$step"; done; \
  if [ -n "$$failed" ]; then echo "$(2) failed:$$failed"; exit 1; fi; echo "$(2) passed at every level"

.PHONY: signoff signoff-releases signoff-rsw_slice signoff-downhaul_rsw
record-%:
	@$(SIGNOFF_MAKE) signoff-$* SIGNOFF_RECORD=--record

signoff-rsw_slice: rsw_slice-views
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/rsw_slice.toml

signoff-downhaul_rsw: downhaul_rsw-gds
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/downhaul_rsw.toml

signoff:
	@$(call signoff_steps,$(addprefix signoff-,$(SIGNOFF_LEVELS)) $(SIGNOFF_CHECKS),signoff)

signoff-releases:
	@$(call signoff_steps,$(addprefix signoff-,$(RELEASE_LEVELS)) $(RELEASE_CHECKS),signoff of releases 1.0 to 3.0)
