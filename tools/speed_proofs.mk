# PROOFS OF RELEASE 4.0
# Formal proofs of 4.0's RTL by sby, one solver a proof (tests/speed). Each proof keeps out of
# make's job slots, so that make -j4 runs four solvers at most, and each runs its base case and
# induction in turn. A proof that runs out of time fails.
SPEED_PROOF_DIR := $(BUILD)/proofs/speed
SPEED_PAIRS = python3 tests/speed/unit_pairs.py
SPEED_SBY = MAKEFLAGS= timeout 660 sby -f -j 1 -d $(1)/run $(1)/pair_proof.sby

# speed_holds: folder; the log beside it must end in a proof by k-induction
speed_holds = { $(call SPEED_SBY,$(1)) > $(1).log 2>&1; status=$$?; grep -E 'summary|DONE|ERROR' $(1).log; \
  [ $$status -eq 0 ] && grep -q 'summary: successful proof by k-induction' $(1).log; }

# speed_fails: folder; the proof must end in a counterexample from reset
SPEED_CEX := summary: counterexample trace \[basecase\]
speed_fails = $(call expect_failure,$(call SPEED_SBY,$(1)),$(1).log,$(SPEED_CEX))

# GATES ON 4.0'S OWN SOURCES
# Each gated unit of 4.0 against a copy of itself in which 3.1's register gates pass their clock,
# one proof a unit and clock: every register loads as in the ungated copy in every cycle. The
# bad copies are 3.1's narrowed enables on 4.0's sources, each ending in a counterexample.
SPEED_GATE_DIR := $(SPEED_PROOF_DIR)/gates
SPEED_GATE_UNITS := $(GATING_UNITS)
SPEED_GATE_BAD := $(GATING_BAD)
SPEED_GATE_BAD_CASES := $(foreach pair,$(SPEED_GATE_BAD),$(lastword $(subst :, ,$(pair))))
SPEED_GATE_CI_BAD := fifo-word-decode host-operand
speed_gate_unit = $(firstword $(subst :, ,$(filter %:$(1),$(SPEED_GATE_BAD))))
SPEED_GATE_COPIES = $(SPEED_PAIRS) gates --unit $(1) --source $(SPEED_SOURCE)/rtl --out $(SPEED_GATE_DIR)/$(1)/$(2) \
  $(if $(3),--narrow $(3))

.PHONY: proof-speed-gating proof-speed-gating-bad proof-speed-gating-ci-bad \
  $(addprefix proof-speed-gating-,$(SPEED_GATE_UNITS)) $(addprefix proof-speed-gating-bad-,$(SPEED_GATE_BAD_CASES))
proof-speed-gating: $(addprefix proof-speed-gating-,$(SPEED_GATE_UNITS))
proof-speed-gating-bad: $(addprefix proof-speed-gating-bad-,$(SPEED_GATE_BAD_CASES))
proof-speed-gating-ci-bad: $(addprefix proof-speed-gating-bad-,$(SPEED_GATE_CI_BAD))

$(addprefix proof-speed-gating-,$(SPEED_GATE_UNITS)): proof-speed-gating-%: $(SPEED_SOURCE)/design.json
	@$(call SPEED_GATE_COPIES,$*,good) && $(call speed_holds,$(SPEED_GATE_DIR)/$*/good)

$(addprefix proof-speed-gating-bad-,$(SPEED_GATE_BAD_CASES)): proof-speed-gating-bad-%: $(SPEED_SOURCE)/design.json
	@$(call SPEED_GATE_COPIES,$(call speed_gate_unit,$*),$*,$*) && \
	  $(call speed_fails,$(SPEED_GATE_DIR)/$(call speed_gate_unit,$*)/$*)

