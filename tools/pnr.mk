# PLACE AND ROUTE STAGES
FLOW_OUT ?= $(or $(BUILD),build)/flow
PNR_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/pampanga_rsc.v)
PNR_SDC ?= $(or $(SDC_FUNC),constraints/pampanga_rsc.func.sdc)
PNR_THREADS ?= 4
# Folder of the mode SDCs that the views, arrivals and comparisons read
SDC_DIR ?= constraints

PNR_SCRIPTS := $(abspath flow)
# Floorplan script: the strip of releases 1.0 to 2.2, or another outline's own
PNR_FLOORPLAN ?= flow/floorplan.tcl
PNR_SDC_SHIFT ?= $(or $(SDC_SHIFT),constraints/pampanga_rsc.shift.sdc)
PNR_TOOL = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit
PNR_ENV = FLOW_OUT=$(abspath $(FLOW_OUT)) NETLIST=$(abspath $(PNR_NETLIST))
PNR_RUN = $(PNR_ENV) SDC=$(abspath $(PNR_SDC)) $(PNR_TOOL)
PNR_RUN_SHIFT = $(PNR_ENV) SDC=$(abspath $(PNR_SDC_SHIFT)) $(PNR_TOOL)
PNR_COMMON := flow/settings.tcl flow/scan.tcl $(PNR_SDC) $(FLOW_OUT)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
  $(FLOW_OUT)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_TYPICAL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: floorplan pdn place cts route eco final gds views pnr_picture floorplan_check model-check \
  model-check-bad sdc-check sdc-check-bad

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

$(FLOW_OUT)/2_1_floorplan.odb: $(PNR_FLOORPLAN) flow/address_drivers.tcl flow/crossing_fence.tcl $(PNR_COMMON) \
  $(PNR_NETLIST) $(PIN_TABLE)
	$(PNR_RUN) -log $(FLOW_OUT)/2_1_floorplan.log $(abspath $(PNR_FLOORPLAN))

$(FLOW_OUT)/2_2_pdn.odb: flow/pdn.tcl $(PNR_COMMON) $(FLOW_OUT)/2_1_floorplan.odb
	$(PNR_RUN) -log $(FLOW_OUT)/2_2_pdn.log $(PNR_SCRIPTS)/pdn.tcl

$(FLOW_OUT)/3_place.odb: flow/place.tcl flow/macro_gates.tcl $(PNR_COMMON) $(FLOW_OUT)/2_2_pdn.odb
	$(PNR_RUN) -log $(FLOW_OUT)/3_place.log $(PNR_SCRIPTS)/place.tcl

$(FLOW_OUT)/4_cts.odb: flow/cts.tcl flow/host_chain.tcl flow/trunk.tcl flow/leaves.tcl flow/macro_gates.tcl $(PNR_COMMON) $(FLOW_OUT)/3_place.odb $(SPARE_PLAN)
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
  $(FLOW_OUT)/$(TOP)_shift_$(corner).lib) $(foreach mode,func shift,$(FLOW_OUT)/$(TOP).$(mode).model.sdc)
PNR_ARRIVALS := $(foreach mode,func shift,$(foreach corner,$(PNR_CORNERS),$(FLOW_OUT)/arrivals/$(mode)_$(corner).txt))
views: $(PNR_VIEWS) $(PNR_ARRIVALS)

$(FLOW_OUT)/$(TOP).lef: $(FLOW_OUT)/6_final.odb flow/views.tcl
	VIEW_CORNER=lef $(PNR_RUN) -log $(FLOW_OUT)/views_lef.log $(PNR_SCRIPTS)/views.tcl

# The models' SDC leaves out the driving cells, so that their arcs hold the block alone. The
# drivers come back after the model is written, to read the sign-off's reference.
VIEW_SDC := $(foreach name,func shift common drivers,$(FLOW_OUT)/views_sdc/$(TOP).$(name).sdc)
$(FLOW_OUT)/views_sdc/%.sdc: $(SDC_DIR)/%.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(FLOW_OUT)/views_sdc/$(TOP).drivers.sdc: $(SDC_DIR)/$(TOP).common.sdc
	mkdir -p $(@D)
	grep '^set_driving_cell' $< > $@

