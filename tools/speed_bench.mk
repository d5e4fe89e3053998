# BENCH OFF THE CK_SMP PERIOD
# At 10.0 ns CK_CORE and CK_SMP share a period, so each locked run sees them at one phase. The runs
# at 9.99 and 10.01 ns drift CK_CORE by 10 ps a cycle, across the whole CK_SMP period in 1,000
# cycles, and the phase statement gives the range that each run covers.
SPEED_OFF_PERIODS := 9.99 10.01
SPEED_PHASE_PERIODS ?= $(SPEED_PERIOD) $(SPEED_OFF_PERIODS)
SPEED_BENCH_EXTRA := $(SPEED_DIR)/bench_extra
SPEED_BENCH_SOURCE = $(SPEED_SOURCE)/tb/tb_pampanga_rsc.sv

# The bench prints no time at its end, so Poppy leaves a status file beside each log whose
# "finish" line gives the end time in ticks of the time precision.
speed-bench-%: SPEED_BENCH_RUN += --status $(SPEED_BENCH_SIM)/$*.status --status-ended

speed_end_time = $$(sed -n 's/^finish \([0-9]*\)$$/\1/p' $(1) 2>/dev/null)

# speed_phase_range(period, run, extra options)
speed_phase_range = python3 scripts/phase_range.py --source $(SPEED_BENCH_SOURCE) \
  --log $(SPEED_SIM)/$(1)/$(2).log --segment-log $(SPEED_SIM)/$(1)/workload.log \
  --end "$(call speed_end_time,$(SPEED_SIM)/$(1)/$(2).status)" $(3)

.PHONY: speed-bench-off-period speed-phase-range speed-phase-range-bad
speed-bench-off-period: $(SPEED_SOURCE)/design.json
	@failed=""; \
	for period in $(SPEED_OFF_PERIODS); do \
	  $(MAKE) --no-print-directory -k speed-bench SPEED_BENCH_PERIOD=$$period || failed="$$failed bench@$$period"; \
	done; \
	$(MAKE) --no-print-directory speed-phase-range SPEED_PHASE_PERIODS="$(SPEED_OFF_PERIODS)" || failed="$$failed phase"; \
	if [ -n "$$failed" ]; then echo "bench off the CK_SMP period:$$failed FAIL"; exit 1; fi; \
	echo "bench off the CK_SMP period PASS"

# The off-period runs must cover the whole CK_SMP period within one segment; the run at the
# grade's period has one phase, which is stated.
speed-phase-range: $(SPEED_SOURCE)/design.json
	@mkdir -p $(SPEED_BENCH_EXTRA)
	@failed=0; \
	for period in $(SPEED_PHASE_PERIODS); do \
	  need=$$([ "$$period" = "$(SPEED_PERIOD)" ] || echo --need-full-period); \
	  for run in $(SPEED_RUNS); do \
	    $(call speed_phase_range,$$period,$$run,$$need) || failed=1; \
	  done; \
	done > $(SPEED_BENCH_EXTRA)/phase_range.txt; \
	cat $(SPEED_BENCH_EXTRA)/phase_range.txt; \
	[ $$failed -eq 0 ] || { echo "phase range at $(SPEED_PHASE_PERIODS) ns FAIL"; exit 1; }; \
	echo "phase range of $(words $(SPEED_RUNS)) runs at $(SPEED_PHASE_PERIODS) ns PASS"

# A log cut short in its first line, and the grade's own period held to the off-period rule.
speed-phase-range-bad: $(SPEED_SOURCE)/design.json
	@mkdir -p $(SPEED_BENCH_EXTRA)/bad
	@head -c 20 $(SPEED_SIM)/9.99/workload.log > $(SPEED_BENCH_EXTRA)/bad/workload.log
	@! python3 scripts/phase_range.py --source $(SPEED_BENCH_SOURCE) --log $(SPEED_BENCH_EXTRA)/bad/workload.log \
	  --segment-log $(SPEED_SIM)/9.99/workload.log --need-full-period \
	  --end "$(call speed_end_time,$(SPEED_SIM)/9.99/workload.status)" > $(SPEED_BENCH_EXTRA)/bad/truncated.txt
	@cat $(SPEED_BENCH_EXTRA)/bad/truncated.txt
	@grep -q "line 1 is not the CK_CORE period line.* FAIL$$" $(SPEED_BENCH_EXTRA)/bad/truncated.txt
	@! $(call speed_phase_range,$(SPEED_PERIOD),workload,--need-full-period) > $(SPEED_BENCH_EXTRA)/bad/one_phase.txt
	@cat $(SPEED_BENCH_EXTRA)/bad/one_phase.txt
	@grep -q "5.300 ns (one phase) within the first .*, not the whole period FAIL$$" $(SPEED_BENCH_EXTRA)/bad/one_phase.txt
	@echo "phase range refused the truncated log and the single phase"

