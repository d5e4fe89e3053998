# RELEASE 2.0: THE 90 MHz SPEED GRADE
# The grade's sources are the patched copy of release 1.1 (eco/) with the grade's own patches
# (grade/) on top. gatesyn synthesizes them with the released script at the grade's clocks, and
# laypnr lays them out with the released stages in a folder of their own, inside the outline and
# pins of release 1.0 (the pin table), with spare cells.
GRADE_DIR := $(BUILD)/grade
GRADE_SOURCE := $(GRADE_DIR)/source
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SYNTH := $(GRADE_DIR)/synth
GRADE_NETLIST := $(GRADE_SYNTH)/$(TOP).v
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_SDC_FUNC := constraints/$(TOP)_90.func.sdc
GRADE_SDC_SHIFT := $(SDC_SHIFT)
GRADE_PIN_TABLE := constraints/$(TOP).pins
GRADE_SPARES := flow/spares.tcl
# Synthesis counts the late derate of the SDC and aims at a share of the period, for the margin
# that placement reads (run records)
GRADE_FIGURES ?= derate 0.05 aim 0.95
# The ECO rounds repair setup up to this slack, in ns, for the difference of sign-off's extraction
GRADE_ECO_MARGIN ?= 0.15
STAMP_grade_source = $(ECO_PATCHES) $(GRADE_PATCHES) $(RTL) $(BENCH) design.json scripts/eco_source.py
STAMP_grade_synth = $(GRADE_SOURCE)/design.json $(sort $(wildcard $(GRADE_SOURCE)/rtl/*.sv)) $(GRADE_SDC_FUNC) constraints/$(TOP).common.sdc tools/synth.tcl tools/grade.mk

.PHONY: grade-source grade-synth grade-floorplan grade-place grade-cts grade-route grade-gds
grade-source: $(GRADE_SOURCE)/design.json $(SRAM_STRICT_MODEL)
grade-synth: $(GRADE_NETLIST)

$(GRADE_SOURCE)/design.json: $(BUILD)/stamps/grade_source.sha
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb design.json $(GRADE_SOURCE)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do echo "applying $$patch"; \
	  patch -s -p1 -d $(GRADE_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_source.py --design $@

GRADE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_SOURCE)/design.json'))['files']))")
GRADE_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_SOURCE)/design.json'))['bench']['files']))")

# The stamp reads the patched sources, so they are written first.
$(BUILD)/stamps/grade_synth.sha: $(GRADE_SOURCE)/design.json

$(GRADE_NETLIST): $(BUILD)/stamps/grade_synth.sha
	@mkdir -p $(GRADE_SYNTH)
	rm -rf $(GRADE_SYNTH)/stages
	SYNTH_FIGURES="$(GRADE_FIGURES)" gatesyn tools/synth.tcl $(GRADE_SYNTH) $(GRADE_SDC_FUNC) $(GRADE_RTL) >$(GRADE_SYNTH)/synth.log 2>&1 \
	  || { tail -n 40 $(GRADE_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(GRADE_SYNTH)/synth.log || true
	@cat $(GRADE_SYNTH)/$(TOP).cells.txt

# The released stages on the grade's folder, netlist and constraints
GRADE_INNER = $(MAKE) --no-print-directory FLOW_OUT=$(GRADE_FLOW) PNR_NETLIST=$(GRADE_NETLIST) \
  PNR_SDC=$(GRADE_SDC_FUNC) SDC_FUNC=$(GRADE_SDC_FUNC) SDC_DIR=$(GRADE_SDC_DIR) \
  PIN_TABLE=$(abspath $(GRADE_PIN_TABLE)) SPARE_PLAN=$(abspath $(GRADE_SPARES)) ECO_SETUP_MARGIN=$(GRADE_ECO_MARGIN) \
  CLOCK_GATE_DRIVERS=1

# The views, arrivals and comparisons read a folder of mode SDCs named after the block. The grade's
# holds its functional SDC under that name, beside copies of the shift and common SDCs.
GRADE_SDC_DIR := $(GRADE_DIR)/constraints
GRADE_SDC_COPIES := $(foreach name,func shift common,$(GRADE_SDC_DIR)/$(TOP).$(name).sdc)

$(GRADE_SDC_DIR)/$(TOP).func.sdc: $(GRADE_SDC_FUNC)
	mkdir -p $(@D)
	cp $< $@

$(GRADE_SDC_DIR)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	mkdir -p $(@D)
	cp $< $@

grade-floorplan: $(GRADE_NETLIST) $(GRADE_SDC_COPIES)
	$(GRADE_INNER) floorplan
grade-place: $(GRADE_NETLIST) $(GRADE_SDC_COPIES)
	$(GRADE_INNER) place
grade-cts: $(GRADE_NETLIST) $(GRADE_SDC_COPIES)
	$(GRADE_INNER) cts
grade-route: $(GRADE_NETLIST) $(GRADE_SDC_COPIES)
	$(GRADE_INNER) route
grade-gds: $(GRADE_NETLIST) $(GRADE_SDC_COPIES)
	$(GRADE_INNER) gds
grade-views: $(GRADE_NETLIST) $(GRADE_SDC_COPIES)
	$(GRADE_INNER) views
grade-picture: $(GRADE_NETLIST) $(GRADE_SDC_COPIES)
	$(GRADE_INNER) pnr_picture

# EQUIVALENCE OF THE PLACED NETLIST
# eqcheck against the grade's RTL, with the grade's synthesis stages. The netlist is this file's, so
# the inner make takes it as it stands.
GRADE_EQ_NETLIST ?= $(GRADE_FLOW)/3_place.v
.PHONY: grade-equivalence
grade-equivalence: $(GRADE_NETLIST)
	$(MAKE) --no-print-directory EQ_NETLIST=$(GRADE_EQ_NETLIST) EQ_DIR=$(GRADE_DIR)/eq SYNTH_NETLIST=$(GRADE_NETLIST) \
	  SYNTH_STAGES=$(GRADE_SYNTH)/stages RTL="$(GRADE_RTL)" -o $(GRADE_NETLIST) equivalence

# OWN CHECKS ON THE GRADE
# The checks of tools/checks.mk on the grade's folder, sources, constraints and period. CHECK_ variables
# on the command line pick the stage.
GRADE_CHECKS = $(MAKE) --no-print-directory FLOW_OUT=$(GRADE_FLOW) PNR_NETLIST=$(GRADE_NETLIST) \
  SDC_FUNC=$(GRADE_SDC_FUNC) SDC_DIR=$(GRADE_SDC_DIR) CHECKS_OUT=$(GRADE_DIR)/checks RTL="$(GRADE_RTL)" \
  BENCH="$(GRADE_BENCH)" LANES16_PERIOD=$(GRADE_PERIOD) BUILD=$(BUILD) -o $(GRADE_NETLIST)

# GRADE BENCH
# The locked bench on the grade's sources at the grade's CK_CORE period, one run a target, with the
# strict SRAM model that sign-off names.
GRADE_SIM := $(GRADE_DIR)/sim
GRADE_PERIOD := 11.111
GRADE_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=',1)[1].split()[0] for a in json.load(open('$(GRADE_SOURCE)/design.json'))['bench']['plusargs']))")

.PHONY: grade-bench
grade-bench: $(GRADE_SOURCE)/design.json
	@$(MAKE) --no-print-directory $(addprefix grade-bench-,$(GRADE_RUNS))

grade-bench-%: $(GRADE_SOURCE)/design.json $(SRAM_STRICT_MODEL)
	@mkdir -p $(GRADE_SIM)
	@poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed $(SEED) \
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_STRICT_MODEL) \
	  $(GRADE_RTL) $(GRADE_BENCH) --top $(BENCH_TOP) +test=$* +period_ns=$(GRADE_PERIOD) \
	  > $(GRADE_SIM)/$*.log 2> $(GRADE_SIM)/$*.err || { tail -n 20 $(GRADE_SIM)/$*.log $(GRADE_SIM)/$*.err; exit 1; }
	@! grep -q "BENCH FAIL" $(GRADE_SIM)/$*.log && tail -n 1 $(GRADE_SIM)/$*.log | grep -qx "BENCH PASS" \
	  || { tail -n 20 $(GRADE_SIM)/$*.log; exit 1; }
	@grep -h "^FIGURE" $(GRADE_SIM)/$*.log | sed "s/^/bench $*: /" || true
	@echo "bench $*: BENCH PASS"

# A check of tools/checks.mk on the grade's placed stage, by its target's name
grade-placed-%: $(GRADE_NETLIST) $(GRADE_SDC_COPIES)
	$(GRADE_CHECKS) $(GRADE_PLACED_CHECKS) $*

# PICTURES
# The routed layout, and the final layout with the spare cells highlighted, drawn by OpenROAD from
# the DEF
.PHONY: grade-spare-picture
grade-spare-picture: $(GRADE_FLOW)/6_final_spares.png

$(GRADE_FLOW)/6_final_spares.png: $(GRADE_FLOW)/6_final.odb flow/spare_picture.tcl
	FLOW_OUT=$(abspath $(GRADE_FLOW)) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PNR_SCRIPTS)/spare_picture.tcl