# PATCHES AGAINST 3.1
# Each unit whose file differs between 3.1 and 4.0 against 3.1's unit, one proof a unit and clock:
# every output and macro pin, and every signal that both name alike and no patch changes, equal in
# every cycle from reset. The list comes from the two releases' file lists, and a file that
# differs with no entry in tests/speed/units.toml stops the target. Each entry of a unit that 4.0
# mends puts the mend into 3.1's copy. The bad copies take each mend back out of 4.0's copy, and
# load the segment buffer's owed at a clear from the registered occupied; each must end in a
# counterexample.
# The harness cases give slot_free a cycle later: against 3.1's a cycle later the proof holds,
# with its invariant even at depth 1, and against 3.1's undelayed it fails.
SPEED_PATCH_DIR := $(SPEED_PROOF_DIR)/patches
SPEED_PATCH_BAD := rsc_segment_buffer:owed-registered rsc_input_port:short-marker-untagged \
  rsc_segment_buffer:short-marker-ignored rsc_lag_correlator:take-in-any-pass
SPEED_PATCH_HARNESS := rsc_segment_buffer:slot-free-later rsc_segment_buffer:slot-free-invariant
SPEED_PATCH_HARNESS_BAD := rsc_segment_buffer:slot-free-undelayed
SPEED_PATCH_CASES := $(SPEED_PATCH_BAD) $(SPEED_PATCH_HARNESS) $(SPEED_PATCH_HARNESS_BAD)
speed_case_name = $(foreach pair,$(1),$(lastword $(subst :, ,$(pair))))
speed_patch_unit = $(firstword $(subst :, ,$(filter %:$(1),$(SPEED_PATCH_CASES))))
SPEED_PATCH_COPIES = $(SPEED_PAIRS) patch --unit $(1) --reference $(GATING_SOURCE)/rtl --patched $(SPEED_SOURCE)/rtl \
  --out $(SPEED_PATCH_DIR)/$(1)/$(2) $(if $(3),--case $(3))
SPEED_PATCH_SOURCES := $(GATING_SOURCE)/design.json $(SPEED_SOURCE)/design.json

.PHONY: proof-speed-patches proof-speed-patches-bad proof-speed-patches-harness
proof-speed-patches: $(SPEED_PATCH_SOURCES)
	@units=$$($(SPEED_PAIRS) patched-units --reference $(GATING_SOURCE)/design.json \
	  --patched $(SPEED_SOURCE)/design.json) || exit 1; \
	  if [ -z "$$units" ]; then echo "no unit differs from 3.1"; exit 0; fi; \
	  $(MAKE) --no-print-directory $$(for unit in $$units; do echo proof-speed-patch-$$unit; done)

proof-speed-patch-%: $(SPEED_PATCH_SOURCES)
	@$(call SPEED_PATCH_COPIES,$*,good) && $(call speed_holds,$(SPEED_PATCH_DIR)/$*/good)

proof-speed-patches-bad: $(addprefix proof-speed-case-fails-,$(call speed_case_name,$(SPEED_PATCH_BAD)))
proof-speed-patches-harness: $(addprefix proof-speed-case-holds-,$(call speed_case_name,$(SPEED_PATCH_HARNESS))) \
  $(addprefix proof-speed-case-fails-,$(call speed_case_name,$(SPEED_PATCH_HARNESS_BAD)))

proof-speed-case-holds-%: $(SPEED_PATCH_SOURCES)
	@$(call SPEED_PATCH_COPIES,$(call speed_patch_unit,$*),$*,$*) && \
	  $(call speed_holds,$(SPEED_PATCH_DIR)/$(call speed_patch_unit,$*)/$*)

proof-speed-case-fails-%: $(SPEED_PATCH_SOURCES)
	@$(call SPEED_PATCH_COPIES,$(call speed_patch_unit,$*),$*,$*) && \
	  $(call speed_fails,$(SPEED_PATCH_DIR)/$(call speed_patch_unit,$*)/$*)

# SURVIVOR 20
# Mutant 20 of 3.1's draw, the term 'finish_busy && finish_step == 5'd0' of slot 0's forward
# centre load stuck at 1, so that its gate and the load behind it stay open while slot 0 finishes.
# It is proved equivalent on 3.1's peak unit, which 4.0 keeps, by k-induction beside the original
# (tests/speed/mutant20.sby). The proof assumes the rules that the unit's own checks state, the
# lag rule in the correlator's stronger form, and no lag in the 24 cycles after lag 63, which the
# correlator's proof shows (tests/speed/lag_quiet.sby). The bad inputs load slot 0's centre in
# finish step 1, and run the correlator with passes of 16 cycles.
MUTANT20_DIR := $(SPEED_PROOF_DIR)/mutant20
MUTANT20_COPIES = python3 tests/speed/mutant20_copies.py --source $(GATING_SOURCE)/rtl/rsc_peak_unit.sv \
  --out $(MUTANT20_DIR)/$(1) --change $(2)
