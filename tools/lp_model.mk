# STRICT MODEL OF 2.2 ON ITS OWN BENCH
# One macro with a clock gate on each port, run by Poppy with the strict model of 2.2. late_read
# and from_reset must pass, and same_edge must raise the model's error.
LP_MODEL_DIR := $(LP_DIR)/model_check
LP_MODEL_SIM = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed $(SEED) \
  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(LP_STRICT_MODEL) tests/tb_sram_strict.sv \
  --top tb_sram_strict +case=$(1)
LP_MODEL_ERROR := u_macro: word [0-9]+ written on port 0 and read on port 1 at one edge

.PHONY: lp-model-check lp-model-check-bad

lp-model-check: $(LP_STRICT_MODEL)
	@mkdir -p $(LP_MODEL_DIR)
	@status=0; \
	for name in late_read from_reset; do \
	  log=$(LP_MODEL_DIR)/$$name.log; \
	  $(call LP_MODEL_SIM,$$name) > $$log 2> $(LP_MODEL_DIR)/$$name.err; run=$$?; \
	  if [ $$run -eq 0 ] && ! grep -qiE "error|BENCH FAIL" $$log $(LP_MODEL_DIR)/$$name.err && \
	     [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    grep "^$$name: " $$log; echo "model check $$name: BENCH PASS"; \
	  else \
	    tail -n 20 $$log $(LP_MODEL_DIR)/$$name.err; echo "model check $$name: FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

lp-model-check-bad: $(LP_STRICT_MODEL)
	@$(call expect_failure,$(call LP_MODEL_SIM,same_edge),$(LP_MODEL_DIR)/same_edge.txt,$(LP_MODEL_ERROR))

# MUTANTS OF THE GATED RTL
# Each target copies 2.2's sources, makes one edit with its count of matches asserted, and runs
# 2.2's bench on the copy with the strict model of 2.2. The copy keeps the design.json of 2.2, so
# the file lists are mapped onto the copy here.
LP_MUTANT_THREADS ?= 1
lp_mutant_dir = $(LP_MODEL_DIR)/mutant_$(1)
lp_mutant_files = $(patsubst $(LP_SOURCE)/%,$(call lp_mutant_dir,$(1))/%,$(LP_RTL) $(LP_BENCH))

lp_mutant_copy = rm -rf $(call lp_mutant_dir,$(1)) && mkdir -p $(LP_MODEL_DIR) && \
  cp -r $(LP_SOURCE) $(call lp_mutant_dir,$(1))

lp_mutant_edit = python3 -c "import re,sys; t=open(sys.argv[1]).read(); t,n=re.subn(sys.argv[2],sys.argv[3],t); \
  assert n==1, f'{n} matches of {sys.argv[2]}'; open(sys.argv[1],'w').write(t)" $(call lp_mutant_dir,$(1))/$(2) "$(3)" "$(4)"

# Run $(2) of the bench on mutant $(1), timed: passes as lp-bench-% does, and on a failure prints
# the model's and the bench's error lines
lp_mutant_bench = log=$(call lp_mutant_dir,$(1))/$(2).log; err=$(call lp_mutant_dir,$(1))/$(2).err; start=$$(date +%s%N); \
  $(LP_BENCH_RUN) --threads $(LP_MUTANT_THREADS) $(call lp_mutant_files,$(1)) --top $(BENCH_TOP) +test=$(2) \
    +period_ns=$(GRADE_PERIOD) > $$log 2> $$err; run=$$?; milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if [ $$run -eq 0 ] && ! grep -q "BENCH FAIL" $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
    echo "mutant $(1) bench $(2): BENCH PASS in $$milliseconds ms"; \
  else \
    grep -hE "^ERROR|BENCH FAIL" $$log $$err | head -n 12; \
    echo "mutant $(1) bench $(2): FAIL (exit $$run) in $$milliseconds ms"; exit 1; \
  fi

# Mutant 28 of the sign-off: the table's lookup conflict stuck at 0, so that a lookup reads the
# word that port 0 writes at the same edge. Only the strict model's error shows it.
.PHONY: lp-mutant-table-race lp-mutant-gate-shut lp-mutant-gate-open
lp-mutant-table-race: $(LP_SOURCE)/design.json $(LP_STRICT_MODEL)
	@$(call lp_mutant_copy,table_race)
	@$(call lp_mutant_edit,table_race,rtl/rsc_peak_unit.sv,assign lookup_conflict = [^;]*;,assign lookup_conflict = 1'b0;)
	@$(call expect_failure,$(call lp_mutant_bench,table_race,table_race),$(call lp_mutant_dir,table_race)/table_race.txt,^ERROR: .*$(LP_MODEL_ERROR))

# Port 1's gate held shut in the macro wrapper, which stops port 1 of all eight macros while csb1
# still follows en1. Every run of the bench fails on it, and idle is the shortest.
LP_GATE_SHUT_RUN := idle
lp-mutant-gate-shut: $(LP_SOURCE)/design.json $(LP_STRICT_MODEL)
	@$(call lp_mutant_copy,gate_shut)
	@$(call lp_mutant_edit,gate_shut,rtl/rsc_sram_512x32.sv,\.enable +\(en1\),.enable    (1'b0))
	@$(call expect_failure,$(call lp_mutant_bench,gate_shut,$(LP_GATE_SHUT_RUN)),$(call lp_mutant_dir,gate_shut)/$(LP_GATE_SHUT_RUN).txt,BENCH FAIL at [0-9.]+ ns in $(LP_GATE_SHUT_RUN): 0 results after)

# Both gates held open, as the clocks of release 2.1 ran. An equivalent mutant: the whole bench
# must pass on it.
lp-mutant-gate-open: $(LP_SOURCE)/design.json $(LP_STRICT_MODEL)
	@$(call lp_mutant_copy,gate_open)
	@$(call lp_mutant_edit,gate_open,rtl/rsc_sram_512x32.sv,\.enable +\(en0\),.enable    (1'b1))
	@$(call lp_mutant_edit,gate_open,rtl/rsc_sram_512x32.sv,\.enable +\(en1\),.enable    (1'b1))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LP_MUTANT=gate_open $(addprefix lp-mutant-run-,$(LP_RUNS))

# One bench run on the copy named by LP_MUTANT
lp-mutant-run-%:
	@$(call lp_mutant_bench,$(LP_MUTANT),$*)
