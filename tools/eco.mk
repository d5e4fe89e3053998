# RELEASE 1.1: FUNCTIONAL ECO
# The patches of eco/ are applied to a copy of rtl/, tb/ and design.json, which gatesyn
# synthesizes with the released script. The patch of the routed database is the difference of the
# two netlists, and laypnr applies it to the released final database.
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCH_TCL := $(ECO_DIR)/patch/patch.tcl
SRAM_STRICT_MODEL := $(ECO_DIR)/sim/sky130_sram_2kbyte_1rw1r_32x512_8_strict.v
ECO_RUN = FLOW_OUT=$(abspath $(ECO_FLOW)) $(PNR_TOOL)
ECO_COMMON := flow/settings.tcl flow/scan.tcl flow/eco_function.tcl $(ECO_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
  $(ECO_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
STAMP_eco_source = $(ECO_PATCHES) $(RTL) $(BENCH) design.json scripts/eco_source.py

.PHONY: eco-source eco-synth eco-patch eco-gds eco-views
eco-source: $(ECO_SOURCE)/design.json $(SRAM_STRICT_MODEL)
eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_PATCH_TCL)
eco-gds: $(ECO_FLOW)/6_final.gds

$(ECO_SOURCE)/design.json: $(BUILD)/stamps/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_source.py --design $@

# STRICT SRAM MODEL
# The macro leaves a port 1 read undefined where port 0 writes that word at the same edge, and the
# kit's model only prints a warning, so this copy of the quiet model raises an error there. A
# two-state run starts the model's registers at zero or at random, which can select both ports on
# one word before the first edge, so the check waits until port 1 has been idle once.
$(SRAM_STRICT_MODEL): $(SRAM_MODEL)
	@mkdir -p $(@D)
	sed 's/^endmodule/  reg port1_idle_seen = 0;\n\n  always @(negedge clk1) begin\n    if (csb1_reg === 1)\n      port1_idle_seen = 1;\n    else if (port1_idle_seen \&\& !csb0_reg \&\& !web0_reg \&\& addr0_reg == addr1_reg)\n      $$error("%m: word %0d written on port 0 and read on port 1 at one edge", addr1_reg);\n  end\n\nendmodule/' $< > $@.tmp
	grep -q "read on port 1 at one edge" $@.tmp
	mv $@.tmp $@

ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['files']))")
ECO_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['bench']['files']))")

$(ECO_NETLIST): $(ECO_SOURCE)/design.json tools/synth.tcl $(SDC_FUNC) constraints/$(TOP).common.sdc
	@mkdir -p $(ECO_SYNTH)
	rm -rf $(ECO_SYNTH)/stages
	gatesyn tools/synth.tcl $(ECO_SYNTH) $(SDC_FUNC) $(ECO_RTL) >$(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH)/synth.log; exit 1; }
	@cat $(ECO_SYNTH)/$(TOP).cells.txt

$(ECO_PATCH_TCL): $(ECO_NETLIST) $(SYNTH_NETLIST) $(FLOW_OUT)/6_final.odb scripts/eco_patch.py scripts/netlist.py Makefile
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --final $(FLOW_OUT)/6_final.v \
	  --scope $(ECO_SCOPE) --tcl $@ --report $(@D)/patch.txt

# The ECO starts from the released final database and its run-time macro views.
$(ECO_FLOW)/5_0_start.odb: $(FLOW_OUT)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.%: $(FLOW_OUT)/sky130_sram_2kbyte_1rw1r_32x512_8.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_FLOW)/5_1_patch.odb: $(ECO_COMMON) $(ECO_PATCH_TCL) $(ECO_FLOW)/5_0_start.odb
	ECO_INPUT=5_0_start ECO_STAGE=5_1_patch ECO_STEP=patch ECO_PATCH=$(abspath $(ECO_PATCH_TCL)) \
	  SDC=$(abspath $(SDC_FUNC)) $(ECO_RUN) -log $(ECO_FLOW)/5_1_patch.log $(PNR_SCRIPTS)/eco_function.tcl

$(ECO_FLOW)/5_2_eco.odb: $(ECO_COMMON) $(ECO_FLOW)/5_1_patch.odb
	ECO_INPUT=5_1_patch ECO_STAGE=5_2_eco ECO_STEP=repair SDC=$(abspath $(SDC_FUNC)) \
	  $(ECO_RUN) -log $(ECO_FLOW)/5_2_eco.log $(PNR_SCRIPTS)/eco_function.tcl

$(ECO_FLOW)/5_3_eco_shift.odb: $(ECO_COMMON) $(SDC_SHIFT) $(ECO_FLOW)/5_2_eco.odb
	ECO_INPUT=5_2_eco ECO_STAGE=5_3_eco_shift ECO_STEP=repair SDC=$(abspath $(SDC_SHIFT)) \
	  $(ECO_RUN) -log $(ECO_FLOW)/5_3_eco_shift.log $(PNR_SCRIPTS)/eco_function.tcl

# The released final stage writes the database, its extraction and reports.
$(ECO_FLOW)/6_final.odb: flow/finish.tcl $(ECO_COMMON) $(ECO_FLOW)/5_3_eco_shift.odb
	SDC=$(abspath $(SDC_FUNC)) $(ECO_RUN) -log $(ECO_FLOW)/6_final.log $(PNR_SCRIPTS)/finish.tcl

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb flow/gds.py
	KIT_REF=$(KIT_REF) FLOW_OUT=$(abspath $(ECO_FLOW)) python3 flow/gds.py

# PICTURE
# The ECO's final layout with the patch's cells and the repair buffers highlighted, drawn by
# OpenROAD from the DEF
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/6_final_eco.png

$(ECO_FLOW)/6_final_eco.png: $(ECO_FLOW)/6_final.odb flow/eco_picture.tcl
	FLOW_OUT=$(abspath $(ECO_FLOW)) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PNR_SCRIPTS)/eco_picture.tcl
