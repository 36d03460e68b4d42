# KIT
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEF = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_SLOW_LIB = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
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

# RSW_SLICE
SLICE = rsw_slice
SLICE_BUILD = $(BUILD)/$(SLICE)
SLICE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist
SLICE_SDC = constraints/rsw_slice.func.sdc
SLICE_LIBERTY = $(KIT_SLOW_LIB) $(foreach macro,$(SLICE_MACROS),$(call macro_slow_lib,$(macro)))
SLICE_LEF = $(KIT_LEF) $(foreach macro,$(SLICE_MACROS),$(call macro_lef,$(macro)))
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

$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/7_finish.odb $(SLICE_FLOW) flow/rsw_slice/views.tcl $(SLICE_SDC) FORCE
	$(content_stamp)
$(SLICE_BUILD)/$(SLICE)_slow.lib: $(SLICE_BUILD)/views.stamp
	$(foreach corner,slow typ fast,$(call layout,flow/rsw_slice/views.tcl,$(SLICE_BUILD)/logs/views_$(corner).log,$(SLICE_LAYOUT) VIEW_CORNER=$(corner)) &&) true

$(SLICE_BUILD)/equiv.stamp: $(SLICE_BUILD)/4_place.odb $(SLICE_RTL) tools/equivalence.sh FORCE
	$(content_stamp)
$(SLICE_BUILD)/equiv/proved: $(SLICE_BUILD)/equiv.stamp
	rm -f $@
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BUILD)/4_place.v,$(SLICE_BUILD)/equiv,$(SLICE_LIBERTY),clk_core scan_clk,scan_en=0,scan_out)
	touch $@

.PHONY: rsw_slice-synth rsw_slice-floorplan rsw_slice-pdn rsw_slice-place rsw_slice-clock \
  rsw_slice-route rsw_slice-finish rsw_slice-equiv rsw_slice-check-floorplan rsw_slice-early \
  rsw_slice-views rsw_slice-picture rsw_slice-ci
rsw_slice-synth: $(SLICE_BUILD)/synth/$(SLICE).v
rsw_slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
rsw_slice-pdn: $(SLICE_BUILD)/3_pdn.odb
rsw_slice-place: $(SLICE_BUILD)/4_place.odb
rsw_slice-clock: $(SLICE_BUILD)/5_clock.odb
rsw_slice-route: $(SLICE_BUILD)/6_route.odb
rsw_slice-finish: $(SLICE_BUILD)/7_finish.odb
rsw_slice-views: $(SLICE_BUILD)/$(SLICE)_slow.lib
rsw_slice-equiv: $(SLICE_BUILD)/equiv/proved

rsw_slice-check-floorplan: $(SLICE_BUILD)/4_place.odb
	BLOCK_BUILD=$(SLICE_BUILD) FLOORPLAN_DEF=$(SLICE_BUILD)/4_place.def FLOORPLAN_LEFS='$(SLICE_LEF)' \
	  SYNTH_NETLIST=$(SLICE_BUILD)/synth/$(SLICE).v \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

rsw_slice-early: $(SLICE_BUILD)/4_place.odb
	signoff run signoff/rsw_slice.toml --early $(SLICE_BUILD)/4_place.def

rsw_slice-picture: $(SLICE_BUILD)/4_place.odb
	$(call picture,$(SLICE_BUILD)/4_place.def,$(SLICE_BUILD)/4_place.png,$(SLICE_LEF))

rsw_slice-ci: rsw_slice-place rsw_slice-check-floorplan rsw_slice-equiv rsw_slice-early
