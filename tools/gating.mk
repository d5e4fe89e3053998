# RELEASE 3.1: REGISTER CLOCK GATES ON THE COMPACT DERIVATIVE
# The sources are 3.0's copy (eco/, grade/, eco/metal/, power/, compact/) with the patches of
# gating/ on top: REVISION, the bench's expected REVISION and a clock gate on each chosen register
# group. gatesyn synthesizes them with the grade's script and figures, and laypnr lays them out
# from RTL in build/gating, in 3.0's outline and pins.
GATING_DIR := $(BUILD)/gating
GATING_SOURCE := $(GATING_DIR)/source
GATING_PATCHES := $(sort $(wildcard gating/*.patch))
GATING_SYNTH := $(GATING_DIR)/synth
GATING_NETLIST := $(GATING_SYNTH)/$(TOP).v
GATING_FLOW ?= $(GATING_DIR)/flow
GATING_SIM := $(GATING_DIR)/sim
GATING_SDC_DIR := $(GATING_DIR)/constraints
GATING_SDC_COPIES := $(foreach name,func shift common,$(GATING_SDC_DIR)/$(TOP).$(name).sdc)
GATING_STRICT_MODEL := $(GATING_SIM)/sky130_sram_2kbyte_1rw1r_32x512_8_strict.v
STAMP_gating_source = $(ECO_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) \
  $(GATING_PATCHES) $(RTL) $(BENCH) design.json scripts/eco_source.py
STAMP_gating_synth = $(GATING_SOURCE)/design.json $(sort $(wildcard $(GATING_SOURCE)/rtl/*.sv)) $(GRADE_SDC_FUNC) \
  constraints/$(TOP).common.sdc tools/synth.tcl

.PHONY: gating-source gating-synth gating-bench
gating-source: $(GATING_SOURCE)/design.json $(GATING_STRICT_MODEL)
gating-synth: $(GATING_NETLIST)

$(GATING_SOURCE)/design.json: $(BUILD)/stamps/gating_source.sha
	rm -rf $(GATING_SOURCE)
	mkdir -p $(GATING_SOURCE)
	cp -r rtl tb design.json $(GATING_SOURCE)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) $(GATING_PATCHES); do \
	  echo "applying $$patch"; patch -s -p1 -d $(GATING_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_source.py --design $@

$(GATING_STRICT_MODEL): $(SRAM_MODEL) scripts/sram_model_lp.py
	@mkdir -p $(@D)
	python3 scripts/sram_model_lp.py --model $< --out $@.tmp
	grep -q "read on port 1 at one edge" $@.tmp
	mv $@.tmp $@

GATING_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GATING_SOURCE)/design.json'))['files']))")
GATING_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GATING_SOURCE)/design.json'))['bench']['files']))")

$(BUILD)/stamps/gating_synth.sha: $(GATING_SOURCE)/design.json

$(GATING_NETLIST): $(BUILD)/stamps/gating_synth.sha
	@mkdir -p $(GATING_SYNTH)
	rm -rf $(GATING_SYNTH)/stages
	SYNTH_FIGURES="$(GRADE_FIGURES)" gatesyn tools/synth.tcl $(GATING_SYNTH) $(GRADE_SDC_FUNC) $(GATING_RTL) \
	  >$(GATING_SYNTH)/synth.log 2>&1 || { tail -n 40 $(GATING_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(GATING_SYNTH)/synth.log || true
	@cat $(GATING_SYNTH)/$(TOP).cells.txt

# BENCH
# The 3.1 bench (3.0's with REVISION's value of 3.1) at the grade's CK_CORE period, one run a
# target, with the strict model of 2.2.
GATING_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=',1)[1].split()[0] for a in json.load(open('$(GATING_SOURCE)/design.json'))['bench']['plusargs']))")
GATING_BENCH_RUN = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed $(SEED) \
  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(GATING_STRICT_MODEL)

gating-bench: $(GATING_SOURCE)/design.json
	@$(MAKE) --no-print-directory $(addprefix gating-bench-,$(GATING_RUNS))

gating-bench-%: $(GATING_SOURCE)/design.json $(GATING_STRICT_MODEL)
	@mkdir -p $(GATING_SIM)
	@$(GATING_BENCH_RUN) $(GATING_RTL) $(GATING_BENCH) --top $(BENCH_TOP) +test=$* +period_ns=$(GRADE_PERIOD) \
	  > $(GATING_SIM)/$*.log 2> $(GATING_SIM)/$*.err || { tail -n 20 $(GATING_SIM)/$*.log $(GATING_SIM)/$*.err; exit 1; }
	@! grep -q "BENCH FAIL" $(GATING_SIM)/$*.log && tail -n 1 $(GATING_SIM)/$*.log | grep -qx "BENCH PASS" \
	  || { tail -n 20 $(GATING_SIM)/$*.log; exit 1; }
	@grep -h "^FIGURE" $(GATING_SIM)/$*.log | sed "s/^/bench $*: /" || true
	@echo "bench $*: BENCH PASS"
