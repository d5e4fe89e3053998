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
STAMP_grade_source = $(ECO_PATCHES) $(GRADE_PATCHES) $(RTL) $(BENCH) design.json scripts/eco_source.py
STAMP_grade_synth = $(GRADE_SOURCE)/design.json $(GRADE_SDC_FUNC) constraints/$(TOP).common.sdc tools/synth.tcl tools/grade.mk

.PHONY: grade-source grade-synth grade-floorplan grade-place grade-cts grade-route grade-gds
grade-source: $(GRADE_SOURCE)/design.json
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

$(GRADE_NETLIST): $(BUILD)/stamps/grade_synth.sha
	@mkdir -p $(GRADE_SYNTH)
	rm -rf $(GRADE_SYNTH)/stages
	gatesyn tools/synth.tcl $(GRADE_SYNTH) $(GRADE_SDC_FUNC) $(GRADE_RTL) >$(GRADE_SYNTH)/synth.log 2>&1 \
	  || { tail -n 40 $(GRADE_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(GRADE_SYNTH)/synth.log || true
	@cat $(GRADE_SYNTH)/$(TOP).cells.txt

# The released stages on the grade's folder, netlist and constraints. The inner make must not
# remake the grade's netlist, which this file builds.
GRADE_INNER = $(MAKE) --no-print-directory FLOW_OUT=$(GRADE_FLOW) PNR_NETLIST=$(GRADE_NETLIST) \
  PNR_SDC=$(GRADE_SDC_FUNC) SDC_FUNC=$(GRADE_SDC_FUNC) PIN_TABLE=$(abspath $(GRADE_PIN_TABLE)) \
  SPARE_PLAN=$(abspath $(GRADE_SPARES)) -o $(GRADE_NETLIST)

grade-floorplan: $(GRADE_NETLIST)
	$(GRADE_INNER) floorplan
grade-place: $(GRADE_NETLIST)
	$(GRADE_INNER) place
grade-cts: $(GRADE_NETLIST)
	$(GRADE_INNER) cts
grade-route: $(GRADE_NETLIST)
	$(GRADE_INNER) route
grade-gds: $(GRADE_NETLIST)
	$(GRADE_INNER) gds
