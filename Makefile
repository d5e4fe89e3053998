# Pampanga-RSC build. Tool invocations live in tools/*.mk; this file orders the stages.

SHELL := /bin/bash
TOP := pampanga_rsc
BUILD := build
THREADS ?= 4

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SDC_FUNC := constraints/$(TOP).func.sdc
SDC_SHIFT := constraints/$(TOP).shift.sdc

.PHONY: all help synth floorplan place signoff handoff early ci bench floorplan_check_bad
all: place

help:
	@echo "make synth | place | gds | handoff | bench | early | ci | signoff"

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each make writes its own
# temporary file, since two sign-off targets started side by side read the same stamps.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@cat $(STAMP_$*) | sha256sum > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv $@.$$$$.new $@; fi

FORCE:

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/equivalence.mk
include tools/checks.mk
include tools/eco.mk
include tools/grade.mk
include tools/metal.mk
include tools/lp.mk
include tools/lp_model.mk
include tools/compact.mk
include tools/compact_checks.mk
include tools/gating.mk
include tools/gating_checks.mk
include tools/speed.mk
include tools/speed_checks.mk
include tools/speed_proofs.mk
include tools/speed_bench.mk

# SIGN-OFF
SIGNOFF := signoff run signoff/$(TOP).toml -j $(THREADS)

early: $(FLOW_OUT)/3_place.odb
	$(SIGNOFF) --early $(FLOW_OUT)/3_place.def --out $(BUILD)/signoff/early

# A copy of the placed design with one segment macro turned, which the floorplan check must refuse.
floorplan_check_bad: $(FLOW_OUT)/3_place.odb
	mkdir -p $(BUILD)/flow_bad
	python3 scripts/broken_copy.py turned-macro --def $(FLOW_OUT)/3_place.def --macro u_segbuf.u_ref1 --from FS --to N \
	  --out $(BUILD)/flow_bad/3_place.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/flow_bad/3_place.def --flow flow > $(BUILD)/flow_bad/check.log 2>&1
	grep -q "FAIL: u_segbuf.u_ref1 has orientation N" $(BUILD)/flow_bad/check.log
	@echo "floorplan check refused the turned macro"

# The whole sign-off: the command on the final layout, then the project's own checks on it.
FINAL_CHECKS := CHECK_NETLIST=$(FLOW_OUT)/6_final.v CHECK_DATABASE=$(FLOW_OUT)/6_final.odb \
  CHECK_DEF=$(FLOW_OUT)/6_final.def CHECK_FLOORPLAN_DEF=$(FLOW_OUT)/2_1_floorplan.def