# The session writes the model as the writer leaves it, with the sign-off's reference at each port
# beside it, in views/, and the script moves the arcs to that reference.
VIEW_MODEL = python3 scripts/timing_model.py --model $(FLOW_OUT)/views/$(1).lib \
  --reference $(FLOW_OUT)/views/$(1).reference --sdc $(FLOW_OUT)/views_sdc/$(TOP).common.sdc \
  --mode-sdc $(FLOW_OUT)/views_sdc/$(TOP).$(2).sdc --out $(3)

$(FLOW_OUT)/$(TOP)_shift_%.lib: $(FLOW_OUT)/6_final.odb flow/views.tcl $(VIEW_SDC) scripts/timing_model.py
	VIEW_CORNER=$* VIEW_MODE=shift $(PNR_RUN) -log $(FLOW_OUT)/views_shift_$*.log $(PNR_SCRIPTS)/views.tcl
	$(call VIEW_MODEL,$(TOP)_shift_$*,shift,$@)

$(FLOW_OUT)/$(TOP)_%.lib: $(FLOW_OUT)/6_final.odb flow/views.tcl $(VIEW_SDC) scripts/timing_model.py
	VIEW_CORNER=$* VIEW_MODE=func $(PNR_RUN) -log $(FLOW_OUT)/views_$*.log $(PNR_SCRIPTS)/views.tcl
	$(call VIEW_MODEL,$(TOP)_$*,func,$@)

# The models' own SDC, with the plain budgets and none of the block's inner cells
$(FLOW_OUT)/$(TOP).%.model.sdc: $(SDC_DIR)/$(TOP).%.sdc $(SDC_DIR)/$(TOP).common.sdc scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --sdc $< --corner "any corner, with the timing models" --out $@

# The sign-off's reference register of each clock, and the credit and uncertainty of each output,
# on the final database, from which the hand-off SDC takes its port delays
$(FLOW_OUT)/arrivals/%.txt: $(FLOW_OUT)/6_final.odb flow/arrivals.tcl $(SDC_DIR)/$(TOP).func.sdc \
  $(SDC_DIR)/$(TOP).shift.sdc $(SDC_DIR)/$(TOP).common.sdc
	@mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2-); \
	VIEW_CORNER=$$corner ARRIVALS=$(abspath $@) FLOW_OUT=$(abspath $(FLOW_OUT)) \
	  SDC=$(abspath $(SDC_DIR)/$(TOP).$$mode.sdc) $(PNR_TOOL) -log $(FLOW_OUT)/arrivals/$*.log $(PNR_SCRIPTS)/arrivals.tcl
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

