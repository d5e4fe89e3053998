# RELEASE 2.2: POWER RECOVERY ON THE 90 MHz GRADE
# The sources are the copy of release 2.1 (eco/, grade/, eco/metal/) with the patches of power/ on
# top: a clock gate on each macro port, and REVISION at 2.2. gatesyn synthesizes them with the
# grade's script and figures, and laypnr lays them out from RTL with the released stages in a folder
# of their own, inside the outline and pins of release 1.0 and with the grade's spare plan. The
# setting MACRO_CLOCK_GATES=1, which only this file gives, places each macro port's gate beside its
# clock pin and keeps such gates out of the trunk's middle span.
LP_DIR := $(BUILD)/lp
LP_SOURCE := $(LP_DIR)/source
LP_PATCHES := $(sort $(wildcard power/*.patch))
LP_SYNTH := $(LP_DIR)/synth
LP_NETLIST := $(LP_SYNTH)/$(TOP).v
LP_FLOW := $(LP_DIR)/flow
LP_SIM := $(LP_DIR)/sim
LP_SDC_DIR := $(LP_DIR)/constraints
LP_SDC_COPIES := $(foreach name,func shift common,$(LP_SDC_DIR)/$(TOP).$(name).sdc)
LP_STRICT_MODEL := $(LP_SIM)/sky130_sram_2kbyte_1rw1r_32x512_8_strict.v
STAMP_lp_source = $(ECO_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES) $(LP_PATCHES) $(RTL) $(BENCH) design.json \
  scripts/eco_source.py
STAMP_lp_synth = $(LP_SOURCE)/design.json $(sort $(wildcard $(LP_SOURCE)/rtl/*.sv)) $(GRADE_SDC_FUNC) \
  constraints/$(TOP).common.sdc tools/synth.tcl

.PHONY: lp-source lp-synth lp-bench lp-floorplan lp-place lp-cts lp-route lp-final lp-gds lp-views lp-picture
lp-source: $(LP_SOURCE)/design.json $(LP_STRICT_MODEL)
lp-synth: $(LP_NETLIST)

$(LP_SOURCE)/design.json: $(BUILD)/stamps/lp_source.sha
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r rtl tb design.json $(LP_SOURCE)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES) $(LP_PATCHES); do echo "applying $$patch"; \
	  patch -s -p1 -d $(LP_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_source.py --design $@

# STRICT SRAM MODEL OF 2.2
# The quiet kit model with a same-edge check that holds behind gated port clocks (design review
# DR-P1). The model of releases 1.1 to 2.1 stays as make eco-source writes it.
$(LP_STRICT_MODEL): $(SRAM_MODEL) scripts/sram_model_lp.py
	@mkdir -p $(@D)
	python3 scripts/sram_model_lp.py --model $< --out $@.tmp
	grep -q "read on port 1 at one edge" $@.tmp
	mv $@.tmp $@

LP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LP_SOURCE)/design.json'))['files']))")
LP_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LP_SOURCE)/design.json'))['bench']['files']))")

$(BUILD)/stamps/lp_synth.sha: $(LP_SOURCE)/design.json

$(LP_NETLIST): $(BUILD)/stamps/lp_synth.sha
	@mkdir -p $(LP_SYNTH)
	rm -rf $(LP_SYNTH)/stages
	SYNTH_FIGURES="$(GRADE_FIGURES)" gatesyn tools/synth.tcl $(LP_SYNTH) $(GRADE_SDC_FUNC) $(LP_RTL) >$(LP_SYNTH)/synth.log 2>&1 \
	  || { tail -n 40 $(LP_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(LP_SYNTH)/synth.log || true
	@cat $(LP_SYNTH)/$(TOP).cells.txt

# BENCH
# The 2.2 bench (tb/ with eco/02, eco/03, eco/metal/02 and power/03) at the grade's CK_CORE period,
# one run a target, with the strict model of 2.2.
LP_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=',1)[1].split()[0] for a in json.load(open('$(LP_SOURCE)/design.json'))['bench']['plusargs']))")
LP_BENCH_RUN = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed $(SEED) \
  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(LP_STRICT_MODEL)

lp-bench: $(LP_SOURCE)/design.json
	@$(MAKE) --no-print-directory $(addprefix lp-bench-,$(LP_RUNS))

lp-bench-%: $(LP_SOURCE)/design.json $(LP_STRICT_MODEL)
	@mkdir -p $(LP_SIM)
	@$(LP_BENCH_RUN) $(LP_RTL) $(LP_BENCH) --top $(BENCH_TOP) +test=$* +period_ns=$(GRADE_PERIOD) \
	  > $(LP_SIM)/$*.log 2> $(LP_SIM)/$*.err || { tail -n 20 $(LP_SIM)/$*.log $(LP_SIM)/$*.err; exit 1; }
	@! grep -q "BENCH FAIL" $(LP_SIM)/$*.log && tail -n 1 $(LP_SIM)/$*.log | grep -qx "BENCH PASS" \
	  || { tail -n 20 $(LP_SIM)/$*.log; exit 1; }
	@grep -h "^FIGURE" $(LP_SIM)/$*.log | sed "s/^/bench $*: /" || true
	@echo "bench $*: BENCH PASS"

# LAYOUT
# The released stages on 2.2's folder, netlist and the grade's constraints, with the grade's pin
# table, spare plan and repair margin.
# The ECO rounds repair hold up to this slack and keep this share of each capacitance limit, for
# the difference of sign-off's extraction (run records)
LP_ECO_HOLD_MARGIN ?= 0.05
LP_ECO_CAP_MARGIN ?= 30
LP_INNER = $(MAKE) --no-print-directory FLOW_OUT=$(LP_FLOW) PNR_NETLIST=$(LP_NETLIST) \
  PNR_SDC=$(GRADE_SDC_FUNC) SDC_FUNC=$(GRADE_SDC_FUNC) SDC_DIR=$(LP_SDC_DIR) \
  PIN_TABLE=$(abspath $(GRADE_PIN_TABLE)) SPARE_PLAN=$(abspath $(GRADE_SPARES)) ECO_SETUP_MARGIN=$(GRADE_ECO_MARGIN) \
  CLOCK_GATE_DRIVERS=1 MACRO_CLOCK_GATES=1 ECO_HOLD_MARGIN=$(LP_ECO_HOLD_MARGIN) ECO_CAP_MARGIN=$(LP_ECO_CAP_MARGIN)

$(LP_SDC_DIR)/$(TOP).func.sdc: $(GRADE_SDC_FUNC)
	mkdir -p $(@D)
	cp $< $@

$(LP_SDC_DIR)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	mkdir -p $(@D)
	cp $< $@

lp-floorplan: $(LP_NETLIST) $(LP_SDC_COPIES)
	$(LP_INNER) floorplan
lp-place: $(LP_NETLIST) $(LP_SDC_COPIES)
	$(LP_INNER) place
lp-cts: $(LP_NETLIST) $(LP_SDC_COPIES)
	$(LP_INNER) cts
lp-route: $(LP_NETLIST) $(LP_SDC_COPIES)
	$(LP_INNER) route
lp-final: $(LP_NETLIST) $(LP_SDC_COPIES)
	$(LP_INNER) final
lp-gds: $(LP_NETLIST) $(LP_SDC_COPIES)
	$(LP_INNER) gds
lp-views: $(LP_NETLIST) $(LP_SDC_COPIES)
	$(LP_INNER) views
lp-picture: $(LP_NETLIST) $(LP_SDC_COPIES)
	$(LP_INNER) pnr_picture
	@$(MAKE) --no-print-directory $(LP_FLOW)/6_final_gates.png

# The final layout with the macro ports' clock gates and their gated nets highlighted, drawn by
# OpenROAD from the DEF
$(LP_FLOW)/6_final_gates.png: $(LP_FLOW)/6_final.odb flow/gate_picture.tcl
	FLOW_OUT=$(abspath $(LP_FLOW)) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PNR_SCRIPTS)/gate_picture.tcl

# EQUIVALENCE
# eqcheck of the placed netlist (LP_EQ_NETLIST names another stage) against 2.2's RTL, with 2.2's
# synthesis stages
LP_EQ_NETLIST ?= $(LP_FLOW)/3_place.v
.PHONY: lp-equivalence
lp-equivalence: $(LP_NETLIST)
	$(MAKE) --no-print-directory EQ_NETLIST=$(LP_EQ_NETLIST) EQ_DIR=$(LP_DIR)/eq SYNTH_NETLIST=$(LP_NETLIST) \
	  SYNTH_STAGES=$(LP_SYNTH)/stages RTL="$(LP_RTL)" -o $(LP_NETLIST) equivalence

# OWN CHECKS
# The checks of tools/checks.mk on 2.2's folder, sources, constraints and period, with the strict
# model of 2.2. CHECK_ variables on the command line pick the stage.
LP_CHECKS = $(MAKE) --no-print-directory FLOW_OUT=$(LP_FLOW) PNR_NETLIST=$(LP_NETLIST) \
  SDC_FUNC=$(GRADE_SDC_FUNC) SDC_DIR=$(LP_SDC_DIR) CHECKS_OUT=$(LP_DIR)/checks RTL="$(LP_RTL)" \
  BENCH="$(LP_BENCH)" LANES16_PERIOD=$(GRADE_PERIOD) BUILD=$(BUILD) -o $(LP_NETLIST)
LP_PLACED_CHECKS = CHECK_NETLIST=$(LP_FLOW)/3_place.v CHECK_DEF=$(LP_FLOW)/3_place.def \
  CHECK_FLOORPLAN_DEF=$(LP_FLOW)/2_1_floorplan.def
LP_FINAL_CHECKS = CHECK_NETLIST=$(LP_FLOW)/6_final.v CHECK_DATABASE=$(LP_FLOW)/6_final.odb \
  CHECK_DEF=$(LP_FLOW)/6_final.def CHECK_FLOORPLAN_DEF=$(LP_FLOW)/2_1_floorplan.def

# A check of tools/checks.mk on 2.2's placed or final stage, by its target's name
lp-placed-%: $(LP_NETLIST) $(LP_SDC_COPIES)
	$(LP_CHECKS) $(LP_PLACED_CHECKS) $*

lp-final-%:
	$(LP_CHECKS) $(LP_FINAL_CHECKS) $*

lp-floorplan-check: lp-place
	python3 scripts/check_floorplan.py --def $(LP_FLOW)/3_place.def --flow flow
	python3 scripts/pin_table.py --def $(LP_FLOW)/3_place.def --table $(GRADE_PIN_TABLE) --check

# SIGN-OFF
# 2.2's own configuration on its final layout, then the own checks on it, the spare pool's check
# and the equivalence of the final netlist. The drop-in table of the configuration starts from the
# final layout of release 1.0.
LP_SIGNOFF := signoff run signoff/$(TOP)_90_lp.toml -j $(THREADS)

.PHONY: lp-early lp-signoff lp-handoff lp-spares-check
lp-early: lp-place
	$(LP_SIGNOFF) --early $(LP_FLOW)/3_place.def --out $(LP_DIR)/signoff/early

lp-spares-check:
	@$(MAKE) --no-print-directory SPARES_DEF=$(LP_FLOW)/6_final.def SPARES_PLAN=$(LP_FLOW)/spare_plan.txt spares-check

lp-signoff: lp-gds lp-views $(LP_STRICT_MODEL) $(FLOW_OUT)/6_final.odb
	@status=0; \
	$(LP_SIGNOFF) || status=1; \
	$(LP_CHECKS) $(LP_FINAL_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory lp-spares-check || status=1; \
	$(MAKE) --no-print-directory LP_EQ_NETLIST=$(LP_FLOW)/6_final.v lp-equivalence || status=1; \
	exit $$status

lp-handoff: lp-gds lp-views
	$(LP_INNER) HANDOFF=$(LP_DIR)/handoff handoff