signoff: $(FLOW_OUT)/6_final.gds views
	@status=0; \
	$(SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory $(FINAL_CHECKS) checks || status=1; \
	exit $$status

# RELEASE 1.1 PATCH
# The units whose RTL the patches of eco/ change. The patch generator decides every register of
# these by proof, and fails if random patterns show a change anywhere else.
ECO_SCOPE := u_input

# RELEASE 1.1 SIGN-OFF
# The ECO's own configuration on its final layout, then the own checks on it with the patched RTL
# and bench. The bad inputs of the checks read the stages of release 1.0, which the ECO shares.
ECO_SIGNOFF := signoff run signoff/$(TOP)_eco.toml -j $(THREADS)
ECO_FINAL_CHECKS = CHECK_NETLIST=$(ECO_FLOW)/6_final.v CHECK_DATABASE=$(ECO_FLOW)/6_final.odb \
  CHECK_DEF=$(ECO_FLOW)/6_final.def CHECK_FLOORPLAN_DEF=$(FLOW_OUT)/2_1_floorplan.def CHECKS_OUT=$(ECO_DIR)/checks \
  RTL="$(ECO_RTL)" BENCH="$(ECO_BENCH)" MODEL_CHECK_FLOW=$(ECO_FLOW) SDC_CHECK_FLOW=$(ECO_FLOW)

.PHONY: eco-signoff eco-views eco-handoff
eco-signoff: $(ECO_FLOW)/6_final.gds $(ECO_SOURCE)/design.json $(SRAM_STRICT_MODEL) $(ECO_FLOW)/views.stamp
	@status=0; \
	$(ECO_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory $(ECO_FINAL_CHECKS) checks || status=1; \
	exit $$status

# RELEASE 1.1 VIEWS
# The view rules of the released flow, run on the ECO's folder. The ECO's final database is made by
# its own stages, so the inner make must not remake it, and the views are written again whenever it
# changes.
ECO_INNER = $(MAKE) --no-print-directory FLOW_OUT=$(ECO_FLOW) -o $(ECO_FLOW)/6_final.odb -o $(ECO_FLOW)/6_final.gds
ECO_VIEW_FILES = $(ECO_FLOW)/$(TOP).lef $(ECO_FLOW)/$(TOP)_*.lib $(ECO_FLOW)/$(TOP).*.model.sdc $(ECO_FLOW)/arrivals

$(ECO_FLOW)/views.stamp: $(ECO_FLOW)/6_final.odb flow/views.tcl flow/arrivals.tcl scripts/timing_model.py \
  scripts/handoff_sdc.py $(wildcard constraints/*.sdc)
	rm -rf $(ECO_VIEW_FILES)
	$(ECO_INNER) views
	touch $@

eco-views: $(ECO_FLOW)/views.stamp

eco-handoff: $(ECO_FLOW)/views.stamp $(ECO_FLOW)/6_final.gds
	$(ECO_INNER) HANDOFF=$(ECO_DIR)/handoff handoff

# RELEASE 2.0 SIGN-OFF
# The grade's own configuration on its final layout, then the own checks on it with the grade's
# sources, constraints and period, and the spare pool's check. The drop-in table of the
# configuration starts from the final layout of release 1.0.
GRADE_SIGNOFF := signoff run signoff/$(TOP)_90.toml -j $(THREADS)
GRADE_FINAL_CHECKS = CHECK_NETLIST=$(GRADE_FLOW)/6_final.v CHECK_DATABASE=$(GRADE_FLOW)/6_final.odb \
  CHECK_DEF=$(GRADE_FLOW)/6_final.def CHECK_FLOORPLAN_DEF=$(GRADE_FLOW)/2_1_floorplan.def
GRADE_PLACED_CHECKS = CHECK_NETLIST=$(GRADE_FLOW)/3_place.v CHECK_DEF=$(GRADE_FLOW)/3_place.def \
  CHECK_FLOORPLAN_DEF=$(GRADE_FLOW)/2_1_floorplan.def

.PHONY: grade-early grade-signoff grade-handoff grade-floorplan-check
# A check of tools/checks.mk on the grade's final stage, by its target's name
grade-final-%:
	$(GRADE_CHECKS) $(GRADE_FINAL_CHECKS) $*

grade-early: grade-place
	$(GRADE_SIGNOFF) --early $(GRADE_FLOW)/3_place.def --out $(GRADE_DIR)/signoff/early

grade-floorplan-check: grade-place
	python3 scripts/check_floorplan.py --def $(GRADE_FLOW)/3_place.def --flow flow
	python3 scripts/pin_table.py --def $(GRADE_FLOW)/3_place.def --table $(GRADE_PIN_TABLE) --check

grade-signoff: grade-gds grade-views $(SRAM_STRICT_MODEL) $(FLOW_OUT)/6_final.odb
	@status=0; \
	$(GRADE_SIGNOFF) || status=1; \
	$(GRADE_CHECKS) $(GRADE_FINAL_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory SPARES_DEF=$(GRADE_FLOW)/6_final.def spares-check || status=1; \
	exit $$status

grade-handoff: grade-gds grade-views
	$(GRADE_INNER) HANDOFF=$(GRADE_DIR)/handoff handoff

# SPARE CELLS
# The grade's spare pool on a placed or later design, against the plan that the placement wrote
# beside it, and the free spares listed for a metal-only ECO. A metal ECO's database is checked
# with the list of the spares that it took (SPARES_TAKEN).
SPARES_DEF ?= $(GRADE_FLOW)/4_cts.def
SPARES_PLAN ?= $(dir $(SPARES_DEF))spare_plan.txt
SPARES_TAKEN ?=
SPARES_BAD := $(GRADE_DIR)/checks/bad
SPARES_OPTIONS = $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))

.PHONY: spares-check spares-check-bad spares-check-taken-bad spares-list
spares-check:
	@$(call need_file,$(SPARES_DEF),spare DEF)
	@$(call need_file,$(SPARES_PLAN),spare plan)
	python3 scripts/spare_list.py --def $(SPARES_DEF) --plan $(SPARES_PLAN) --check $(SPARES_OPTIONS)

spares-list:
	@$(call need_file,$(SPARES_DEF),spare DEF)
	python3 scripts/spare_list.py --def $(SPARES_DEF) $(SPARES_OPTIONS)

# One copy of the design has a spare's output on the in_valid net, another has lost a spare, and a
# third has a spare flop's data on in_valid, which the floorplan check must then count as a flop
# without a scan twin.
spares-check-bad:
	@$(call need_file,$(SPARES_DEF),spare DEF)
	@$(call need_file,$(SPARES_PLAN),spare plan)
	mkdir -p $(SPARES_BAD)
	python3 scripts/broken_copy.py spare-output --def $(SPARES_DEF) --spare spare_input_nand2_0 --pin Y --net in_valid \
	  --out $(SPARES_BAD)/spare_output.def
	@$(call expect_failure,python3 scripts/spare_list.py --def $(SPARES_BAD)/spare_output.def --plan $(SPARES_PLAN) --check,$(SPARES_BAD)/spare_output.txt,^spare spare_input_nand2_0: output Y drives net in_valid FAIL$$)
	python3 scripts/broken_copy.py missing-spare --def $(SPARES_DEF) --spare spare_peak_mux2_0 --out $(SPARES_BAD)/spare_missing.def
	@$(call expect_failure,python3 scripts/spare_list.py --def $(SPARES_BAD)/spare_missing.def --plan $(SPARES_PLAN) --check,$(SPARES_BAD)/spare_missing.txt,^spare spare_peak_mux2_0 \(sky130_fd_sc_hd__mux2_2\) is missing FAIL$$)
	python3 scripts/broken_copy.py moved-spare-input --def $(SPARES_DEF) --spare spare_input_dfrtp_0 --pin D --net in_valid \
	  --out $(SPARES_BAD)/spare_flop.def
	@$(call expect_failure,python3 scripts/check_floorplan.py --def $(SPARES_BAD)/spare_flop.def --flow flow,$(SPARES_BAD)/spare_flop.txt,FAIL: 1 flops have no scan twin. such as spare_input_dfrtp_0)

# On a metal ECO's database and its list, one copy leaves the first input of the first taken spare
# on a tie net of its region, and one list also names a free spare of that master.
spares-check-taken-bad:
	@$(call need_file,$(SPARES_DEF),spare DEF)
	@$(call need_file,$(SPARES_PLAN),spare plan)
	@$(call need_file,$(SPARES_TAKEN),taken spare list)
	mkdir -p $(SPARES_BAD)
	python3 scripts/broken_copy.py tied-taken-spare --def $(SPARES_DEF) --taken $(SPARES_TAKEN) --out $(SPARES_BAD)/taken_tied.def
	@$(call expect_failure,python3 scripts/spare_list.py --def $(SPARES_BAD)/taken_tied.def --plan $(SPARES_PLAN) --check --taken $(SPARES_TAKEN),$(SPARES_BAD)/taken_tied.txt,^taken spare spare_[a-z0-9_]+: input [A-Z0-9]+ is on the tie net spare_[a-z]+_low_[0-9]+ FAIL$$)
	python3 scripts/broken_copy.py free-spare-taken --plan $(SPARES_PLAN) --taken $(SPARES_TAKEN) \
	  --out $(SPARES_BAD)/taken_free_list.txt
	@$(call expect_failure,python3 scripts/spare_list.py --def $(SPARES_DEF) --plan $(SPARES_PLAN) --check --taken $(SPARES_BAD)/taken_free_list.txt,$(SPARES_BAD)/taken_free.txt,^taken spare spare_[a-z0-9_]+: listed as taken but free in the DEF FAIL$$,3)

# HAND-OFF VIEWS
HANDOFF := $(BUILD)/handoff

handoff: $(FLOW_OUT)/6_final.gds views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FLOW_OUT)/6_final.gds $(HANDOFF)/$(TOP).gds
	cp $(FLOW_OUT)/6_final.v $(HANDOFF)/$(TOP).v
	cp $(FLOW_OUT)/$(TOP).lef $(HANDOFF)/$(TOP).lef
	cp $(SDC_DIR)/$(TOP).common.sdc $(HANDOFF)/
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  cp $(FLOW_OUT)/$(TOP)_$$corner.lib $(FLOW_OUT)/$(TOP)_shift_$$corner.lib $(HANDOFF)/; \
	  cp $(FLOW_OUT)/6_final_$$corner.spef $(HANDOFF)/$(TOP)_$$corner.spef; \
	  for mode in func shift; do \
	    python3 scripts/handoff_sdc.py --sdc $(SDC_DIR)/$(TOP).$$mode.sdc --corner $$corner \
	      --arrivals $(FLOW_OUT)/arrivals/$${mode}_$$corner.txt --out $(HANDOFF)/$(TOP).$$mode.$$corner.sdc || exit 1; \
	  done; \
	done
	cp $(FLOW_OUT)/$(TOP).func.model.sdc $(FLOW_OUT)/$(TOP).shift.model.sdc $(HANDOFF)/
	@ls -l $(HANDOFF)

# POWER REPORT
# A sign-off run's power by class, by unit and by macro port, with the macro port clocks gated on
# their chip selects. The limits give the fixed power that the sign-off adds to each macro.
POWER_RUN ?= $(BUILD)/signoff/$(TOP)_90_eco
POWER_LIMITS ?= signoff/$(TOP)_90.limits.toml
POWER_OUT := $(BUILD)/power_report
POWER_BAD := $(POWER_OUT)/bad
POWER_INPUTS := report.json power/instances.tsv power/macro0.lib activity/activity.tcl
POWER_REPORT = python3 scripts/power_report.py --limits $(POWER_LIMITS) --run

.PHONY: power-report power-report-bad
power-report:
	mkdir -p $(POWER_OUT)
	$(POWER_REPORT) $(POWER_RUN) --out $(POWER_OUT)/$(notdir $(POWER_RUN)).txt

# Copies of the run in which one instance row has lost its total, the report has lost the macro
# figure, or the total is 2 % above the sum of its classes.
power-report-bad:
	rm -rf $(POWER_BAD)
	for copy in cut_row no_macro high_total; do \
	  mkdir -p $(POWER_BAD)/$$copy/power $(POWER_BAD)/$$copy/activity; \
	  for file in $(POWER_INPUTS); do ln -s $(abspath $(POWER_RUN))/$$file $(POWER_BAD)/$$copy/$$file; done; \
	done
	rm $(POWER_BAD)/cut_row/power/instances.tsv $(POWER_BAD)/no_macro/report.json $(POWER_BAD)/high_total/report.json
	python3 scripts/broken_copy.py cut-row --table $(POWER_RUN)/power/instances.tsv --line 1001 \
	  --out $(POWER_BAD)/cut_row/power/instances.tsv
	@$(call expect_failure,$(POWER_REPORT) $(POWER_BAD)/cut_row,$(POWER_BAD)/cut_row.txt,instances.tsv line 1001: 5 fields where 6 are expected FAIL$$)
	python3 scripts/broken_copy.py no-macro-power --report $(POWER_RUN)/report.json --out $(POWER_BAD)/no_macro/report.json
	@$(call expect_failure,$(POWER_REPORT) $(POWER_BAD)/no_macro,$(POWER_BAD)/no_macro.txt,report.json: figure macro_power_mw is missing FAIL$$)
	python3 scripts/broken_copy.py high-power-total --report $(POWER_RUN)/report.json --factor 1.02 \
	  --out $(POWER_BAD)/high_total/report.json
	@$(call expect_failure,$(POWER_REPORT) $(POWER_BAD)/high_total,$(POWER_BAD)/high_total.txt,^clock \+ sequential \+ combinational \+ macro [0-9.]+ mW against power_mw [0-9.]+ mW.* FAIL$$)

# RELEASE RUNS
# Each release's --release run, after make has built every file that its configuration reads. The
# record item compares the run with rows of runs/signoff.csv that only a --record run writes, so a
# release runs from a checkout that holds them.
RELEASE_RUN = signoff run signoff/$(1).toml -j $(THREADS) --release --out $(BUILD)/signoff/$(1)_release

.PHONY: release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-3.0 release-3.1 release-4.0
release-1.0: $(FLOW_OUT)/6_final.gds
	$(call RELEASE_RUN,$(TOP))

release-1.1: $(ECO_FLOW)/6_final.gds $(ECO_SOURCE)/design.json $(SRAM_STRICT_MODEL) $(FLOW_OUT)/6_final.odb
	$(call RELEASE_RUN,$(TOP)_eco)

release-2.0: grade-gds $(SRAM_STRICT_MODEL) $(FLOW_OUT)/6_final.odb
	$(call RELEASE_RUN,$(TOP)_90)

release-2.1: metal-gds $(SRAM_STRICT_MODEL) $(FLOW_OUT)/6_final.odb
	$(call RELEASE_RUN,$(TOP)_90_eco)

release-2.2: lp-gds $(LP_STRICT_MODEL) $(FLOW_OUT)/6_final.odb
	$(call RELEASE_RUN,$(TOP)_90_lp)

release-3.0: compact-gds $(COMPACT_STRICT_MODEL)
	$(call RELEASE_RUN,$(TOP)_compact)

# 3.1's frozen check reads 3.0's final DEF.
release-3.1: gating-gds $(GATING_STRICT_MODEL) compact-gds
	$(call RELEASE_RUN,$(TOP)_gated)

# Release 4.0 drops into 3.1's place: its frozen outline and pins come from 3.1's final DEF.
release-4.0: speed-gds $(SPEED_STRICT_MODEL) gating-gds
	$(call RELEASE_RUN,$(TOP)_100)

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# MUTANT PROOFS
# Mutant 98 of release 2.2 (quality_step without its reset) against the original peak unit, by
# k-induction on the sources of 3.0. The bad input is the same proof with quality_step stuck at 1,
# which must end in a counterexample from reset.
MUTANT98_DIR := $(BUILD)/proofs/mutant98
MUTANT98_COPIES = python3 tests/mutant98/peak_unit_copies.py --source $(COMPACT_SOURCE)/rtl/rsc_peak_unit.sv \
  --register quality_step --change $(2) --out $(MUTANT98_DIR)/$(1)
MUTANT98_PROOF = PEAK_SOURCE=$(COMPACT_SOURCE)/rtl PEAK_COPIES=$(MUTANT98_DIR)/$(1) \
  timeout 960 sby -f -d $(MUTANT98_DIR)/$(1)/run tests/mutant98/mutant98.sby

.PHONY: proof-mutant-98 proof-mutant-98-bad
proof-mutant-98: $(COMPACT_SOURCE)/design.json
	$(call MUTANT98_COPIES,good,lost-reset)
	$(call MUTANT98_PROOF,good) > $(MUTANT98_DIR)/good.log 2>&1; status=$$?; \
	  grep -E 'summary|DONE|ERROR' $(MUTANT98_DIR)/good.log; \
	  [ $$status -eq 0 ] && grep -q 'summary: successful proof by k-induction' $(MUTANT98_DIR)/good.log

proof-mutant-98-bad: $(COMPACT_SOURCE)/design.json
	$(call MUTANT98_COPIES,bad,stuck-1)
	@$(call expect_failure,$(call MUTANT98_PROOF,bad),$(MUTANT98_DIR)/bad.log,summary: counterexample trace \[basecase\])

# Mutants 95 and 102 of 3.0's draw, by the same kind of proof (tests/mutants). Each bad input is
# the same proof on a copy with another change, which must end in a counterexample from reset.
MUTANT_PROOFS := $(BUILD)/proofs
mutant_copies = python3 tests/mutants/copies.py --source $(COMPACT_SOURCE)/rtl/$(1).sv --out $(MUTANT_PROOFS)/$(2) $(3)
mutant_proof = MUTANT_SOURCE=$(COMPACT_SOURCE)/rtl MUTANT_COPIES=$(MUTANT_PROOFS)/$(1) \
  timeout 960 sby -f -d $(MUTANT_PROOFS)/$(1)/run tests/mutants/$(2).sby $(3)

# proof_holds: folder, proof, task
proof_holds = mkdir -p $(MUTANT_PROOFS)/$(1) && $(call mutant_proof,$(1),$(2),$(3)) > $(MUTANT_PROOFS)/$(1).log 2>&1; \
  status=$$?; grep -E 'summary|DONE|ERROR' $(MUTANT_PROOFS)/$(1).log; \
  [ $$status -eq 0 ] && grep -q 'summary: successful proof by k-induction' $(MUTANT_PROOFS)/$(1).log

# proof_fails: folder, proof, task
proof_fails = $(call expect_failure,$(call mutant_proof,$(1),$(2),$(3)),$(MUTANT_PROOFS)/$(1).log,summary: counterexample trace \[basecase\])

.PHONY: proof-mutant-95 proof-mutant-95-bad proof-mutant-102 proof-mutant-102-bad

# Mutant 95: the clock enable of lane group 1 without the term of the accumulate stage. The bad
# input drops the term of the operand stage instead.
proof-mutant-95: $(COMPACT_SOURCE)/design.json
	$(call mutant_copies,rsc_lag_correlator,mutant95/good,--change dropped-term --group 1 --stage ACCUMULATE_STAGE)
	$(call proof_holds,mutant95/good,mutant95)

proof-mutant-95-bad: $(COMPACT_SOURCE)/design.json
	$(call mutant_copies,rsc_lag_correlator,mutant95/bad,--change dropped-term --group 1 --stage OPERAND_STAGE)
	@$(call proof_fails,mutant95/bad,mutant95)

# Mutant 102: fraction_negative loaded in finish steps 1 to 23 instead of step 0. Its proof assumes
# the lag spacing that a proof of the correlator gives. The bad inputs load the sign in every
# cycle, and run the correlator with passes of 16 cycles.
proof-mutant-102: $(COMPACT_SOURCE)/design.json
	$(call mutant_copies,rsc_peak_unit,mutant102/good,--change inverted-condition --register fraction_negative)
	$(call proof_holds,mutant102/good,mutant102)
	$(call proof_holds,mutant102/spacing,lag_spacing,proof)

proof-mutant-102-bad: $(COMPACT_SOURCE)/design.json
	$(call mutant_copies,rsc_peak_unit,mutant102/bad,--change every-cycle --register fraction_negative)
	@$(call proof_fails,mutant102/bad,mutant102)
	$(call mutant_copies,rsc_lag_correlator,mutant102/spacing_bad,--change short-pass)
	@$(call proof_fails,mutant102/spacing_bad,lag_spacing,bad)
