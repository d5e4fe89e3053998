# PLACE AND ROUTE STAGES
FLOW_OUT ?= $(or $(BUILD),build)/flow
PNR_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/pampanga_rsc.v)
PNR_SDC ?= $(or $(SDC_FUNC),constraints/pampanga_rsc.func.sdc)
PNR_THREADS ?= 4

PNR_SCRIPTS := $(abspath flow)
PNR_RUN = FLOW_OUT=$(abspath $(FLOW_OUT)) NETLIST=$(abspath $(PNR_NETLIST)) SDC=$(abspath $(PNR_SDC)) \
  laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit
PNR_COMMON := flow/settings.tcl flow/scan.tcl $(PNR_SDC) $(FLOW_OUT)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
SRAM_TYPICAL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: floorplan pdn place pnr_picture floorplan_check

floorplan: $(FLOW_OUT)/2_1_floorplan.odb
pdn: $(FLOW_OUT)/2_2_pdn.odb
place: $(FLOW_OUT)/3_place.odb

# The macro's 40 ps address pin limit stops slew repair; the SDC keeps the limit instead.
$(FLOW_OUT)/sky130_sram_2kbyte_1rw1r_32x512_8.lib: $(SRAM_TYPICAL_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_OUT)/2_1_floorplan.odb: flow/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST)
	$(PNR_RUN) -log $(FLOW_OUT)/2_1_floorplan.log $(PNR_SCRIPTS)/floorplan.tcl

$(FLOW_OUT)/2_2_pdn.odb: flow/pdn.tcl $(PNR_COMMON) $(FLOW_OUT)/2_1_floorplan.odb
	$(PNR_RUN) -log $(FLOW_OUT)/2_2_pdn.log $(PNR_SCRIPTS)/pdn.tcl

$(FLOW_OUT)/3_place.odb: flow/place.tcl $(PNR_COMMON) $(FLOW_OUT)/2_2_pdn.odb
	$(PNR_RUN) -log $(FLOW_OUT)/3_place.log $(PNR_SCRIPTS)/place.tcl

# PICTURE
# The router's database is not readable by OpenROAD, so the picture is drawn from the DEF.
pnr_picture: $(FLOW_OUT)/3_place.png

$(FLOW_OUT)/3_place.png: $(FLOW_OUT)/3_place.odb flow/picture.tcl
	FLOW_OUT=$(abspath $(FLOW_OUT)) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PNR_SCRIPTS)/picture.tcl

# FLOORPLAN CHECK
floorplan_check: $(FLOW_OUT)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/3_place.def --flow flow
