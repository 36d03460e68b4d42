# DOWNHAUL_RSW_ECO1
# Release 1.1 is a functional change to the routed top of release 1.0. The frozen
# RTL and testbench stay as they are, and the change is a patch applied to a copy.
ECO1 = downhaul_rsw_eco1
ECO1_BUILD = $(BUILD)/$(ECO1)
ECO1_PATCH = eco/$(ECO1).patch
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_BENCH = $(sort $(wildcard tb/*.sv))

$(ECO1_BUILD)/src.stamp: $(ECO1_PATCH) $(TOP_RTL) $(ECO1_BENCH) FORCE
	$(content_stamp)
$(ECO1_SRC)/patched: $(ECO1_BUILD)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --batch --no-backup-if-mismatch < $(ECO1_PATCH)
	sha256sum $(ECO1_PATCH) > $@

.PHONY: downhaul_rsw_eco1-src
downhaul_rsw_eco1-src: $(ECO1_SRC)/patched

# SYNTHESIS
# The patched RTL is synthesized as the top is, as the reference of the ECO's
# equivalence check. The ECO's own gates come from the read logic in eco/.
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))
ECO1_READ = rsw_eco1_read
ECO1_READ_RTL = eco/$(ECO1_READ).sv
ECO1_READ_SDC = eco/$(ECO1_READ).sdc

$(ECO1_RTL): $(ECO1_SRC)/patched ;

$(ECO1_BUILD)/synth.stamp: $(ECO1_RTL) $(TOP_SDC) $(wildcard $(SLICE_BUILD)/$(SLICE)_slow.lib) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(ECO1_BUILD)/synth/$(TOP).v: $(ECO1_BUILD)/synth.stamp
	$(call synthesize,$(TOP),$(ECO1_RTL),$(TOP_SDC),$(ECO1_BUILD)/synth,$(TOP_LIBERTY),$(TOP_LEF),$(SLICE))

$(ECO1_BUILD)/read.stamp: $(ECO1_READ_RTL) $(ECO1_READ_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(ECO1_BUILD)/read/$(ECO1_READ).v: $(ECO1_BUILD)/read.stamp
	$(call synthesize,$(ECO1_READ),$(ECO1_READ_RTL),$(ECO1_READ_SDC),$(ECO1_BUILD)/read,$(KIT_SLOW_LIB),$(KIT_LEF))

.PHONY: downhaul_rsw_eco1-synth downhaul_rsw_eco1-read
downhaul_rsw_eco1-synth: $(ECO1_BUILD)/synth/$(TOP).v
downhaul_rsw_eco1-read: $(ECO1_BUILD)/read/$(ECO1_READ).v

# ECO STAGE
# The read logic goes into the routed top of release 1.0 (flow/downhaul_rsw/eco1.tcl),
# which is then routed incrementally and extracted.
ECO1_START = $(TOP_BUILD)/7_finish
ECO1_LAYOUT = BLOCK_BUILD=$(ECO1_BUILD) ECO_START=$(ECO1_START) ECO_READ=$(ECO1_BUILD)/read/$(ECO1_READ).v

$(ECO1_BUILD)/8_eco.stamp: $(ECO1_START).odb $(ECO1_START).spef $(ECO1_BUILD)/read/$(ECO1_READ).v $(TOP_FLOW) \
  flow/downhaul_rsw/eco1.tcl $(TOP_SDC) constraints/$(TOP).shift.sdc FORCE
	$(content_stamp)
$(ECO1_BUILD)/8_eco.odb: $(ECO1_BUILD)/8_eco.stamp
	$(call layout,flow/downhaul_rsw/eco1.tcl,$(ECO1_BUILD)/logs/8_eco.log,$(ECO1_LAYOUT))

.PHONY: downhaul_rsw_eco1-eco
downhaul_rsw_eco1-eco: $(ECO1_BUILD)/8_eco.odb

$(ECO1_BUILD)/8_eco.gds: $(ECO1_BUILD)/8_eco.odb $(SLICE_BUILD)/7_finish.gds flow/lib/gds_merge.py flow/downhaul_rsw/gds_unify.py
	$(call gds_merge,$(ECO1_BUILD)/8_eco.def,$@,$(TOP_LEF),$(TOP_GDS),$(TOP))
	klayout -b -r flow/downhaul_rsw/gds_unify.py -rd source_file=$@ -rd gds_file=$@ \
	  -rd block_file=$(SLICE_BUILD)/7_finish.gds -rd block=$(SLICE) > $@.unify.log 2>&1 \
	  || { tail -5 $@.unify.log; exit 1; }

# VIEWS
# As the top's, from the ECO's database and extraction.
ECO1_VIEW_LAYOUT = $(ECO1_LAYOUT) VIEW_STAGE=8_eco
$(ECO1_BUILD)/views.stamp: $(ECO1_BUILD)/8_eco.odb $(SLICE_BUILD)/$(SLICE)_slow.lib \
  $(wildcard $(SLICE_BUILD)/$(SLICE)_typ.lib $(SLICE_BUILD)/$(SLICE)_fast.lib) $(TOP_FLOW) flow/downhaul_rsw/views.tcl \
  flow/lib/merge_views.py $(foreach mode,$(VIEW_MODES),constraints/$(TOP).$(mode).sdc) FORCE
	$(content_stamp)
$(ECO1_BUILD)/$(TOP)_slow.lib: $(ECO1_BUILD)/views.stamp
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call layout,flow/downhaul_rsw/views.tcl,$(ECO1_BUILD)/logs/views_$(mode)_$(corner).log,$(ECO1_VIEW_LAYOUT) VIEW_CORNER=$(corner) VIEW_MODE=$(mode)) &&) \
	  python3 flow/lib/merge_views.py $(foreach mode,$(VIEW_MODES),$(ECO1_BUILD)/views/$(TOP)_$(mode)_$(corner).lib) $(ECO1_BUILD)/$(TOP)_$(corner).lib \
	  > $(ECO1_BUILD)/logs/views_merge_$(corner).log &&) true

.PHONY: downhaul_rsw_eco1-gds downhaul_rsw_eco1-views downhaul_rsw_eco1-final-picture downhaul_rsw_eco1-unit-picture \
  signoff-downhaul_rsw_eco1
downhaul_rsw_eco1-gds: $(ECO1_BUILD)/8_eco.gds
downhaul_rsw_eco1-views: $(ECO1_BUILD)/$(TOP)_slow.lib $(ECO1_BUILD)/8_eco.gds

downhaul_rsw_eco1-final-picture: $(ECO1_BUILD)/8_eco.odb
	$(call picture,$(ECO1_BUILD)/8_eco.def,$(ECO1_BUILD)/8_eco.png,$(TOP_LEF))

# SIGN-OFF
signoff-downhaul_rsw_eco1: downhaul_rsw_eco1-gds downhaul_rsw_eco1-synth
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/$(ECO1).toml

# Cells coloured by unit, the ECO's among them
downhaul_rsw_eco1-unit-picture: $(ECO1_BUILD)/8_eco.odb
	python3 scripts/unit_image.py --eco "release 1.1 ECO" $(TOP_BUILD)/7_finish.def \
	  $(ECO1_BUILD)/8_eco.def runs/downhaul_rsw_eco1_units.png $(TOP_LEF)
