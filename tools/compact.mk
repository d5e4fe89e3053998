# RELEASE 3.0: THE COMPACT DERIVATIVE
# The sources are the copy of release 2.2 (eco/, grade/, eco/metal/, power/) with the patches of
# compact/ on top, which change REVISION alone. gatesyn synthesizes them with the grade's script
# and figures, and laypnr lays them out from RTL in a folder of their own, in the 2.5:1 outline of
# flow/compact_floorplan.tcl. The settings that only this file gives select 3.0's floorplan, its
# pin table, the designed taps of the macro port gates and 3.0's targets in the own checks.
COMPACT_DIR := $(BUILD)/compact
COMPACT_SOURCE := $(COMPACT_DIR)/source
COMPACT_PATCHES := $(sort $(wildcard compact/*.patch))
COMPACT_SYNTH := $(COMPACT_DIR)/synth
COMPACT_NETLIST := $(COMPACT_SYNTH)/$(TOP).v
COMPACT_FLOW ?= $(COMPACT_DIR)/flow
COMPACT_SIM := $(COMPACT_DIR)/sim
COMPACT_SDC_DIR := $(COMPACT_DIR)/constraints
COMPACT_SDC_COPIES := $(foreach name,func shift common,$(COMPACT_SDC_DIR)/$(TOP).$(name).sdc)
COMPACT_STRICT_MODEL := $(COMPACT_SIM)/sky130_sram_2kbyte_1rw1r_32x512_8_strict.v
COMPACT_PIN_TABLE := constraints/$(TOP)_compact.pins
STAMP_compact_source = $(ECO_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) $(RTL) \
  $(BENCH) design.json scripts/eco_source.py
STAMP_compact_synth = $(COMPACT_SOURCE)/design.json $(sort $(wildcard $(COMPACT_SOURCE)/rtl/*.sv)) $(GRADE_SDC_FUNC) \
  constraints/$(TOP).common.sdc tools/synth.tcl

.PHONY: compact-source compact-synth compact-bench compact-floorplan compact-place compact-cts compact-route \
  compact-final compact-gds compact-views compact-picture
compact-source: $(COMPACT_SOURCE)/design.json $(COMPACT_STRICT_MODEL)
compact-synth: $(COMPACT_NETLIST)

$(COMPACT_SOURCE)/design.json: $(BUILD)/stamps/compact_source.sha
	rm -rf $(COMPACT_SOURCE)
	mkdir -p $(COMPACT_SOURCE)
	cp -r rtl tb design.json $(COMPACT_SOURCE)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES); do \
	  echo "applying $$patch"; patch -s -p1 -d $(COMPACT_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_source.py --design $@

# The strict model of 2.2, written again into 3.0's folder
$(COMPACT_STRICT_MODEL): $(SRAM_MODEL) scripts/sram_model_lp.py
	@mkdir -p $(@D)
	python3 scripts/sram_model_lp.py --model $< --out $@.tmp
	grep -q "read on port 1 at one edge" $@.tmp
	mv $@.tmp $@

COMPACT_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(COMPACT_SOURCE)/design.json'))['files']))")
COMPACT_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(COMPACT_SOURCE)/design.json'))['bench']['files']))")

$(BUILD)/stamps/compact_synth.sha: $(COMPACT_SOURCE)/design.json

$(COMPACT_NETLIST): $(BUILD)/stamps/compact_synth.sha
	@mkdir -p $(COMPACT_SYNTH)
	rm -rf $(COMPACT_SYNTH)/stages
	SYNTH_FIGURES="$(GRADE_FIGURES)" gatesyn tools/synth.tcl $(COMPACT_SYNTH) $(GRADE_SDC_FUNC) $(COMPACT_RTL) \
	  >$(COMPACT_SYNTH)/synth.log 2>&1 || { tail -n 40 $(COMPACT_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(COMPACT_SYNTH)/synth.log || true
	@cat $(COMPACT_SYNTH)/$(TOP).cells.txt

# BENCH
# The 3.0 bench (2.2's with REVISION's value of 3.0) at the grade's CK_CORE period, one run a
# target, with the strict model of 2.2.
COMPACT_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=',1)[1].split()[0] for a in json.load(open('$(COMPACT_SOURCE)/design.json'))['bench']['plusargs']))")
COMPACT_BENCH_RUN = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed $(SEED) \
  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(COMPACT_STRICT_MODEL)

compact-bench: $(COMPACT_SOURCE)/design.json
	@$(MAKE) --no-print-directory $(addprefix compact-bench-,$(COMPACT_RUNS))

compact-bench-%: $(COMPACT_SOURCE)/design.json $(COMPACT_STRICT_MODEL)
	@mkdir -p $(COMPACT_SIM)
	@$(COMPACT_BENCH_RUN) $(COMPACT_RTL) $(COMPACT_BENCH) --top $(BENCH_TOP) +test=$* +period_ns=$(GRADE_PERIOD) \
	  > $(COMPACT_SIM)/$*.log 2> $(COMPACT_SIM)/$*.err || { tail -n 20 $(COMPACT_SIM)/$*.log $(COMPACT_SIM)/$*.err; exit 1; }
	@! grep -q "BENCH FAIL" $(COMPACT_SIM)/$*.log && tail -n 1 $(COMPACT_SIM)/$*.log | grep -qx "BENCH PASS" \
	  || { tail -n 20 $(COMPACT_SIM)/$*.log; exit 1; }
	@grep -h "^FIGURE" $(COMPACT_SIM)/$*.log | sed "s/^/bench $*: /" || true
	@echo "bench $*: BENCH PASS"

# LAYOUT
# The released stages on 3.0's folder, netlist and the grade's constraints, with 3.0's floorplan
# script and pin table, 2.0's spare plan and 2.2's repair margins. COMPACT_PLACE_DENSITY changes the
# placement density of a second layout of the same netlist (design review, DR-C4).
COMPACT_PLACE_DENSITY ?=
# Leaf load limit, in pF by the placement estimate: in the first 3.0 layout a leaf that a spare flop
# had joined came out of routing with 1.8 times its estimated load, over the clock pin slew limit,
# and 0.085 pF cost 1.7 mW of clock power for 145 more leaf drivers (run records)
COMPACT_LEAF_LOAD := 0.09
COMPACT_INNER = $(MAKE) --no-print-directory FLOW_OUT=$(COMPACT_FLOW) PNR_NETLIST=$(COMPACT_NETLIST) \
  PNR_SDC=$(GRADE_SDC_FUNC) SDC_FUNC=$(GRADE_SDC_FUNC) SDC_DIR=$(COMPACT_SDC_DIR) \
  PNR_FLOORPLAN=flow/compact_floorplan.tcl PIN_TABLE=$(if $(wildcard $(COMPACT_PIN_TABLE)),$(abspath $(COMPACT_PIN_TABLE))) \
  SPARE_PLAN=$(abspath $(GRADE_SPARES)) ECO_SETUP_MARGIN=$(GRADE_ECO_MARGIN) \
  CLOCK_GATE_DRIVERS=1 MACRO_CLOCK_GATES=1 MACRO_GATE_TAPS=1 ECO_HOLD_MARGIN=$(LP_ECO_HOLD_MARGIN) \
  ECO_CAP_MARGIN=$(LP_ECO_CAP_MARGIN) PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) LEAF_LOAD=$(COMPACT_LEAF_LOAD)

$(COMPACT_SDC_DIR)/$(TOP).func.sdc: $(GRADE_SDC_FUNC)
	mkdir -p $(@D)
	cp $< $@

$(COMPACT_SDC_DIR)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	mkdir -p $(@D)
	cp $< $@

compact-floorplan: $(COMPACT_NETLIST) $(COMPACT_SDC_COPIES)
	$(COMPACT_INNER) floorplan
compact-place: $(COMPACT_NETLIST) $(COMPACT_SDC_COPIES)
	$(COMPACT_INNER) place
compact-cts: $(COMPACT_NETLIST) $(COMPACT_SDC_COPIES)
	$(COMPACT_INNER) cts
compact-route: $(COMPACT_NETLIST) $(COMPACT_SDC_COPIES)
	$(COMPACT_INNER) route
compact-final: $(COMPACT_NETLIST) $(COMPACT_SDC_COPIES)
	$(COMPACT_INNER) final
compact-gds: $(COMPACT_NETLIST) $(COMPACT_SDC_COPIES)
	$(COMPACT_INNER) gds
compact-views: $(COMPACT_NETLIST) $(COMPACT_SDC_COPIES)
	$(COMPACT_INNER) views
compact-picture: $(COMPACT_NETLIST) $(COMPACT_SDC_COPIES)
	$(COMPACT_INNER) pnr_picture
	@$(MAKE) --no-print-directory $(COMPACT_FLOW)/6_final_clock.png

# The final layout with the CK_CORE tree above its leaves and the macro ports' clock gates
# highlighted, drawn by OpenROAD from the DEF
$(COMPACT_FLOW)/6_final_clock.png: $(COMPACT_FLOW)/6_final.odb flow/compact_clock_picture.tcl
	FLOW_OUT=$(abspath $(COMPACT_FLOW)) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  $(PNR_SCRIPTS)/compact_clock_picture.tcl

# EQUIVALENCE
# eqcheck of the placed netlist (COMPACT_EQ_NETLIST names another stage) against 3.0's RTL, with
# 3.0's synthesis stages
COMPACT_EQ_NETLIST ?= $(COMPACT_FLOW)/3_place.v
.PHONY: compact-equivalence
compact-equivalence: $(COMPACT_NETLIST)
	$(MAKE) --no-print-directory EQ_NETLIST=$(COMPACT_EQ_NETLIST) EQ_DIR=$(COMPACT_DIR)/eq SYNTH_NETLIST=$(COMPACT_NETLIST) \
	  SYNTH_STAGES=$(COMPACT_SYNTH)/stages RTL="$(COMPACT_RTL)" -o $(COMPACT_NETLIST) equivalence

# OWN CHECKS
# The checks of tools/checks.mk on 3.0's folder, sources, constraints and period, with the strict
# model of 2.2 and 3.0's utilization target (tools/compact_checks.mk). CHECK_ variables on the command line pick the stage.
COMPACT_CHECKS = $(MAKE) --no-print-directory FLOW_OUT=$(COMPACT_FLOW) PNR_NETLIST=$(COMPACT_NETLIST) \
  SDC_FUNC=$(GRADE_SDC_FUNC) SDC_DIR=$(COMPACT_SDC_DIR) CHECKS_OUT=$(COMPACT_DIR)/checks RTL="$(COMPACT_RTL)" \
  BENCH="$(COMPACT_BENCH)" LANES16_PERIOD=$(GRADE_PERIOD) BUILD=$(BUILD) UTILIZATION_TARGET=$(COMPACT_UTILIZATION_TARGET) \
  -o $(COMPACT_NETLIST)
COMPACT_PLACED_CHECKS = CHECK_NETLIST=$(COMPACT_FLOW)/3_place.v CHECK_DEF=$(COMPACT_FLOW)/3_place.def \
  CHECK_FLOORPLAN_DEF=$(COMPACT_FLOW)/2_1_floorplan.def
COMPACT_FINAL_CHECKS = CHECK_NETLIST=$(COMPACT_FLOW)/6_final.v CHECK_DATABASE=$(COMPACT_FLOW)/6_final.odb \
  CHECK_DEF=$(COMPACT_FLOW)/6_final.def CHECK_FLOORPLAN_DEF=$(COMPACT_FLOW)/2_1_floorplan.def

# A check of tools/checks.mk on 3.0's placed or final stage, by its target's name
compact-placed-%: $(COMPACT_NETLIST) $(COMPACT_SDC_COPIES)
	$(COMPACT_CHECKS) $(COMPACT_PLACED_CHECKS) $*

compact-final-%:
	$(COMPACT_CHECKS) $(COMPACT_FINAL_CHECKS) $*

# SECOND PLACEMENT
# The same netlist placed again at another density and laid out with the same scripts through
# routing and extraction, in a folder of its own; the own clock check then holds its routed
# database to the final limits (design review, DR-C4).
COMPACT_SECOND_DENSITY ?= 0.55
COMPACT_SECOND := $(COMPACT_DIR)/second
.PHONY: compact-second compact-second-clock
compact-second: $(COMPACT_NETLIST) $(COMPACT_SDC_COPIES)
	$(MAKE) --no-print-directory COMPACT_FLOW=$(COMPACT_SECOND)/flow COMPACT_PLACE_DENSITY=$(COMPACT_SECOND_DENSITY) compact-route

compact-second-clock: compact-second
	$(MAKE) --no-print-directory FLOW_OUT=$(COMPACT_SECOND)/flow SDC_FUNC=$(GRADE_SDC_FUNC) \
	  CHECKS_OUT=$(COMPACT_SECOND)/checks CHECK_DATABASE=$(COMPACT_SECOND)/flow/5_route.odb check-clock

# SIGN-OFF
# 3.0's own configuration on its final layout, then the own checks on it, the spare pool's check
# and the equivalence of the final netlist.
COMPACT_SIGNOFF := signoff run signoff/$(TOP)_compact.toml -j $(THREADS)

.PHONY: compact-early compact-signoff compact-handoff compact-spares-check
compact-early: compact-place
	$(COMPACT_SIGNOFF) --early $(COMPACT_FLOW)/3_place.def --out $(COMPACT_DIR)/signoff/early

compact-spares-check:
	@$(MAKE) --no-print-directory SPARES_DEF=$(COMPACT_FLOW)/6_final.def SPARES_PLAN=$(COMPACT_FLOW)/spare_plan.txt \
	  spares-check

compact-signoff: compact-gds compact-views $(COMPACT_STRICT_MODEL)
	@status=0; \
	$(COMPACT_SIGNOFF) || status=1; \
	$(COMPACT_CHECKS) $(COMPACT_FINAL_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory compact-spares-check || status=1; \
	$(MAKE) --no-print-directory COMPACT_EQ_NETLIST=$(COMPACT_FLOW)/6_final.v compact-equivalence || status=1; \
	exit $$status

compact-handoff: compact-gds compact-views
	$(COMPACT_INNER) HANDOFF=$(COMPACT_DIR)/handoff handoff

# MACRO INPUT HOLD
# A report, not a check: each macro's worst input hold at ff with its clock pins' latencies, on the
# final database with the parasitics that the sign-off run extracted.
COMPACT_HOLD_SPEF ?= $(BUILD)/signoff/$(TOP)_compact/parasitics/ff_n40C_1v95.spef
.PHONY: compact-macro-hold
compact-macro-hold:
	@$(call need_file,$(COMPACT_FLOW)/6_final.odb,final database)
	@$(call need_file,$(COMPACT_HOLD_SPEF),ff parasitics)
	@mkdir -p $(COMPACT_DIR)/checks
	FLOW_OUT=$(abspath $(COMPACT_FLOW)) DATABASE=$(abspath $(COMPACT_FLOW)/6_final.odb) SDC=$(abspath $(GRADE_SDC_FUNC)) \
	  SRAM_LIB=$(abspath $(COMPACT_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib) CORNER=ff_n40C_1v95 \
	  SPEF=$(abspath $(COMPACT_HOLD_SPEF)) REPORT=$(abspath $(COMPACT_DIR)/checks/macro_hold_ff.txt) \
	  laypnr -threads 4 -no_init -no_splash -exit -log $(COMPACT_DIR)/checks/macro_hold_ff.log \
	  $(abspath scripts/macro_hold.tcl) > /dev/null
	@cat $(COMPACT_DIR)/checks/macro_hold_ff.txt
	@! grep -q "FAIL$$" $(COMPACT_DIR)/checks/macro_hold_ff.txt