# TIMING MODEL CHECK
# Each mode's models and model SDC at each corner against the flat block with the mode's own SDC,
# port group by port group. The MODEL_CHECK_ variables name another flow folder's database,
# extraction and views, such as an ECO's.
MODEL_CHECK_FLOW ?= $(FLOW_OUT)
MODEL_CHECK_DATABASE ?= $(MODEL_CHECK_FLOW)/6_final.odb
MODEL_CHECK_SPEF ?= $(MODEL_CHECK_FLOW)/6_final_CORNER.spef
MODEL_CHECK_MACRO_LIB ?= $(MODEL_CHECK_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
MODEL_CHECK_MODELS ?= $(MODEL_CHECK_FLOW)
MODEL_CHECK_MODEL_SDC ?= $(MODEL_CHECK_FLOW)
MODEL_CHECK_SDC ?= $(SDC_DIR)
MODEL_CHECK_MODES ?= func shift
MODEL_CHECK_CORNERS ?= $(PNR_CORNERS)
MODEL_CHECK_OUT ?= $(MODEL_CHECK_FLOW)/model_check
MODEL_CHECK_TOOL = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit
MODEL_CHECK_CELL_LIB = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib

# model_check: folder of the models, folder of the reports
model_check = mkdir -p $(2) && \
  for mode in $(MODEL_CHECK_MODES); do for corner in $(MODEL_CHECK_CORNERS); do \
    model=$(1)/$(TOP)_$$([ $$mode = func ] || echo $${mode}_)$$corner.lib; \
    spef=$$(echo $(MODEL_CHECK_SPEF) | sed "s/CORNER/$$corner/"); \
    for file in $(MODEL_CHECK_DATABASE) $(MODEL_CHECK_MACRO_LIB) $$spef $$model $(MODEL_CHECK_SDC)/$(TOP).$$mode.sdc \
      $(MODEL_CHECK_MODEL_SDC)/$(TOP).$$mode.model.sdc; do \
      test -s $$file || { echo "model check input $$file is missing FAIL"; exit 1; }; \
    done; \
    rm -f $(2)/flat_$${mode}_$$corner.txt $(2)/model_$${mode}_$$corner.txt; \
    SIDE=flat CELL_LIB=$(MODEL_CHECK_CELL_LIB) MACRO_LIBS=$(abspath $(MODEL_CHECK_MACRO_LIB)) \
      DATABASE=$(abspath $(MODEL_CHECK_DATABASE)) SPEF=$$(realpath $$spef) \
      SDC=$(abspath $(MODEL_CHECK_SDC))/$(TOP).$$mode.sdc REPORT=$(abspath $(2))/flat_$${mode}_$$corner.txt \
      $(MODEL_CHECK_TOOL) -log $(2)/flat_$${mode}_$$corner.log $(abspath scripts/model_check.tcl) > /dev/null 2>&1; \
    SIDE=model CELL_LIB=$(MODEL_CHECK_CELL_LIB) MODEL=$$(realpath $$model) MODEL_CELL=$(TOP) \
      SDC=$(abspath $(MODEL_CHECK_MODEL_SDC))/$(TOP).$$mode.model.sdc REPORT=$(abspath $(2))/model_$${mode}_$$corner.txt \
      $(MODEL_CHECK_TOOL) -log $(2)/model_$${mode}_$$corner.log $(abspath scripts/model_check.tcl) > /dev/null 2>&1; \
  done; done; \
  tclsh scripts/model_check.tcl $(2) "$(MODEL_CHECK_MODES)" "$(MODEL_CHECK_CORNERS)" > $(2)/table.txt; \
  status=$$?; cat $(2)/table.txt; exit $$status

model-check:
	@$(call model_check,$(MODEL_CHECK_MODELS),$(MODEL_CHECK_OUT))

# A copy of the functional model at ss whose in_credit delay is 0.1 ns short, which the check must
# refuse.
MODEL_CHECK_BAD := $(MODEL_CHECK_OUT)/bad
model-check-bad:
	@test -s $(MODEL_CHECK_MODELS)/$(TOP)_ss_100C_1v60.lib || { echo "no functional model at ss FAIL"; exit 1; }
	@mkdir -p $(MODEL_CHECK_BAD)/models
	python3 scripts/broken_copy.py fast-model --lib $(MODEL_CHECK_MODELS)/$(TOP)_ss_100C_1v60.lib --pin in_credit --earlier 0.1 \
	  --out $(MODEL_CHECK_BAD)/models/$(TOP)_ss_100C_1v60.lib
	@$(MAKE) --no-print-directory MODEL_CHECK_MODES=func MODEL_CHECK_CORNERS=ss_100C_1v60 \
	  MODEL_CHECK_MODELS=$(MODEL_CHECK_BAD)/models MODEL_CHECK_OUT=$(MODEL_CHECK_BAD) model-check \
	  > $(MODEL_CHECK_BAD)/check.txt 2>&1; status=$$?; cat $(MODEL_CHECK_BAD)/check.txt; \
	  if [ $$status -eq 0 ]; then echo "the optimistic model passed the check"; exit 1; fi; \
	  grep -Eq '^in_credit +func +ss_100C_1v60 +setup .* FAIL$$' $(MODEL_CHECK_BAD)/check.txt \
	    || { echo "the check failed without the in_credit setup line"; exit 1; }; \
	  echo "the optimistic model failed the check, as it must"

# HAND-OFF SDC CHECK
# Each mode's hand-off SDC at each corner, read as the chip's side reads it, against the flat block
# with the mode's own SDC, port group by port group, in the model check's table. The SDC_CHECK_
# variables name another flow folder's database, extraction and arrivals, such as an ECO's, and
# SDC_CHECK_HANDOFF may name a folder of hand-off SDCs as delivered.
SDC_CHECK_FLOW ?= $(FLOW_OUT)
SDC_CHECK_DATABASE ?= $(SDC_CHECK_FLOW)/6_final.odb
SDC_CHECK_SPEF ?= $(SDC_CHECK_FLOW)/6_final_CORNER.spef
SDC_CHECK_MACRO_LIB ?= $(SDC_CHECK_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
SDC_CHECK_ARRIVALS ?= $(SDC_CHECK_FLOW)/arrivals
SDC_CHECK_SDC ?= $(SDC_DIR)
SDC_CHECK_MODES ?= func shift
SDC_CHECK_CORNERS ?= $(PNR_CORNERS)
SDC_CHECK_OUT ?= $(SDC_CHECK_FLOW)/sdc_check
SDC_CHECK_HANDOFF ?= $(SDC_CHECK_OUT)/handoff
SDC_CHECK_FILES = $(SDC_CHECK_HANDOFF)/$(TOP).common.sdc $(foreach mode,$(SDC_CHECK_MODES),$(foreach \
  corner,$(SDC_CHECK_CORNERS),$(SDC_CHECK_HANDOFF)/$(TOP).$(mode).$(corner).sdc))

# The hand-off SDC of each mode and corner from that folder's arrivals, as make handoff writes it
$(SDC_CHECK_OUT)/handoff/$(TOP).common.sdc: $(SDC_CHECK_SDC)/$(TOP).common.sdc
	mkdir -p $(@D)
	cp $< $@

$(SDC_CHECK_OUT)/handoff/$(TOP).func.%.sdc: $(SDC_CHECK_ARRIVALS)/func_%.txt $(SDC_CHECK_SDC)/$(TOP).func.sdc \
  scripts/handoff_sdc.py
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py --sdc $(SDC_CHECK_SDC)/$(TOP).func.sdc --corner $* --arrivals $< --out $@

$(SDC_CHECK_OUT)/handoff/$(TOP).shift.%.sdc: $(SDC_CHECK_ARRIVALS)/shift_%.txt $(SDC_CHECK_SDC)/$(TOP).shift.sdc \
  scripts/handoff_sdc.py
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py --sdc $(SDC_CHECK_SDC)/$(TOP).shift.sdc --corner $* --arrivals $< --out $@

sdc-check: $(SDC_CHECK_FILES)
	@mkdir -p $(SDC_CHECK_OUT) && \
	for mode in $(SDC_CHECK_MODES); do for corner in $(SDC_CHECK_CORNERS); do \
	  handoff=$(SDC_CHECK_HANDOFF)/$(TOP).$$mode.$$corner.sdc; \
	  spef=$$(echo $(SDC_CHECK_SPEF) | sed "s/CORNER/$$corner/"); \
	  for file in $(SDC_CHECK_DATABASE) $(SDC_CHECK_MACRO_LIB) $$spef $(SDC_CHECK_SDC)/$(TOP).$$mode.sdc $$handoff; do \
	    test -s $$file || { echo "sdc check input $$file is missing FAIL"; exit 1; }; \
	  done; \
	  rm -f $(SDC_CHECK_OUT)/flat_$${mode}_$$corner.txt $(SDC_CHECK_OUT)/handoff_$${mode}_$$corner.txt; \
	  SIDE=flat CELL_LIB=$(MODEL_CHECK_CELL_LIB) MACRO_LIBS=$(abspath $(SDC_CHECK_MACRO_LIB)) \
	    DATABASE=$(abspath $(SDC_CHECK_DATABASE)) SPEF=$$(realpath $$spef) \
	    SDC=$(abspath $(SDC_CHECK_SDC))/$(TOP).$$mode.sdc REPORT=$(abspath $(SDC_CHECK_OUT))/flat_$${mode}_$$corner.txt \
	    $(MODEL_CHECK_TOOL) -log $(SDC_CHECK_OUT)/flat_$${mode}_$$corner.log $(abspath scripts/model_check.tcl) > /dev/null 2>&1; \
	  SIDE=handoff CELL_LIB=$(MODEL_CHECK_CELL_LIB) MACRO_LIBS=$(abspath $(SDC_CHECK_MACRO_LIB)) \
	    DATABASE=$(abspath $(SDC_CHECK_DATABASE)) SPEF=$$(realpath $$spef) SDC=$$(realpath $$handoff) \
	    REPORT=$(abspath $(SDC_CHECK_OUT))/handoff_$${mode}_$$corner.txt \
	    $(MODEL_CHECK_TOOL) -log $(SDC_CHECK_OUT)/handoff_$${mode}_$$corner.log $(abspath scripts/model_check.tcl) > /dev/null 2>&1; \
	done; done; \
	tclsh scripts/model_check.tcl $(SDC_CHECK_OUT) "$(SDC_CHECK_MODES)" "$(SDC_CHECK_CORNERS)" handoff > $(SDC_CHECK_OUT)/table.txt; \
	status=$$?; cat $(SDC_CHECK_OUT)/table.txt; exit $$status

# A copy of the functional hand-off SDC at ss whose input delay on in_* is 0.1 ns short, which the
# check must refuse. The copy stays out of a folder named handoff, where make would write it again.
SDC_CHECK_BAD := $(SDC_CHECK_OUT)/bad
sdc-check-bad: $(SDC_CHECK_HANDOFF)/$(TOP).func.ss_100C_1v60.sdc $(SDC_CHECK_HANDOFF)/$(TOP).common.sdc
	@mkdir -p $(SDC_CHECK_BAD)/sdc
	cp $(SDC_CHECK_HANDOFF)/$(TOP).common.sdc $(SDC_CHECK_BAD)/sdc/
	python3 scripts/broken_copy.py early-input --sdc $(SDC_CHECK_HANDOFF)/$(TOP).func.ss_100C_1v60.sdc --clock CK_SMP \
	  --port in_bin --earlier 0.1 --out $(SDC_CHECK_BAD)/sdc/$(TOP).func.ss_100C_1v60.sdc
	@$(MAKE) --no-print-directory SDC_CHECK_MODES=func SDC_CHECK_CORNERS=ss_100C_1v60 \
	  SDC_CHECK_HANDOFF=$(SDC_CHECK_BAD)/sdc SDC_CHECK_OUT=$(SDC_CHECK_BAD) sdc-check \
	  > $(SDC_CHECK_BAD)/check.txt 2>&1; status=$$?; cat $(SDC_CHECK_BAD)/check.txt; \
	  if [ $$status -eq 0 ]; then echo "the optimistic hand-off SDC passed the check"; exit 1; fi; \
	  grep -Eq '^in_\* +func +ss_100C_1v60 +setup .* FAIL$$' $(SDC_CHECK_BAD)/check.txt \
	    || { echo "the check failed without the in_* setup line"; exit 1; }; \
	  echo "the optimistic hand-off SDC failed the check, as it must"
