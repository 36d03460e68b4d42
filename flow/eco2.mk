# DOWNHAUL_RSW_ECO2
# Release 1.2 closes capture-mode timing on the routed top of release 1.1. It
# changes no RTL: the netlist gains delay cells alone, so equivalence is proved
# against release 1.1's patched RTL as synthesized.
ECO2 = downhaul_rsw_eco2
ECO2_BUILD = $(BUILD)/$(ECO2)

# SLICE VIEWS OF EVERY MODE
# Releases 1.0 and 1.1 read the slice's functional and shift views, merged. The top
# of release 1.2 also times capture mode through the slice, so it reads a merge of
# all three modes, kept under a name of its own.
ECO2_SLICE_MODES = func shift capture
ECO2_SLICE_LIBS = $(foreach corner,$(VIEW_CORNERS),$(SLICE_BUILD)/$(SLICE)_all_modes_$(corner).lib)

$(SLICE_BUILD)/capture_views.stamp: $(SLICE_BUILD)/7_finish.odb $(SLICE_FLOW) flow/rsw_slice/views.tcl \
  constraints/$(SLICE).capture.sdc FORCE
	$(content_stamp)
$(SLICE_BUILD)/views/$(SLICE)_capture_slow.lib: $(SLICE_BUILD)/capture_views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(call layout,flow/rsw_slice/views.tcl,$(SLICE_BUILD)/logs/views_capture_$(corner).log,$(SLICE_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=capture) &&) true

$(SLICE_BUILD)/$(SLICE)_all_modes_slow.lib: $(SLICE_BUILD)/$(SLICE)_slow.lib $(SLICE_BUILD)/views/$(SLICE)_capture_slow.lib flow/lib/merge_views.py
	$(foreach corner,$(VIEW_CORNERS),python3 flow/lib/merge_views.py \
	  $(foreach mode,$(ECO2_SLICE_MODES),$(SLICE_BUILD)/views/$(SLICE)_$(mode)_$(corner).lib) $(SLICE_BUILD)/$(SLICE)_all_modes_$(corner).lib \
	  > $(SLICE_BUILD)/logs/views_merge_all_modes_$(corner).log &&) true

.PHONY: rsw_slice-all-mode-views
rsw_slice-all-mode-views: $(SLICE_BUILD)/$(SLICE)_all_modes_slow.lib

# ECO STAGE
# Delay cells go onto the slices' scan_en feeds of release 1.1's routed top
# (flow/downhaul_rsw/eco2.tcl), which is then routed incrementally and extracted.
ECO2_START = $(ECO1_BUILD)/8_eco
ECO2_LAYOUT = BLOCK_BUILD=$(ECO2_BUILD) ECO_START=$(ECO2_START)

$(ECO2_BUILD)/9_eco.stamp: $(ECO2_START).odb $(ECO2_START).spef $(SLICE_BUILD)/$(SLICE)_all_modes_slow.lib $(TOP_FLOW) \
  flow/downhaul_rsw/eco2.tcl $(TOP_SDC) constraints/$(TOP).shift.sdc constraints/$(TOP).capture.sdc FORCE
	$(content_stamp)
$(ECO2_BUILD)/9_eco.odb: $(ECO2_BUILD)/9_eco.stamp
	$(call layout,flow/downhaul_rsw/eco2.tcl,$(ECO2_BUILD)/logs/9_eco.log,$(ECO2_LAYOUT))

$(ECO2_BUILD)/9_eco.gds: $(ECO2_BUILD)/9_eco.odb $(SLICE_BUILD)/7_finish.gds flow/lib/gds_merge.py flow/downhaul_rsw/gds_unify.py
	$(call gds_merge,$(ECO2_BUILD)/9_eco.def,$@,$(TOP_LEF),$(TOP_GDS),$(TOP))
	klayout -b -r flow/downhaul_rsw/gds_unify.py -rd source_file=$@ -rd gds_file=$@ \
	  -rd block_file=$(SLICE_BUILD)/7_finish.gds -rd block=$(SLICE) > $@.unify.log 2>&1 \
	  || { tail -5 $@.unify.log; exit 1; }

.PHONY: downhaul_rsw_eco2-eco downhaul_rsw_eco2-gds downhaul_rsw_eco2-final-picture downhaul_rsw_eco2-unit-picture \
  signoff-downhaul_rsw_eco2
downhaul_rsw_eco2-eco: $(ECO2_BUILD)/9_eco.odb
downhaul_rsw_eco2-gds: $(ECO2_BUILD)/9_eco.gds

downhaul_rsw_eco2-final-picture: $(ECO2_BUILD)/9_eco.odb
	$(call picture,$(ECO2_BUILD)/9_eco.def,$(ECO2_BUILD)/9_eco.png,$(TOP_LEF))

# Cells coloured by unit, those of both ECOs among them
downhaul_rsw_eco2-unit-picture: $(ECO2_BUILD)/9_eco.odb
	python3 scripts/unit_image.py --eco "release 1.1 ECO" $(TOP_BUILD)/7_finish.def \
	  --eco "release 1.2 ECO" $(ECO1_BUILD)/8_eco.def \
	  $(ECO2_BUILD)/9_eco.def runs/downhaul_rsw_eco2_units.png $(TOP_LEF)

# VIEWS
# As release 1.1's, from the ECO's database and extraction, in all three modes and
# with the slices read through their merge of every mode.
ECO2_VIEW_MODES = func shift capture
ECO2_VIEW_LAYOUT = $(ECO2_LAYOUT) VIEW_STAGE=9_eco VIEW_SLICE_LIBRARY=$(SLICE)_all_modes
$(ECO2_BUILD)/views.stamp: $(ECO2_BUILD)/9_eco.odb $(SLICE_BUILD)/$(SLICE)_all_modes_slow.lib \
  $(wildcard $(SLICE_BUILD)/$(SLICE)_all_modes_typ.lib $(SLICE_BUILD)/$(SLICE)_all_modes_fast.lib) $(TOP_FLOW) \
  flow/downhaul_rsw/views.tcl flow/lib/merge_views.py $(foreach mode,$(ECO2_VIEW_MODES),constraints/$(TOP).$(mode).sdc) FORCE
	$(content_stamp)
$(ECO2_BUILD)/$(TOP)_slow.lib: $(ECO2_BUILD)/views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(ECO2_VIEW_MODES),$(call layout,flow/downhaul_rsw/views.tcl,$(ECO2_BUILD)/logs/views_$(mode)_$(corner).log,$(ECO2_VIEW_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=$(mode)) &&) \
	  python3 flow/lib/merge_views.py $(foreach mode,$(ECO2_VIEW_MODES),$(ECO2_BUILD)/views/$(TOP)_$(mode)_$(corner).lib) $(ECO2_BUILD)/$(TOP)_$(corner).lib \
	  > $(ECO2_BUILD)/logs/views_merge_$(corner).log &&) true

.PHONY: downhaul_rsw_eco2-views
downhaul_rsw_eco2-views: $(ECO2_BUILD)/$(TOP)_slow.lib $(ECO2_BUILD)/9_eco.gds

# SIGN-OFF
# The netlist is compared with release 1.1's patched RTL as synthesized.
signoff-downhaul_rsw_eco2: downhaul_rsw_eco2-gds downhaul_rsw_eco1-synth rsw_slice-all-mode-views
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/$(ECO2).toml
