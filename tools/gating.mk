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

# LAYOUT
# The released stages on 3.1's folder and netlist with 3.0's floorplan script, pin table, spare
# plan, repair margins and leaf load. Two settings only 3.1 gives: the CK_HOST root chain is sized
# on the own clock check's figure, and the register gates that 3.1 adds do not set the span of the
# builder's middle. GATING_PLACE_DENSITY changes the placement density of the second placement.
GATING_PLACE_DENSITY ?=
# The ECO rounds repair setup to +0.25 ns, against the grade's +0.15 ns, so that every path class
# keeps +0.2 ns at sign-off's extraction: with +0.15 ns the detector's class ended at +0.144 ns.
GATING_ECO_MARGIN := 0.25
GATING_NEW_GATES := [./]u_\w*(load|word)_gate[./]u_cell
GATING_INNER = $(MAKE) --no-print-directory FLOW_OUT=$(GATING_FLOW) PNR_NETLIST=$(GATING_NETLIST) \
  PNR_SDC=$(GRADE_SDC_FUNC) SDC_FUNC=$(GRADE_SDC_FUNC) SDC_DIR=$(GATING_SDC_DIR) \
  PNR_FLOORPLAN=flow/compact_floorplan.tcl PIN_TABLE=$(abspath $(COMPACT_PIN_TABLE)) \
  SPARE_PLAN=$(abspath $(GRADE_SPARES)) ECO_SETUP_MARGIN=$(GATING_ECO_MARGIN) \
  CLOCK_GATE_DRIVERS=1 MACRO_CLOCK_GATES=1 MACRO_GATE_TAPS=1 ECO_HOLD_MARGIN=$(LP_ECO_HOLD_MARGIN) \
  ECO_CAP_MARGIN=$(LP_ECO_CAP_MARGIN) PLACE_DENSITY=$(GATING_PLACE_DENSITY) LEAF_LOAD=$(COMPACT_LEAF_LOAD) \
  HOST_CHAIN_REFERENCE=check SPAN_GATES_LEFT_OUT='$(GATING_NEW_GATES)' GATE_BALANCE_PATTERN='$(GATING_NEW_GATES)' \
  GATE_DRIVERS_LEFT_OUT='$(GATING_NEW_GATES)' BALANCE_PAD_CELL=sky130_fd_sc_hd__clkbuf_4 BALANCE_PAD_STEP=0.23 \
  INNER_LOAD=0.25

$(GATING_SDC_DIR)/$(TOP).func.sdc: $(GRADE_SDC_FUNC)
	mkdir -p $(@D)
	cp $< $@

$(GATING_SDC_DIR)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: gating-floorplan gating-place gating-cts gating-route gating-final gating-gds gating-views gating-picture
gating-floorplan: $(GATING_NETLIST) $(GATING_SDC_COPIES)
	$(GATING_INNER) floorplan
gating-place: $(GATING_NETLIST) $(GATING_SDC_COPIES)
	$(GATING_INNER) place
gating-cts: $(GATING_NETLIST) $(GATING_SDC_COPIES)
	$(GATING_INNER) cts
gating-route: $(GATING_NETLIST) $(GATING_SDC_COPIES)
	$(GATING_INNER) route
gating-final: $(GATING_NETLIST) $(GATING_SDC_COPIES)
	$(GATING_INNER) final
gating-gds: $(GATING_NETLIST) $(GATING_SDC_COPIES)
	$(GATING_INNER) gds
gating-views: $(GATING_NETLIST) $(GATING_SDC_COPIES)
	$(GATING_INNER) views

# EQUIVALENCE
# eqcheck of the placed netlist (GATING_EQ_NETLIST names another stage) against 3.1's RTL, with
# 3.1's synthesis stages
GATING_EQ_NETLIST ?= $(GATING_FLOW)/3_place.v
.PHONY: gating-equivalence
gating-equivalence: $(GATING_NETLIST)
	$(MAKE) --no-print-directory EQ_NETLIST=$(GATING_EQ_NETLIST) EQ_DIR=$(GATING_DIR)/eq SYNTH_NETLIST=$(GATING_NETLIST) \
	  SYNTH_STAGES=$(GATING_SYNTH)/stages RTL="$(GATING_RTL)" -o $(GATING_NETLIST) equivalence