# SCAN HOLD CELLS BY HOP
# A report, not a check: each scan hop of a final netlist by the clock and gate of its two
# registers, the hold cells on it by repair stage, and the clock arrival at ff at both ends
# (capture latest less launch earliest). Another release's folder, constraints and parasitics can
# be given, as HOLD_HOPS_FLOW=build/gating/flow HOLD_HOPS_SDC=constraints/pampanga_rsc_90.func.sdc
# HOLD_HOPS_SPEF=build/signoff/pampanga_rsc_gated/parasitics/ff_n40C_1v95.spef. Without the
# parasitics the arrival comes from placement.
HOLD_HOPS_FLOW ?= $(SPEED_FLOW)
HOLD_HOPS_SDC ?= $(SPEED_SDC_FUNC)
HOLD_HOPS_SPEF ?= $(BUILD)/signoff/$(TOP)_100/parasitics/ff_n40C_1v95.spef
HOLD_HOPS_OUT ?= $(SPEED_BENCH_EXTRA)/hold/$(notdir $(patsubst %/flow,%,$(HOLD_HOPS_FLOW)))

.PHONY: speed-hold-hops
speed-hold-hops:
	@$(call need_file,$(HOLD_HOPS_FLOW)/6_final.v,final netlist)
	@$(call need_file,$(HOLD_HOPS_FLOW)/6_final.odb,final database)
	@mkdir -p $(HOLD_HOPS_OUT)
	@DATABASE=$(abspath $(HOLD_HOPS_FLOW)/6_final.odb) SDC=$(abspath $(HOLD_HOPS_SDC)) CORNER=ff_n40C_1v95 \
	  SRAM_LIB=$(abspath $(HOLD_HOPS_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib) \
	  SPEF=$(if $(wildcard $(HOLD_HOPS_SPEF)),$(abspath $(HOLD_HOPS_SPEF))) REPORT=$(abspath $(HOLD_HOPS_OUT)/latency.txt) \
	  $(CHECK_ROUTER) -log $(HOLD_HOPS_OUT)/latency.log $(abspath scripts/hold_latency.tcl) > /dev/null 2>&1; \
	  grep -E " (PASS|FAIL)$$" $(HOLD_HOPS_OUT)/latency.log || echo "hold latency printed no result FAIL"; \
	  grep -q " PASS$$" $(HOLD_HOPS_OUT)/latency.log
	@python3 scripts/hold_hops.py --netlist $(HOLD_HOPS_FLOW)/6_final.v --latency $(HOLD_HOPS_OUT)/latency.txt \
	  --hold-prefix $(HOLD_PREFIX) --groups 20 > $(HOLD_HOPS_OUT)/hops.txt; status=$$?; cat $(HOLD_HOPS_OUT)/hops.txt; \
	  exit $$status

# BRANCHES NO LONGER REACHED
# A report: the branches that a later sign-off run's bench no longer reaches against an earlier
# one, each with its clock gate and the earlier release's count of the same hold branch.
COVERAGE_BEFORE ?= $(BUILD)/signoff/$(TOP)_gated
COVERAGE_BEFORE_RTL ?= $(GATING_SOURCE)/rtl
COVERAGE_AFTER ?= $(BUILD)/signoff/$(TOP)_100

.PHONY: speed-coverage-branches
speed-coverage-branches:
	@mkdir -p $(SPEED_BENCH_EXTRA)
	@python3 scripts/coverage_branches.py --before $(COVERAGE_BEFORE) --after $(COVERAGE_AFTER) \
	  --before-rtl $(COVERAGE_BEFORE_RTL) > $(SPEED_BENCH_EXTRA)/coverage_branches.txt; status=$$?; \
	  cat $(SPEED_BENCH_EXTRA)/coverage_branches.txt; exit $$status

# THE MEND'S TESTS
# The two tests of speed/06 at 14 and 16 lanes. Sign-off's bench takes twelve runs at most, which
# the locked list fills, so they run here. The bad input is a copy of 4.0's sources without the
# mend patches, in which each test and each early write must fail with its own line, at 14 and 16
# lanes.
SPEED_MEND_PATCHES := speed/04_short_reference_credit.patch speed/05_pair_take_last_pass.patch
SPEED_MEND_TESTS := short_references early_writes
SPEED_UNMENDED := $(SPEED_DIR)/unmended
SPEED_UNMENDED_SIM := $(SPEED_UNMENDED)/sim
SPEED_UNMENDED_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SPEED_UNMENDED)/source/design.json'))['files']))")
SPEED_UNMENDED_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SPEED_UNMENDED)/source/design.json'))['bench']['files']))")
SPEED_MEND_RUN = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed $(SEED) \
  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SPEED_STRICT_MODEL) --top $(BENCH_TOP) +period_ns=$(SPEED_PERIOD)