mutant20_proof = MAKEFLAGS= MUTANT_SOURCE=$(GATING_SOURCE)/rtl MUTANT_COPIES=$(MUTANT20_DIR)/$(1) \
  timeout 960 sby -f -j 1 -d $(MUTANT20_DIR)/$(1)/run tests/speed/$(2).sby $(3)

# mutant20_holds: folder, proof, task
mutant20_holds = mkdir -p $(MUTANT20_DIR)/$(1) && \
  { $(call mutant20_proof,$(1),$(2),$(3)) > $(MUTANT20_DIR)/$(1).log 2>&1; status=$$?; \
  grep -E 'summary|DONE|ERROR' $(MUTANT20_DIR)/$(1).log; \
  [ $$status -eq 0 ] && grep -q 'summary: successful proof by k-induction' $(MUTANT20_DIR)/$(1).log; }

# mutant20_fails: folder, proof, task
mutant20_fails = $(call expect_failure,$(call mutant20_proof,$(1),$(2),$(3)),$(MUTANT20_DIR)/$(1).log,$(SPEED_CEX))

.PHONY: proof-mutant-20 proof-mutant-20-bad
proof-mutant-20: $(GATING_SOURCE)/design.json
	@$(call MUTANT20_COPIES,good,stuck-term)
	@$(call mutant20_holds,good,mutant20,proof)
	@$(call mutant20_holds,quiet,lag_quiet,proof)

proof-mutant-20-bad: $(GATING_SOURCE)/design.json
	@$(call MUTANT20_COPIES,bad,late-step)
	@$(call mutant20_fails,bad,mutant20,bad)
	python3 tests/mutants/copies.py --source $(GATING_SOURCE)/rtl/rsc_lag_correlator.sv --out $(MUTANT20_DIR)/quiet_bad \
	  --change short-pass
	@$(call mutant20_fails,quiet_bad,lag_quiet,bad)

# The same quiet lags on 4.0's correlator, whose take of the next pair differs from 3.1's
.PHONY: proof-speed-lag-quiet
proof-speed-lag-quiet: $(SPEED_SOURCE)/design.json
	@mkdir -p $(MUTANT20_DIR)/quiet_4_0
	@{ MAKEFLAGS= MUTANT_SOURCE=$(SPEED_SOURCE)/rtl MUTANT_COPIES=$(MUTANT20_DIR)/quiet_4_0 timeout 960 \
	  sby -f -j 1 -d $(MUTANT20_DIR)/quiet_4_0/run tests/speed/lag_quiet.sby proof > $(MUTANT20_DIR)/quiet_4_0.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE|ERROR' $(MUTANT20_DIR)/quiet_4_0.log; \
	  [ $$status -eq 0 ] && grep -q 'summary: successful proof by k-induction' $(MUTANT20_DIR)/quiet_4_0.log; }

.PHONY: proof-speed-lag-quiet-bad
proof-speed-lag-quiet-bad: $(SPEED_SOURCE)/design.json
	python3 tests/mutants/copies.py --source $(SPEED_SOURCE)/rtl/rsc_lag_correlator.sv --out $(MUTANT20_DIR)/quiet_4_0_bad \
	  --change short-pass
	@$(call expect_failure,MAKEFLAGS= MUTANT_SOURCE=$(SPEED_SOURCE)/rtl MUTANT_COPIES=$(MUTANT20_DIR)/quiet_4_0_bad \
	  timeout 960 sby -f -j 1 -d $(MUTANT20_DIR)/quiet_4_0_bad/run tests/speed/lag_quiet.sby bad,$(MUTANT20_DIR)/quiet_4_0_bad.log,$(SPEED_CEX))