# OWN CHECKS
# The checks of tools/checks.mk on 3.1's folder, sources, constraints and period, with 3.0's
# utilization target. CHECK_ variables on the command line pick the stage.
GATING_CHECKS = $(MAKE) --no-print-directory FLOW_OUT=$(GATING_FLOW) PNR_NETLIST=$(GATING_NETLIST) \
  SDC_FUNC=$(GRADE_SDC_FUNC) SDC_DIR=$(GATING_SDC_DIR) CHECKS_OUT=$(GATING_DIR)/checks RTL="$(GATING_RTL)" \
  BENCH="$(GATING_BENCH)" LANES16_PERIOD=$(GRADE_PERIOD) BUILD=$(BUILD) UTILIZATION_TARGET=$(COMPACT_UTILIZATION_TARGET) \
  -o $(GATING_NETLIST)
GATING_PLACED_CHECKS = CHECK_NETLIST=$(GATING_FLOW)/3_place.v CHECK_DEF=$(GATING_FLOW)/3_place.def \
  CHECK_FLOORPLAN_DEF=$(GATING_FLOW)/2_1_floorplan.def
GATING_FINAL_CHECKS = CHECK_NETLIST=$(GATING_FLOW)/6_final.v CHECK_DATABASE=$(GATING_FLOW)/6_final.odb \
  CHECK_DEF=$(GATING_FLOW)/6_final.def CHECK_FLOORPLAN_DEF=$(GATING_FLOW)/2_1_floorplan.def

gating-placed-%: $(GATING_NETLIST) $(GATING_SDC_COPIES)
	$(GATING_CHECKS) $(GATING_PLACED_CHECKS) $*

gating-final-%:
	$(GATING_CHECKS) $(GATING_FINAL_CHECKS) $*

# LOAD ENABLE GROUPS
# The measurement that chose 3.1's groups: every register group of 3.0 that shares a load enable,
# from 3.0's final netlist and layout and its sign-off run's activity and instance power.
GATING_TABLE_DIR := $(GATING_DIR)/table
GATING_TABLE_BAD := $(GATING_TABLE_DIR)/bad
GATING_TABLE_RUN := $(BUILD)/signoff/$(TOP)_compact
GATING_TABLE = python3 scripts/gating_groups.py --netlist $(COMPACT_FLOW)/6_final.v --def $(COMPACT_FLOW)/6_final.def \
  --report $(GATING_TABLE_RUN)/report.json --config signoff/$(TOP)_compact.toml

.PHONY: gating-table gating-table-bad
gating-table:
	mkdir -p $(GATING_TABLE_DIR)
	$(GATING_TABLE) --instances $(GATING_TABLE_RUN)/power/instances.tsv \
	  --activity $(GATING_TABLE_RUN)/activity/activity.tcl --out $(GATING_TABLE_DIR)/groups_3_0.txt

# Copies of 3.0's run in which the enable net of the table's top group has lost its activity lines,
# or one scan flop has lost its row in the instance table.
gating-table-bad: gating-table
	rm -rf $(GATING_TABLE_BAD)
	python3 scripts/broken_copy.py no-enable-activity --groups $(GATING_TABLE_DIR)/groups_3_0.txt \
	  --netlist $(COMPACT_FLOW)/6_final.v --activity $(GATING_TABLE_RUN)/activity/activity.tcl \
	  --out $(GATING_TABLE_BAD)/activity.tcl
	@$(call expect_failure,$(GATING_TABLE) --instances $(GATING_TABLE_RUN)/power/instances.tsv \
	  --activity $(GATING_TABLE_BAD)/activity.tcl,$(GATING_TABLE_BAD)/top_enable.txt,^gating groups: enable net [^ ]+ has no activity line \(driver pin [^ ]+\) FAIL$$)
	python3 scripts/broken_copy.py missing-flop-row --table $(GATING_TABLE_RUN)/power/instances.tsv \
	  --out $(GATING_TABLE_BAD)/instances.tsv
	@$(call expect_failure,$(GATING_TABLE) --instances $(GATING_TABLE_BAD)/instances.tsv \
	  --activity $(GATING_TABLE_RUN)/activity/activity.tcl,$(GATING_TABLE_BAD)/flop_row.txt,^gating groups: flop [^ ]+ has no row in [^ ]+/instances.tsv FAIL$$)