# mend_fails: lanes, test and options, log name, the line that the failure must show
mend_fails = $(call expect_failure,$(SPEED_MEND_RUN) -DRSC_LANES=$(1) $(SPEED_UNMENDED_RTL) $(SPEED_UNMENDED_BENCH) \
  +test=$(2),$(SPEED_UNMENDED_SIM)/$(3)_$(1).log,$(4))

.PHONY: speed-mend-bench speed-mend-bad
speed-mend-bench: $(SPEED_SOURCE)/design.json $(SPEED_STRICT_MODEL)
	@for lanes in 14 16; do \
	  mkdir -p $(SPEED_SIM)/lanes$$lanes; \
	  for test in $(SPEED_MEND_TESTS); do \
	    log=$(SPEED_SIM)/lanes$$lanes/$$test; \
	    $(SPEED_MEND_RUN) -DRSC_LANES=$$lanes $(SPEED_RTL) $(SPEED_BENCH) +test=$$test > $$log.log 2> $$log.err; \
	    ! grep -q "BENCH FAIL" $$log.log && tail -n 1 $$log.log | grep -qx "BENCH PASS" \
	      || { tail -n 20 $$log.log $$log.err; exit 1; }; \
	    echo "bench $$test at $$lanes lanes: BENCH PASS"; \
	  done; \
	done

$(SPEED_UNMENDED)/source/design.json: $(BUILD)/stamps/speed_source.sha
	rm -rf $(SPEED_UNMENDED)/source
	mkdir -p $(SPEED_UNMENDED)/source
	cp -r rtl tb design.json $(SPEED_UNMENDED)/source/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) $(GATING_PATCHES) \
	  $(filter-out $(SPEED_MEND_PATCHES),$(SPEED_PATCHES)); do patch -s -p1 -d $(SPEED_UNMENDED)/source < $$patch || exit 1; done
	python3 scripts/eco_source.py --design $@

speed-mend-bad: $(SPEED_UNMENDED)/source/design.json $(SPEED_STRICT_MODEL)
	@for lanes in 14 16; do \
	  $(call mend_fails,$$lanes,short_references,short_references,BAD_PAIRS reads 0 after 12 references of one or two beats) || exit 1; \
	  $(call mend_fails,$$lanes,early_writes +early_write=enable,enable,pair B gave its result with CONTROL enable 0) || exit 1; \
	  $(call mend_fails,$$lanes,early_writes +early_write=centre,centre,pair B centred on 0 after the centre write$(comma) expected 40) || exit 1; \
	  $(call mend_fails,$$lanes,early_writes +early_write=table,table,pair B centred on 40 after the table write$(comma) expected -20) || exit 1; \
	done
	@echo "the mend's tests failed on the sources without the mend, every case at 14 and 16 lanes"
