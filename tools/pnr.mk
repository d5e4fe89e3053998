# PLACE AND ROUTE STAGES
FLOW_OUT ?= $(or $(BUILD),build)/flow
PNR_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/pampanga_rsc.v)
PNR_SDC ?= $(or $(SDC_FUNC),constraints/pampanga_rsc.func.sdc)
PNR_THREADS ?= 4

PNR_SCRIPTS := $(abspath flow)
PNR_SDC_SHIFT ?= $(or $(SDC_SHIFT),constraints/pampanga_rsc.shift.sdc)
PNR_TOOL = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit
PNR_ENV = FLOW_OUT=$(abspath $(FLOW_OUT)) NETLIST=$(abspath $(PNR_NETLIST))
PNR_RUN = $(PNR_ENV) SDC=$(abspath $(PNR_SDC)) $(PNR_TOOL)
PNR_RUN_SHIFT = $(PNR_ENV) SDC=$(abspath $(PNR_SDC_SHIFT)) $(PNR_TOOL)
PNR_COMMON := flow/settings.tcl flow/scan.tcl $(PNR_SDC) $(FLOW_OUT)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
  $(FLOW_OUT)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_TYPICAL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: floorplan pdn place cts route eco final gds views pnr_picture floorplan_check

floorplan: $(FLOW_OUT)/2_1_floorplan.odb
pdn: $(FLOW_OUT)/2_2_pdn.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb
route: $(FLOW_OUT)/5_route.odb
eco: $(FLOW_OUT)/5_3_eco_shift.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds

# The macro's 40 ps address pin limit stops slew repair; the SDC keeps the limit instead.
$(FLOW_OUT)/sky130_sram_2kbyte_1rw1r_32x512_8.lib: $(SRAM_TYPICAL_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The macro's LEF has no antenna values; each input pin gets a gate area so that repair sees it.
$(FLOW_OUT)/sky130_sram_2kbyte_1rw1r_32x512_8.lef: $(SRAM_KIT_LEF)
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(FLOW_OUT)/2_1_floorplan.odb: flow/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST)
	$(PNR_RUN) -log $(FLOW_OUT)/2_1_floorplan.log $(PNR_SCRIPTS)/floorplan.tcl

$(FLOW_OUT)/2_2_pdn.odb: flow/pdn.tcl $(PNR_COMMON) $(FLOW_OUT)/2_1_floorplan.odb
	$(PNR_RUN) -log $(FLOW_OUT)/2_2_pdn.log $(PNR_SCRIPTS)/pdn.tcl

$(FLOW_OUT)/3_place.odb: flow/place.tcl $(PNR_COMMON) $(FLOW_OUT)/2_2_pdn.odb
	$(PNR_RUN) -log $(FLOW_OUT)/3_place.log $(PNR_SCRIPTS)/place.tcl

$(FLOW_OUT)/4_cts.odb: flow/cts.tcl flow/trunk.tcl flow/leaves.tcl $(PNR_COMMON) $(FLOW_OUT)/3_place.odb
	$(PNR_RUN) -log $(FLOW_OUT)/4_cts.log $(PNR_SCRIPTS)/cts.tcl

$(FLOW_OUT)/5_route.odb: flow/route.tcl $(PNR_COMMON) $(FLOW_OUT)/4_cts.odb
	$(PNR_RUN) -log $(FLOW_OUT)/5_route.log $(PNR_SCRIPTS)/route.tcl

# The ECO rounds repair on extracted wires, first in the functional mode and then in shift, whose
# port budgets differ.
$(FLOW_OUT)/5_2_eco.odb: flow/eco.tcl $(PNR_COMMON) $(FLOW_OUT)/5_route.odb
	ECO_INPUT=5_route ECO_STAGE=5_2_eco $(PNR_RUN) -log $(FLOW_OUT)/5_2_eco.log $(PNR_SCRIPTS)/eco.tcl

$(FLOW_OUT)/5_3_eco_shift.odb: flow/eco.tcl $(PNR_COMMON) $(PNR_SDC_SHIFT) $(FLOW_OUT)/5_2_eco.odb
	ECO_INPUT=5_2_eco ECO_STAGE=5_3_eco_shift $(PNR_RUN_SHIFT) -log $(FLOW_OUT)/5_3_eco_shift.log $(PNR_SCRIPTS)/eco.tcl

