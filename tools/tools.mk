# SYNTHESIS
# $(call synthesize,TOP,RTL,SDC,OUT_DIR,LIBERTY,LEF[,BLACKBOXES]): the netlist is OUT_DIR/TOP.v
SYNTH_TOOL = gatesyn
SYNTH_THREADS = 4
SYNTH_DONT_USE = sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
synthesize = mkdir -p $(4) && \
  SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_OUT_DIR='$(4)' SYNTH_LIBERTY='$(5)' SYNTH_LEF='$(6)' SYNTH_BLACKBOX='$(7)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(SYNTH_THREADS) \
  $(SYNTH_TOOL) --run-record $(4)/synth.run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }

# LAYOUT
# $(call layout,SCRIPT,LOG,ENVIRONMENT): runs one stage script of the flow library
LAYOUT_TOOL = laypnr
LAYOUT_THREADS = 8
layout = mkdir -p $(dir $(2)) && \
  $(3) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
  || { grep -h "FLOW FAIL\|ERROR\|Error" $(2) | tail -5; exit 1; }

# PICTURES
# $(call picture,DEF,PNG,LEFS): drawn by OpenROAD, reduced to 16 colours
picture = LAYOUT_DEF='$(1)' LAYOUT_IMAGE='$(2)' LAYOUT_LEFS='$(3)' QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit scripts/layout_image.tcl > $(2).log 2>&1 && \
  convert $(2) -colors 16 PNG8:$(2)

# EQUIVALENCE
# $(call equivalence,TOP,RTL,NETLIST,WORK,LIBERTY,CLOCKS,HELD,REMOVED_PORTS)
EQUIV_TOOL = eqcheck
EQUIV_THREADS = 4
equivalence = tools/equivalence.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(8)'

# SIMULATION
# $(call simulate,FILELIST,TOP,PLUSARGS)
SIM_TOOL = poppy
SIM_THREADS = 4
simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) -f $(1) --top $(2) $(3)
