# RELEASE 2.1: METAL-ONLY ECO
# The REVISION register of release 2.1, made from the spare cells of the routed 2.0 database. The
# sources are the grade's copy with the patches of eco/metal/ on top. gatesyn synthesizes them
# with the grade's script and figures, as the reference of the equivalence checks, and laypnr
# wires the patch from spares on the 2.0 database, rerouting only the nets that it changes.
METAL_DIR := $(BUILD)/metal
METAL_SOURCE := $(METAL_DIR)/source
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_SYNTH := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH)/$(TOP).v
METAL_FLOW := $(METAL_DIR)/flow
METAL_SIM := $(METAL_DIR)/sim
STAMP_metal_source = $(ECO_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES) $(RTL) $(BENCH) design.json scripts/eco_source.py
STAMP_metal_synth = $(METAL_SOURCE)/design.json $(sort $(wildcard $(METAL_SOURCE)/rtl/*.sv)) $(GRADE_SDC_FUNC) \
  constraints/$(TOP).common.sdc tools/synth.tcl

.PHONY: metal-source metal-synth metal-bench
metal-source: $(METAL_SOURCE)/design.json $(SRAM_STRICT_MODEL)
metal-synth: $(METAL_NETLIST)

$(METAL_SOURCE)/design.json: $(BUILD)/stamps/metal_source.sha
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb design.json $(METAL_SOURCE)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES); do echo "applying $$patch"; \
	  patch -s -p1 -d $(METAL_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_source.py --design $@

METAL_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(METAL_SOURCE)/design.json'))['files']))")
METAL_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(METAL_SOURCE)/design.json'))['bench']['files']))")

$(BUILD)/stamps/metal_synth.sha: $(METAL_SOURCE)/design.json

$(METAL_NETLIST): $(BUILD)/stamps/metal_synth.sha
	@mkdir -p $(METAL_SYNTH)
	rm -rf $(METAL_SYNTH)/stages
	SYNTH_FIGURES="$(GRADE_FIGURES)" gatesyn tools/synth.tcl $(METAL_SYNTH) $(GRADE_SDC_FUNC) $(METAL_RTL) >$(METAL_SYNTH)/synth.log 2>&1 \
	  || { tail -n 40 $(METAL_SYNTH)/synth.log; exit 1; }
	@cat $(METAL_SYNTH)/$(TOP).cells.txt

# METAL BENCH
# The patched locked bench at the grade's CK_CORE period, one run a target, with the strict SRAM
# model that sign-off names.
METAL_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=',1)[1].split()[0] for a in json.load(open('$(METAL_SOURCE)/design.json'))['bench']['plusargs']))")

metal-bench: $(METAL_SOURCE)/design.json
	@$(MAKE) --no-print-directory $(addprefix metal-bench-,$(METAL_RUNS))

metal-bench-%: $(METAL_SOURCE)/design.json $(SRAM_STRICT_MODEL)
	@mkdir -p $(METAL_SIM)
	@poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed $(SEED) \
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_STRICT_MODEL) \
	  $(METAL_RTL) $(METAL_BENCH) --top $(BENCH_TOP) +test=$* +period_ns=$(GRADE_PERIOD) \
	  > $(METAL_SIM)/$*.log 2> $(METAL_SIM)/$*.err || { tail -n 20 $(METAL_SIM)/$*.log $(METAL_SIM)/$*.err; exit 1; }
	@! grep -q "BENCH FAIL" $(METAL_SIM)/$*.log && tail -n 1 $(METAL_SIM)/$*.log | grep -qx "BENCH PASS" \
	  || { tail -n 20 $(METAL_SIM)/$*.log; exit 1; }
	@echo "bench $*: BENCH PASS"

# PATCH
# The generator decides by random patterns and by the SMT solver which registers the RTL patch
# changes, proves the REVISION term on the grade's netlist, and writes the gates with their nets
# in the 2.0 database.
METAL_PATCH_DIR := $(METAL_DIR)/patch
METAL_PATCH_TCL := $(METAL_PATCH_DIR)/patch.tcl
METAL_RUN = FLOW_OUT=$(abspath $(METAL_FLOW)) $(PNR_TOOL)
STAMP_metal_flow = flow/settings.tcl flow/scan.tcl flow/metal_patch.tcl flow/metal_route.tcl flow/metal_final.tcl \
  scripts/metal_patch.py scripts/metal_splice.py scripts/eco_patch.py scripts/netlist.py $(GRADE_SDC_FUNC) \
  constraints/$(TOP).common.sdc

.PHONY: metal-patch metal-prove metal-gds metal-final
metal-patch: $(METAL_PATCH_TCL)

$(METAL_PATCH_TCL): $(METAL_NETLIST) $(GRADE_NETLIST) $(GRADE_FLOW)/6_final.v $(BUILD)/stamps/metal_flow.sha
	@mkdir -p $(@D)
	python3 scripts/metal_patch.py --old $(GRADE_NETLIST) --new $(METAL_NETLIST) --final $(GRADE_FLOW)/6_final.v \
	  --address 0x2C --value 0x201 --tcl $@ --report $(@D)/patch.txt

# LAYOUT
# The 2.0 final database, its macro views and spare plan start the change.
$(METAL_FLOW)/5_0_start.odb: $(GRADE_FLOW)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(METAL_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.%: $(GRADE_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.%
	@mkdir -p $(@D)
	cp $< $@

$(METAL_FLOW)/spare_plan.txt: $(GRADE_FLOW)/spare_plan.txt
	@mkdir -p $(@D)
	cp $< $@

METAL_VIEWS := $(METAL_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(METAL_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# The spares take the gates, and the changed nets lose their wires.
$(METAL_FLOW)/5_1_patch.odb: $(METAL_PATCH_TCL) $(METAL_FLOW)/5_0_start.odb $(METAL_VIEWS) $(METAL_FLOW)/spare_plan.txt
	METAL_PATCH=$(abspath $(METAL_PATCH_TCL)) $(METAL_RUN) -log $(METAL_FLOW)/5_1_patch.log $(PNR_SCRIPTS)/metal_patch.tcl

# The patched netlist against the patched RTL's, by patterns everywhere and the solver in u_regs
$(METAL_PATCH_DIR)/prove.txt: $(METAL_FLOW)/5_1_patch.odb $(METAL_NETLIST)
	python3 scripts/metal_patch.py --prove $(METAL_FLOW)/5_1_patch.v --new $(METAL_NETLIST) --report $@.tmp
	mv $@.tmp $@

metal-prove: $(METAL_PATCH_DIR)/prove.txt

# The changed nets are routed in a scratch session that holds every other wire, and their wiring
# is spliced into the patched design.
$(METAL_FLOW)/5_2_route.def: $(METAL_FLOW)/5_1_patch.odb $(METAL_PATCH_DIR)/prove.txt
	$(METAL_RUN) -log $(METAL_FLOW)/5_2_route.log $(PNR_SCRIPTS)/metal_route.tcl

$(METAL_FLOW)/5_3_splice.def: $(METAL_FLOW)/5_2_route.def
	python3 scripts/metal_splice.py --patched $(METAL_FLOW)/5_1_patch.def --routed $< \
	  --nets $(METAL_FLOW)/metal_nets.txt --out $@

$(METAL_FLOW)/6_final.odb: $(METAL_FLOW)/5_3_splice.def
	SDC=$(abspath $(GRADE_SDC_FUNC)) $(METAL_RUN) -log $(METAL_FLOW)/6_final.log $(PNR_SCRIPTS)/metal_final.tcl

$(METAL_FLOW)/6_final.gds: $(METAL_FLOW)/6_final.odb flow/gds.py
	KIT_REF=$(KIT_REF) FLOW_OUT=$(abspath $(METAL_FLOW)) python3 flow/gds.py

# The 2.0 database is the grade's final stage, which its own rules build first.
metal-final: grade-gds
	@$(MAKE) --no-print-directory $(METAL_FLOW)/6_final.odb

metal-gds: grade-gds
	@$(MAKE) --no-print-directory $(METAL_FLOW)/6_final.gds

# VIEWS AND HAND-OFF
# The view rules of the released flow on the change's folder, with the grade's constraints. The
# final database is this file's, so the inner make takes it as it stands.
METAL_INNER = $(MAKE) --no-print-directory FLOW_OUT=$(METAL_FLOW) PNR_NETLIST=$(METAL_NETLIST) \
  PNR_SDC=$(GRADE_SDC_FUNC) SDC_FUNC=$(GRADE_SDC_FUNC) SDC_DIR=$(GRADE_SDC_DIR) \
  -o $(METAL_FLOW)/6_final.odb -o $(METAL_FLOW)/6_final.gds
METAL_VIEW_FILES = $(METAL_FLOW)/$(TOP).lef $(METAL_FLOW)/$(TOP)_*.lib $(METAL_FLOW)/$(TOP).*.model.sdc $(METAL_FLOW)/arrivals

$(METAL_FLOW)/views.stamp: $(METAL_FLOW)/6_final.odb flow/views.tcl flow/arrivals.tcl scripts/timing_model.py \
  scripts/handoff_sdc.py $(GRADE_SDC_COPIES)
	rm -rf $(METAL_VIEW_FILES)
	$(METAL_INNER) views
	touch $@

.PHONY: metal-views metal-handoff metal-picture
metal-views: metal-final
	@$(MAKE) --no-print-directory $(METAL_FLOW)/views.stamp

metal-handoff: metal-gds metal-views
	$(METAL_INNER) HANDOFF=$(METAL_DIR)/handoff handoff

# PICTURE
# The final layout with the taken spares and the patch's nets highlighted, drawn by OpenROAD from
# the DEF
metal-picture: metal-final
	@$(MAKE) --no-print-directory $(METAL_FLOW)/6_final_metal.png

$(METAL_FLOW)/6_final_metal.png: $(METAL_FLOW)/6_final.odb flow/metal_picture.tcl
	FLOW_OUT=$(abspath $(METAL_FLOW)) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PNR_SCRIPTS)/metal_picture.tcl

# WIRING CHECK
# Every net whose wiring differs from release 2.0 must be one of the patch's, no clock net may
# differ, and the held masks stay as they were.
METAL_HELD_LAYERS := via3 met4 via4 met5
METAL_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
metal_wiring = python3 scripts/metal_compare.py --start $(GRADE_FLOW)/6_final.def --final $(1) \
  --nets $(METAL_FLOW)/metal_nets.txt --lef $(METAL_TECH_LEF) --held $(METAL_HELD_LAYERS)

.PHONY: metal-wiring-check metal-wiring-check-bad
metal-wiring-check:
	@$(call need_file,$(METAL_FLOW)/6_final.def,2.1 DEF)
	@$(call need_file,$(METAL_FLOW)/metal_nets.txt,list of changed nets)
	$(call metal_wiring,$(METAL_FLOW)/6_final.def)

# One copy moves a point of a CK_HOST leaf net, another a met4 segment of a signal net.
metal-wiring-check-bad:
	@$(call need_file,$(METAL_FLOW)/6_final.def,2.1 DEF)
	mkdir -p $(METAL_DIR)/checks/bad
	python3 scripts/broken_copy.py moved-wire --def $(METAL_FLOW)/6_final.def --net clknet_leaf_1_CK_HOST --east 460 \
	  --out $(METAL_DIR)/checks/bad/clock_wire.def
	@$(call expect_failure,$(call metal_wiring,$(METAL_DIR)/checks/bad/clock_wire.def),$(METAL_DIR)/checks/bad/clock_wire.txt,^clock net clknet_leaf_1_CK_HOST has other wiring than in the start design FAIL$$)
	python3 scripts/broken_copy.py held-layer --def $(METAL_FLOW)/6_final.def --prefix revision_ --layer met4 \
	  --out $(METAL_DIR)/checks/bad/held_layer.def
	@$(call expect_failure,$(call metal_wiring,$(METAL_DIR)/checks/bad/held_layer.def),$(METAL_DIR)/checks/bad/held_layer.txt,^held layer met4 changed in [0-9]+ shapes FAIL$$)

# EQUIVALENCE OF THE FINAL NETLIST
# eqcheck of the 2.1 final netlist against the patched RTL, with the patched RTL's synthesis stages
.PHONY: metal-equivalence
metal-equivalence: $(METAL_NETLIST)
	@$(call need_file,$(METAL_FLOW)/6_final.v,2.1 final netlist)
	$(MAKE) --no-print-directory EQ_NETLIST=$(METAL_FLOW)/6_final.v EQ_DIR=$(METAL_DIR)/eq SYNTH_NETLIST=$(METAL_NETLIST) \
	  SYNTH_STAGES=$(METAL_SYNTH)/stages RTL="$(METAL_RTL)" -o $(METAL_NETLIST) equivalence

# SPARE CELLS OF 2.1
# The spare pool's check and list on the 2.1 database, with the list of the spares that the change
# took
.PHONY: metal-spares-check metal-spares-list
metal-spares-check:
	@$(MAKE) --no-print-directory SPARES_DEF=$(METAL_FLOW)/6_final.def SPARES_PLAN=$(METAL_FLOW)/spare_plan.txt \
	  SPARES_TAKEN=$(METAL_FLOW)/metal_spares.txt spares-check

metal-spares-list:
	@$(MAKE) --no-print-directory SPARES_DEF=$(METAL_FLOW)/6_final.def SPARES_PLAN=$(METAL_FLOW)/spare_plan.txt \
	  SPARES_TAKEN=$(METAL_FLOW)/metal_spares.txt spares-list

# SIGN-OFF
# The change's own configuration on its final layout, then the own checks on it with the patched
# sources, the grade's constraints and period, the spare check with the taken list, the wiring
# check against 2.0, the proof of the patch and the equivalence of the final netlist.
METAL_SIGNOFF := signoff run signoff/$(TOP)_90_eco.toml -j $(THREADS)
METAL_CHECKS = $(MAKE) --no-print-directory FLOW_OUT=$(METAL_FLOW) PNR_NETLIST=$(METAL_NETLIST) \
  SDC_FUNC=$(GRADE_SDC_FUNC) SDC_DIR=$(GRADE_SDC_DIR) CHECKS_OUT=$(METAL_DIR)/checks RTL="$(METAL_RTL)" \
  BENCH="$(METAL_BENCH)" LANES16_PERIOD=$(GRADE_PERIOD) BUILD=$(BUILD) -o $(METAL_NETLIST) \
  -o $(METAL_FLOW)/6_final.odb CHECK_NETLIST=$(METAL_FLOW)/6_final.v CHECK_DATABASE=$(METAL_FLOW)/6_final.odb \
  CHECK_DEF=$(METAL_FLOW)/6_final.def CHECK_FLOORPLAN_DEF=$(GRADE_FLOW)/2_1_floorplan.def

.PHONY: metal-signoff metal-checks
metal-checks:
	$(METAL_CHECKS) checks

metal-signoff: metal-gds metal-views $(SRAM_STRICT_MODEL)
	@status=0; \
	$(METAL_SIGNOFF) || status=1; \
	$(METAL_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory metal-spares-check || status=1; \
	$(MAKE) --no-print-directory metal-wiring-check || status=1; \
	$(MAKE) --no-print-directory $(METAL_PATCH_DIR)/prove.txt && cat $(METAL_PATCH_DIR)/prove.txt || status=1; \
	$(MAKE) --no-print-directory metal-equivalence || status=1; \
	exit $$status
