# RELEASE 4.0: THE 100 MHz SPEED GRADE OF RELEASE 3.1
# The sources are 3.1's copy (eco/, grade/, eco/metal/, power/, compact/, gating/) with the patches
# of speed/ on top: REVISION, the bench's expected REVISION, the grade's clocks, the mends of the
# input port, segment buffer and correlator, and the bench's tests of those mends. gatesyn
# synthesizes them with the grade's script at 10 ns, and laypnr lays them out from RTL in
# build/speed, in 3.1's outline, pins, macro places and grid.
SPEED_DIR := $(BUILD)/speed
SPEED_SOURCE := $(SPEED_DIR)/source
SPEED_PATCHES := $(sort $(wildcard speed/*.patch))
SPEED_SYNTH := $(SPEED_DIR)/synth
SPEED_NETLIST := $(SPEED_SYNTH)/$(TOP).v
SPEED_FLOW ?= $(SPEED_DIR)/flow
SPEED_SIM := $(SPEED_DIR)/sim
SPEED_SDC_FUNC := constraints/$(TOP)_100.func.sdc
SPEED_SDC_DIR := $(SPEED_DIR)/constraints
SPEED_SDC_COPIES := $(foreach name,func shift common,$(SPEED_SDC_DIR)/$(TOP).$(name).sdc)
SPEED_PERIOD := 10.0
SPEED_STRICT_MODEL := $(SPEED_SIM)/sky130_sram_2kbyte_1rw1r_32x512_8_strict.v
# Synthesis counts the late derate and aims at 90% of the period, against the grade's 95%. With 95%
# the 3.1 RTL placed at 10 ns left the lane products at +0.135 ns with ideal clocks, since gatesyn
# builds the lanes' 20-bit accumulate as a short carry chain that just fits its estimate; at 90% it
# builds a wider one and every class places at +0.6 ns or more.
SPEED_FIGURES ?= derate 0.05 aim 0.9
STAMP_speed_source = $(ECO_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) \
  $(GATING_PATCHES) $(SPEED_PATCHES) $(RTL) $(BENCH) design.json scripts/eco_source.py
STAMP_speed_synth = $(SPEED_SOURCE)/design.json $(sort $(wildcard $(SPEED_SOURCE)/rtl/*.sv)) $(SPEED_SDC_FUNC) \
  constraints/$(TOP).common.sdc tools/synth.tcl

.PHONY: speed-source speed-synth speed-bench
speed-source: $(SPEED_SOURCE)/design.json $(SPEED_STRICT_MODEL)
speed-synth: $(SPEED_NETLIST)

$(SPEED_SOURCE)/design.json: $(BUILD)/stamps/speed_source.sha
	rm -rf $(SPEED_SOURCE)
	mkdir -p $(SPEED_SOURCE)
	cp -r rtl tb design.json $(SPEED_SOURCE)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) $(GATING_PATCHES) \
	  $(SPEED_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(SPEED_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_source.py --design $@

$(SPEED_STRICT_MODEL): $(SRAM_MODEL) scripts/sram_model_lp.py
	@mkdir -p $(@D)
	python3 scripts/sram_model_lp.py --model $< --out $@.tmp
	grep -q "read on port 1 at one edge" $@.tmp
	mv $@.tmp $@

SPEED_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SPEED_SOURCE)/design.json'))['files']))")
SPEED_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SPEED_SOURCE)/design.json'))['bench']['files']))")

$(BUILD)/stamps/speed_synth.sha: $(SPEED_SOURCE)/design.json

$(SPEED_NETLIST): $(BUILD)/stamps/speed_synth.sha
	@mkdir -p $(SPEED_SYNTH)
	rm -rf $(SPEED_SYNTH)/stages
	SYNTH_FIGURES="$(SPEED_FIGURES)" gatesyn tools/synth.tcl $(SPEED_SYNTH) $(SPEED_SDC_FUNC) $(SPEED_RTL) \
	  >$(SPEED_SYNTH)/synth.log 2>&1 || { tail -n 40 $(SPEED_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SPEED_SYNTH)/synth.log || true
	@cat $(SPEED_SYNTH)/$(TOP).cells.txt

# BENCH
# The locked bench with 4.0's REVISION at the grade's CK_CORE period (SPEED_BENCH_PERIOD gives
# another), one run a target, with the strict model of 2.2.
SPEED_BENCH_PERIOD ?= $(SPEED_PERIOD)
SPEED_BENCH_SIM = $(SPEED_SIM)/$(SPEED_BENCH_PERIOD)
SPEED_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=',1)[1].split()[0] for a in json.load(open('$(SPEED_SOURCE)/design.json'))['bench']['plusargs']))")
SPEED_BENCH_RUN = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed $(SEED) \
  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SPEED_STRICT_MODEL)

speed-bench: $(SPEED_SOURCE)/design.json
	@$(MAKE) --no-print-directory $(addprefix speed-bench-,$(SPEED_RUNS))

speed-bench-%: $(SPEED_SOURCE)/design.json $(SPEED_STRICT_MODEL)
	@mkdir -p $(SPEED_BENCH_SIM)
	@$(SPEED_BENCH_RUN) $(SPEED_RTL) $(SPEED_BENCH) --top $(BENCH_TOP) +test=$* +period_ns=$(SPEED_BENCH_PERIOD) \
	  > $(SPEED_BENCH_SIM)/$*.log 2> $(SPEED_BENCH_SIM)/$*.err || { tail -n 20 $(SPEED_BENCH_SIM)/$*.log $(SPEED_BENCH_SIM)/$*.err; exit 1; }
	@! grep -q "BENCH FAIL" $(SPEED_BENCH_SIM)/$*.log && tail -n 1 $(SPEED_BENCH_SIM)/$*.log | grep -qx "BENCH PASS" \
	  || { tail -n 20 $(SPEED_BENCH_SIM)/$*.log; exit 1; }
	@grep -h "^FIGURE" $(SPEED_BENCH_SIM)/$*.log | sed "s/^/bench $* at $(SPEED_BENCH_PERIOD) ns: /" || true
	@echo "bench $* at $(SPEED_BENCH_PERIOD) ns: BENCH PASS"

# LAYOUT
# The released stages on 4.0's folder, netlist and constraints, with 3.1's floorplan script, pin
# table, spare plan, margins, leaf load and clock gate settings.
SPEED_PLACE_DENSITY ?=
SPEED_ECO_MARGIN := $(GATING_ECO_MARGIN)
SPEED_INNER = $(MAKE) --no-print-directory FLOW_OUT=$(SPEED_FLOW) PNR_NETLIST=$(SPEED_NETLIST) \
  PNR_SDC=$(SPEED_SDC_FUNC) SDC_FUNC=$(SPEED_SDC_FUNC) SDC_DIR=$(SPEED_SDC_DIR) \
  PNR_FLOORPLAN=flow/compact_floorplan.tcl PIN_TABLE=$(abspath $(COMPACT_PIN_TABLE)) \
  SPARE_PLAN=$(abspath $(GRADE_SPARES)) ECO_SETUP_MARGIN=$(SPEED_ECO_MARGIN) \
  CLOCK_GATE_DRIVERS=1 MACRO_CLOCK_GATES=1 MACRO_GATE_TAPS=1 ECO_HOLD_MARGIN=$(LP_ECO_HOLD_MARGIN) \
  ECO_CAP_MARGIN=$(LP_ECO_CAP_MARGIN) PLACE_DENSITY=$(SPEED_PLACE_DENSITY) LEAF_LOAD=$(COMPACT_LEAF_LOAD) \
  HOST_CHAIN_REFERENCE=check SPAN_GATES_LEFT_OUT='$(GATING_NEW_GATES)' GATE_BALANCE_PATTERN='$(GATING_NEW_GATES)' \
  GATE_DRIVERS_LEFT_OUT='$(GATING_NEW_GATES)' BALANCE_PAD_CELL=sky130_fd_sc_hd__clkbuf_4 BALANCE_PAD_STEP=0.23 \
  INNER_LOAD=0.25

$(SPEED_SDC_DIR)/$(TOP).func.sdc: $(SPEED_SDC_FUNC)
	mkdir -p $(@D)
	cp $< $@

$(SPEED_SDC_DIR)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: speed-floorplan speed-place speed-cts speed-route speed-final speed-gds speed-views
speed-floorplan: $(SPEED_NETLIST) $(SPEED_SDC_COPIES)
	$(SPEED_INNER) floorplan
speed-place: $(SPEED_NETLIST) $(SPEED_SDC_COPIES)
	$(SPEED_INNER) place
speed-cts: $(SPEED_NETLIST) $(SPEED_SDC_COPIES)
	$(SPEED_INNER) cts
speed-route: $(SPEED_NETLIST) $(SPEED_SDC_COPIES)
	$(SPEED_INNER) route
speed-final: $(SPEED_NETLIST) $(SPEED_SDC_COPIES)
	$(SPEED_INNER) final
speed-gds: $(SPEED_NETLIST) $(SPEED_SDC_COPIES)
	$(SPEED_INNER) gds
speed-views: $(SPEED_NETLIST) $(SPEED_SDC_COPIES)
	$(SPEED_INNER) views

# PATH CLASSES
# A report: the worst setup path of each class at ss, on the placed design with ideal clocks
# (SPEED_CLASS_STAGE=3_place), on the tree stage with propagated clocks (4_cts), or on the routed
# (5_route) or final (6_final) database with the router's extracted wires, or on the final one with
# sign-off's (SPEED_CLASS_STAGE=6_final SPEED_CLASS_PARASITICS=signoff), counted below SPEED_CLASS_BAR.
SPEED_CLASS_STAGE ?= 3_place
SPEED_CLASS_PARASITICS ?= router
SPEED_CLASS_BAR = $(if $(filter 3_place,$(SPEED_CLASS_STAGE)),0.6,$(if $(filter 4_cts,$(SPEED_CLASS_STAGE)),0.3,0.2))
SPEED_CLASS_SPEF = $(if $(filter 5_route 6_final,$(SPEED_CLASS_STAGE)),$(abspath $(if $(filter signoff,$(SPEED_CLASS_PARASITICS)),\
  $(BUILD)/signoff/$(TOP)_100/parasitics/ss_100C_1v60.spef,$(SPEED_FLOW)/$(SPEED_CLASS_STAGE)_ss_100C_1v60.spef)))
SPEED_CLASS_NAME = $(SPEED_CLASS_STAGE)$(if $(filter signoff,$(SPEED_CLASS_PARASITICS)),_signoff)
.PHONY: speed-classes
speed-classes:
	@$(call need_file,$(SPEED_FLOW)/$(SPEED_CLASS_STAGE).odb,database)
	@mkdir -p $(SPEED_FLOW)/checks
	FLOW_OUT=$(abspath $(SPEED_FLOW)) DATABASE=$(abspath $(SPEED_FLOW)/$(SPEED_CLASS_STAGE).odb) \
	  SDC=$(abspath $(SPEED_SDC_FUNC)) SRAM_LIB=$(abspath $(SPEED_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib) \
	  CORNER=ss_100C_1v60 TREE_BUILT=$(if $(filter 3_place,$(SPEED_CLASS_STAGE)),0,1) SPEF=$(SPEED_CLASS_SPEF) \
	  REPORT=$(abspath $(SPEED_FLOW)/checks/classes_$(SPEED_CLASS_NAME)_ss.txt) \
	  $(CHECK_ROUTER) -log $(SPEED_FLOW)/checks/classes_$(SPEED_CLASS_NAME).log $(abspath scripts/path_classes.tcl) > /dev/null
	python3 scripts/path_classes.py --below $(SPEED_CLASS_BAR) $(SPEED_FLOW)/checks/classes_$(SPEED_CLASS_NAME)_ss.txt

# CLOCK TREES AT THE TREE STAGE
# The placement estimate at ss against 4.0's tree-stage budget (insertion 2.9, 2.9 and 2.4 ns, skew
# 0.49 ns), on the release placement or, with SPEED_FLOW, on another.
speed-clock-budget: CLOCK_BUDGET := tree-4.0
speed-clock-budget: SDC_FUNC := $(SPEED_SDC_FUNC)
speed-clock-budget: CHECK_SRAM_LIB := $(SPEED_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
.PHONY: speed-clock-budget
speed-clock-budget:
	@$(call need_file,$(SPEED_FLOW)/4_cts.odb,clock tree database)
	@$(call need_file,$(CHECK_SRAM_LIB),macro timing view)
	@$(call clock_check,$(SPEED_FLOW)/4_cts.odb,ss_100C_1v60,$(SPEED_FLOW)/checks/4_cts_ss_100C_1v60_tree.log,)

# EQUIVALENCE
# eqcheck of the placed netlist (SPEED_EQ_NETLIST names another stage) against 4.0's RTL, with
# 4.0's synthesis stages
SPEED_EQ_NETLIST ?= $(SPEED_FLOW)/3_place.v
.PHONY: speed-equivalence
speed-equivalence: $(SPEED_NETLIST)
	$(MAKE) --no-print-directory EQ_NETLIST=$(SPEED_EQ_NETLIST) EQ_DIR=$(SPEED_DIR)/eq SYNTH_NETLIST=$(SPEED_NETLIST) \
	  SYNTH_STAGES=$(SPEED_SYNTH)/stages RTL="$(SPEED_RTL)" -o $(SPEED_NETLIST) equivalence

# OWN CHECKS
# The checks of tools/checks.mk on 4.0's folder, sources, constraints and period, with 3.0's
# utilization target. CHECK_ variables on the command line pick the stage.
SPEED_CHECKS = $(MAKE) --no-print-directory FLOW_OUT=$(SPEED_FLOW) PNR_NETLIST=$(SPEED_NETLIST) \
  SDC_FUNC=$(SPEED_SDC_FUNC) SDC_DIR=$(SPEED_SDC_DIR) CHECKS_OUT=$(SPEED_DIR)/checks RTL="$(SPEED_RTL)" \
  BENCH="$(SPEED_BENCH)" LANES16_PERIOD=$(SPEED_PERIOD) BUILD=$(BUILD) UTILIZATION_TARGET=$(COMPACT_UTILIZATION_TARGET) \
  -o $(SPEED_NETLIST)
SPEED_PLACED_CHECKS = CHECK_NETLIST=$(SPEED_FLOW)/3_place.v CHECK_DEF=$(SPEED_FLOW)/3_place.def \
  CHECK_FLOORPLAN_DEF=$(SPEED_FLOW)/2_1_floorplan.def
SPEED_FINAL_CHECKS = CHECK_NETLIST=$(SPEED_FLOW)/6_final.v CHECK_DATABASE=$(SPEED_FLOW)/6_final.odb \
  CHECK_DEF=$(SPEED_FLOW)/6_final.def CHECK_FLOORPLAN_DEF=$(SPEED_FLOW)/2_1_floorplan.def

speed-placed-%: $(SPEED_NETLIST) $(SPEED_SDC_COPIES)
	$(SPEED_CHECKS) $(SPEED_PLACED_CHECKS) $*

speed-final-%:
	$(SPEED_CHECKS) $(SPEED_FINAL_CHECKS) $*

# PICTURES
# The whole block, and the register gates with their registers drawn over it, by OpenROAD from the DEF
.PHONY: speed-picture
speed-picture: $(SPEED_NETLIST) $(SPEED_SDC_COPIES)
	$(SPEED_INNER) pnr_picture
	@$(MAKE) --no-print-directory $(SPEED_FLOW)/6_final_gates.png

$(SPEED_FLOW)/6_final_gates.png: $(SPEED_FLOW)/6_final.odb flow/gating_picture.tcl
	FLOW_OUT=$(abspath $(SPEED_FLOW)) GATE_PATTERN='$(GATING_NEW_GATES)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(PNR_SCRIPTS)/gating_picture.tcl

# SECOND PLACEMENT
# The same netlist placed at another density and laid out with the same scripts in a folder of its
# own. Its tree stage is held to 4.0's tree-stage budget before routing, and its routed database to
# the final limits by the own clock check.
SPEED_SECOND_DENSITY ?= 0.55
SPEED_SECOND := $(SPEED_DIR)/second
.PHONY: speed-second-cts speed-second speed-second-clock
speed-second-cts: $(SPEED_NETLIST) $(SPEED_SDC_COPIES)
	$(MAKE) --no-print-directory SPEED_FLOW=$(SPEED_SECOND)/flow SPEED_PLACE_DENSITY=$(SPEED_SECOND_DENSITY) speed-cts
	$(MAKE) --no-print-directory SPEED_FLOW=$(SPEED_SECOND)/flow speed-clock-budget

speed-second: speed-second-cts
	$(MAKE) --no-print-directory SPEED_FLOW=$(SPEED_SECOND)/flow SPEED_PLACE_DENSITY=$(SPEED_SECOND_DENSITY) speed-route

speed-second-clock: speed-second
	$(MAKE) --no-print-directory FLOW_OUT=$(SPEED_SECOND)/flow SDC_FUNC=$(SPEED_SDC_FUNC) \
	  CHECKS_OUT=$(SPEED_SECOND)/checks CHECK_DATABASE=$(SPEED_SECOND)/flow/5_route.odb check-clock

# SIGN-OFF
# 4.0's own configuration on its final layout, whose frozen outline and pins come from 3.1's final
# DEF, then the own checks, the register gate enables on the extracted wires, the spare pool's check,
# the floorplan check, the equivalence of the final netlist, the gate proofs on 4.0's sources with
# every bad copy, the patch proofs, the bench at 9.99 and 10.01 ns, and the mend's tests at 14 and 16
# lanes and on the sources without the mend.
SPEED_SIGNOFF := signoff run signoff/$(TOP)_100.toml -j $(THREADS)

.PHONY: speed-early speed-signoff speed-handoff speed-spares-check speed-macro-hold
speed-early: speed-place
	$(SPEED_SIGNOFF) --early $(SPEED_FLOW)/3_place.def --out $(SPEED_DIR)/signoff/early

speed-spares-check:
	@$(MAKE) --no-print-directory SPARES_DEF=$(SPEED_FLOW)/6_final.def SPARES_PLAN=$(SPEED_FLOW)/spare_plan.txt \
	  spares-check

speed-signoff: speed-gds speed-views $(SPEED_STRICT_MODEL) gating-gds
	@status=0; \
	$(SPEED_SIGNOFF) || status=1; \
	$(SPEED_CHECKS) $(SPEED_FINAL_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory SPEED_ENABLE_STAGE=6_final speed-enable-check || status=1; \
	$(MAKE) --no-print-directory speed-spares-check || status=1; \
	$(MAKE) --no-print-directory speed-reference-check speed-floorplan-check || status=1; \
	$(MAKE) --no-print-directory SPEED_EQ_NETLIST=$(SPEED_FLOW)/6_final.v speed-equivalence || status=1; \
	$(MAKE) --no-print-directory -j4 proof-speed-gating proof-speed-gating-bad proof-speed-patches \
	  proof-speed-patches-bad proof-speed-lag-quiet proof-speed-lag-quiet-bad || status=1; \
	$(MAKE) --no-print-directory speed-bench-off-period || status=1; \
	$(MAKE) --no-print-directory speed-mend-bench speed-mend-bad || status=1; \
	exit $$status

speed-handoff: speed-gds speed-views
	$(SPEED_INNER) HANDOFF=$(SPEED_DIR)/handoff handoff

# MACRO INPUT HOLD
# A report, not a check, as for 3.0 and 3.1
SPEED_HOLD_SPEF ?= $(BUILD)/signoff/$(TOP)_100/parasitics/ff_n40C_1v95.spef
speed-macro-hold:
	@$(call need_file,$(SPEED_FLOW)/6_final.odb,final database)
	@$(call need_file,$(SPEED_HOLD_SPEF),ff parasitics)
	@mkdir -p $(SPEED_DIR)/checks
	FLOW_OUT=$(abspath $(SPEED_FLOW)) DATABASE=$(abspath $(SPEED_FLOW)/6_final.odb) SDC=$(abspath $(SPEED_SDC_FUNC)) \
	  SRAM_LIB=$(abspath $(SPEED_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib) CORNER=ff_n40C_1v95 \
	  SPEF=$(abspath $(SPEED_HOLD_SPEF)) REPORT=$(abspath $(SPEED_DIR)/checks/macro_hold_ff.txt) \
	  laypnr -threads 4 -no_init -no_splash -exit -log $(SPEED_DIR)/checks/macro_hold_ff.log \
	  $(abspath scripts/macro_hold.tcl) > /dev/null
	@cat $(SPEED_DIR)/checks/macro_hold_ff.txt
	@! grep -q "FAIL$$" $(SPEED_DIR)/checks/macro_hold_ff.txt

# GATED GROUPS AGAINST 3.1
# A report: each of 3.1's gated groups in 4.0's sign-off run against 3.1's (R30) and 3.0's, by flop
# and gate power from the instance tables.
.PHONY: speed-savings
speed-savings:
	@mkdir -p $(SPEED_DIR)/checks
	python3 scripts/gating_savings.py --before $(BUILD)/signoff/$(TOP)_gated/power/instances.tsv \
	  --after $(BUILD)/signoff/$(TOP)_100/power/instances.tsv --releases 3.1 4.0 > $(SPEED_DIR)/checks/savings_3_1.txt; \
	  status=$$?; cat $(SPEED_DIR)/checks/savings_3_1.txt; exit $$status
	python3 scripts/gating_savings.py --before $(BUILD)/signoff/$(TOP)_compact/power/instances.tsv \
	  --after $(BUILD)/signoff/$(TOP)_100/power/instances.tsv --releases 3.0 4.0 > $(SPEED_DIR)/checks/savings_3_0.txt; \
	  status=$$?; cat $(SPEED_DIR)/checks/savings_3_0.txt; exit $$status

# CELLS AND AREA BY UNIT
# A report: 4.0's and 3.1's final DEFs by unit. The bad input is 4.0's DEF cut inside its
# components, which must fail.
UNIT_AREA = python3 scripts/unit_area.py --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef --def
.PHONY: speed-unit-area speed-unit-area-bad
speed-unit-area:
	@mkdir -p $(SPEED_DIR)/checks
	$(UNIT_AREA) $(SPEED_FLOW)/6_final.def > $(SPEED_DIR)/checks/unit_area_4_0.txt; status=$$?; \
	  cat $(SPEED_DIR)/checks/unit_area_4_0.txt; exit $$status
	$(UNIT_AREA) $(GATING_FLOW)/6_final.def > $(SPEED_DIR)/checks/unit_area_3_1.txt; status=$$?; \
	  cat $(SPEED_DIR)/checks/unit_area_3_1.txt; exit $$status

speed-unit-area-bad:
	@mkdir -p $(SPEED_CHECK_BAD)
	sed '/^END COMPONENTS/,$$d' $(SPEED_FLOW)/6_final.def > $(SPEED_CHECK_BAD)/cut_components.def
	@$(call expect_failure,$(UNIT_AREA) $(SPEED_CHECK_BAD)/cut_components.def,$(SPEED_CHECK_BAD)/cut_components.txt,^unit area: \S+ has no END COMPONENTS FAIL$$)