# PICTURES
# The whole block, and the new gates with their registers drawn over it, by OpenROAD from the DEF
.PHONY: gating-picture
gating-picture: $(GATING_NETLIST) $(GATING_SDC_COPIES)
	$(GATING_INNER) pnr_picture
	@$(MAKE) --no-print-directory $(GATING_FLOW)/6_final_gates.png

$(GATING_FLOW)/6_final_gates.png: $(GATING_FLOW)/6_final.odb flow/gating_picture.tcl
	FLOW_OUT=$(abspath $(GATING_FLOW)) GATE_PATTERN='$(GATING_NEW_GATES)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(PNR_SCRIPTS)/gating_picture.tcl

# SECOND PLACEMENT
# The same netlist placed at another density and laid out with the same scripts in a folder of its
# own. Its tree stage is held to the tree-stage budget before routing, and its routed database to the
# final limits by the own clock check.
GATING_SECOND_DENSITY ?= 0.55
GATING_SECOND := $(GATING_DIR)/second
.PHONY: gating-second-cts gating-second gating-second-clock
gating-second-cts: $(GATING_NETLIST) $(GATING_SDC_COPIES)
	$(MAKE) --no-print-directory GATING_FLOW=$(GATING_SECOND)/flow GATING_PLACE_DENSITY=$(GATING_SECOND_DENSITY) gating-cts
	$(MAKE) --no-print-directory GATING_FLOW=$(GATING_SECOND)/flow gating-clock-budget

gating-second: gating-second-cts
	$(MAKE) --no-print-directory GATING_FLOW=$(GATING_SECOND)/flow GATING_PLACE_DENSITY=$(GATING_SECOND_DENSITY) gating-route

gating-second-clock: gating-second
	$(MAKE) --no-print-directory FLOW_OUT=$(GATING_SECOND)/flow SDC_FUNC=$(GRADE_SDC_FUNC) \
	  CHECKS_OUT=$(GATING_SECOND)/checks CHECK_DATABASE=$(GATING_SECOND)/flow/5_route.odb check-clock

# SIGN-OFF
# 3.1's own configuration on its final layout, whose frozen outline and pins come from 3.0's final
# DEF, then the own checks, the gate enables on the extracted wires, the spare pool's check, the
# equivalence of the final netlist and the unit proofs of the gates with every bad copy.
GATING_SIGNOFF := signoff run signoff/$(TOP)_gated.toml -j $(THREADS)

.PHONY: gating-early gating-signoff gating-handoff gating-spares-check gating-macro-hold
gating-early: gating-place
	$(GATING_SIGNOFF) --early $(GATING_FLOW)/3_place.def --out $(GATING_DIR)/signoff/early

gating-spares-check:
	@$(MAKE) --no-print-directory SPARES_DEF=$(GATING_FLOW)/6_final.def SPARES_PLAN=$(GATING_FLOW)/spare_plan.txt \
	  spares-check