$(FLOW_OUT)/6_final.odb: flow/finish.tcl $(PNR_COMMON) $(FLOW_OUT)/5_3_eco_shift.odb
	$(PNR_RUN) -log $(FLOW_OUT)/6_final.log $(PNR_SCRIPTS)/finish.tcl

# GDS
# The router's DEF and the kit's cell and macro layouts are merged by KLayout.
KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb flow/gds.py
	KIT_REF=$(KIT_REF) FLOW_OUT=$(abspath $(FLOW_OUT)) python3 flow/gds.py

# HAND-OFF VIEWS
# One session per corner and mode, since a session with several corners mixes their delays in the
# model.
PNR_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
PNR_VIEWS := $(FLOW_OUT)/$(TOP).lef $(foreach corner,$(PNR_CORNERS),$(FLOW_OUT)/$(TOP)_$(corner).lib \
  $(FLOW_OUT)/$(TOP)_shift_$(corner).lib)
PNR_ARRIVALS := $(foreach mode,func shift,$(foreach corner,$(PNR_CORNERS),$(FLOW_OUT)/arrivals/$(mode)_$(corner).txt))
views: $(PNR_VIEWS) $(PNR_ARRIVALS)

$(FLOW_OUT)/$(TOP).lef: $(FLOW_OUT)/6_final.odb flow/views.tcl
	VIEW_CORNER=lef $(PNR_RUN) -log $(FLOW_OUT)/views_lef.log $(PNR_SCRIPTS)/views.tcl

# The models' SDC leaves out the driving cells, so that their arcs hold the block alone.
VIEW_SDC := $(foreach name,func shift common,$(FLOW_OUT)/views_sdc/$(TOP).$(name).sdc)
$(FLOW_OUT)/views_sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(FLOW_OUT)/$(TOP)_shift_%.lib: $(FLOW_OUT)/6_final.odb flow/views.tcl $(VIEW_SDC)
	VIEW_CORNER=$* VIEW_MODE=shift $(PNR_RUN) -log $(FLOW_OUT)/views_shift_$*.log $(PNR_SCRIPTS)/views.tcl

$(FLOW_OUT)/$(TOP)_%.lib: $(FLOW_OUT)/6_final.odb flow/views.tcl $(VIEW_SDC)
	VIEW_CORNER=$* VIEW_MODE=func $(PNR_RUN) -log $(FLOW_OUT)/views_$*.log $(PNR_SCRIPTS)/views.tcl

# Mean clock arrivals of the final database, from which the hand-off SDC takes its port delays
$(FLOW_OUT)/arrivals/%.txt: $(FLOW_OUT)/6_final.odb flow/arrivals.tcl constraints/$(TOP).func.sdc \
  constraints/$(TOP).shift.sdc constraints/$(TOP).common.sdc
	@mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2-); \
	VIEW_CORNER=$$corner ARRIVALS=$(abspath $@) FLOW_OUT=$(abspath $(FLOW_OUT)) \
	  SDC=$(abspath constraints/$(TOP).$$mode.sdc) $(PNR_TOOL) -log $(FLOW_OUT)/arrivals/$*.log $(PNR_SCRIPTS)/arrivals.tcl
	@test -s $@

# PICTURE
# The router's database is not readable by OpenROAD, so the picture is drawn from the DEF.
pnr_picture: $(FLOW_OUT)/3_place.png $(FLOW_OUT)/6_final.png

$(FLOW_OUT)/3_place.png: $(FLOW_OUT)/3_place.odb flow/picture.tcl
	FLOW_OUT=$(abspath $(FLOW_OUT)) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PNR_SCRIPTS)/picture.tcl

$(FLOW_OUT)/6_final.png: $(FLOW_OUT)/6_final.odb flow/route_picture.tcl
	FLOW_OUT=$(abspath $(FLOW_OUT)) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PNR_SCRIPTS)/route_picture.tcl

# FLOORPLAN CHECK
floorplan_check: $(FLOW_OUT)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/3_place.def --flow flow