gating-signoff: gating-gds gating-views $(GATING_STRICT_MODEL) compact-gds
	@status=0; \
	$(GATING_SIGNOFF) || status=1; \
	$(GATING_CHECKS) $(GATING_FINAL_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory GATING_ENABLE_STAGE=6_final gating-enable-check || status=1; \
	$(MAKE) --no-print-directory gating-spares-check || status=1; \
	$(MAKE) --no-print-directory gating-reference-check gating-floorplan-check || status=1; \
	$(MAKE) --no-print-directory GATING_EQ_NETLIST=$(GATING_FLOW)/6_final.v gating-equivalence || status=1; \
	$(MAKE) --no-print-directory -j4 proof-gating proof-gating-bad || status=1; \
	exit $$status

gating-handoff: gating-gds gating-views
	$(GATING_INNER) HANDOFF=$(GATING_DIR)/handoff handoff

# MACRO INPUT HOLD
# A report, not a check, as for 3.0
GATING_HOLD_SPEF ?= $(BUILD)/signoff/$(TOP)_gated/parasitics/ff_n40C_1v95.spef
gating-macro-hold:
	@$(call need_file,$(GATING_FLOW)/6_final.odb,final database)
	@$(call need_file,$(GATING_HOLD_SPEF),ff parasitics)
	@mkdir -p $(GATING_DIR)/checks
	FLOW_OUT=$(abspath $(GATING_FLOW)) DATABASE=$(abspath $(GATING_FLOW)/6_final.odb) SDC=$(abspath $(GRADE_SDC_FUNC)) \
	  SRAM_LIB=$(abspath $(GATING_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib) CORNER=ff_n40C_1v95 \
	  SPEF=$(abspath $(GATING_HOLD_SPEF)) REPORT=$(abspath $(GATING_DIR)/checks/macro_hold_ff.txt) \
	  laypnr -threads 4 -no_init -no_splash -exit -log $(GATING_DIR)/checks/macro_hold_ff.log \
	  $(abspath scripts/macro_hold.tcl) > /dev/null
	@cat $(GATING_DIR)/checks/macro_hold_ff.txt
	@! grep -q "FAIL$$" $(GATING_DIR)/checks/macro_hold_ff.txt

# UNIT PROOFS
# Each gated unit of 3.1 against 3.0 by k-induction, one proof a unit and clock: every register of
# the gated copy loads as the original's in every cycle. Each bad copy narrows one gate's enable
# and must end in a counterexample from reset. The proofs are independent and run side by side
# under make -j. Each runs its base case and induction in turn, and keeps out of make's job slots,
# so that make -j4 runs four solvers at most.
GATING_PROOF_DIR := $(BUILD)/proofs/gating
GATING_UNITS := rsc_async_fifo rsc_input_port rsc_lag_correlator rsc_segment_buffer rsc_peak_unit rsc_result_port \
  rsc_register_port_core rsc_register_port_host
GATING_BAD := rsc_async_fifo:fifo-word-decode rsc_async_fifo:fifo-first-lap rsc_lag_correlator:preload-step \
  rsc_segment_buffer:index-decode rsc_peak_unit:forward-slot rsc_result_port:hold-late \
  rsc_register_port_core:table-data-read rsc_register_port_host:host-operand
GATING_BAD_CASES := $(foreach pair,$(GATING_BAD),$(lastword $(subst :, ,$(pair))))
GATING_CI_BAD := fifo-word-decode fifo-first-lap host-operand

GATING_COPIES = python3 tests/gating/unit_copies.py --unit $(1) --original $(COMPACT_SOURCE)/rtl \
  --gated $(GATING_SOURCE)/rtl --out $(GATING_PROOF_DIR)/$(1)/$(2)$(if $(3), --narrow $(3))
GATING_PROOF = MAKEFLAGS= timeout 660 sby -f -j 1 -d $(GATING_PROOF_DIR)/$(1)/$(2)/run \
  $(GATING_PROOF_DIR)/$(1)/$(2)/unit_proof.sby
gating_unit = $(firstword $(subst :, ,$(filter %:$(1),$(GATING_BAD))))
gating_proof = $(call GATING_COPIES,$(1),good) && \
  { $(call GATING_PROOF,$(1),good) > $(GATING_PROOF_DIR)/$(1)/good.log 2>&1; status=$$?; \
  grep -E 'summary|DONE|ERROR' $(GATING_PROOF_DIR)/$(1)/good.log; \
  [ $$status -eq 0 ] && grep -q 'summary: successful proof by k-induction' $(GATING_PROOF_DIR)/$(1)/good.log; }
gating_proof_bad = $(call GATING_COPIES,$(1),$(2),$(2)) && \
  $(call expect_failure,$(call GATING_PROOF,$(1),$(2)),$(GATING_PROOF_DIR)/$(1)/$(2).log,summary: counterexample trace \[basecase\])

.PHONY: proof-gating proof-gating-bad proof-gating-ci-bad $(addprefix proof-gating-,$(GATING_UNITS)) \
  $(addprefix proof-gating-bad-,$(GATING_BAD_CASES))
proof-gating: $(addprefix proof-gating-,$(GATING_UNITS))
proof-gating-bad: $(addprefix proof-gating-bad-,$(GATING_BAD_CASES))
proof-gating-ci-bad: $(addprefix proof-gating-bad-,$(GATING_CI_BAD))

$(addprefix proof-gating-,$(GATING_UNITS)): proof-gating-%: $(COMPACT_SOURCE)/design.json $(GATING_SOURCE)/design.json
	@$(call gating_proof,$*)

$(addprefix proof-gating-bad-,$(GATING_BAD_CASES)): proof-gating-bad-%: $(COMPACT_SOURCE)/design.json \
  $(GATING_SOURCE)/design.json
	@$(call gating_proof_bad,$(call gating_unit,$*),$*)
