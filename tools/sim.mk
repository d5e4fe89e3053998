# Simulation with Poppy: the top-level bench, four-state, one run for each entry of design.json.

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(BUILD)/sim/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.split('=',1)[1].split()[0] for a in json.load(open('design.json'))['bench']['plusargs']))")
SEED ?= 1

.PHONY: bench bench-%

# The kit's SRAM model prints every access; the run-time copy is quiet.
$(SRAM_MODEL): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

bench: $(addprefix bench-,$(BENCH_RUNS))

bench-%: $(SRAM_MODEL)
	@mkdir -p $(BUILD)/sim
	poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed $(SEED) \
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODEL) \
	  $(RTL) $(BENCH) --top $(BENCH_TOP) +test=$* +period_ns=13.333 > $(BUILD)/sim/$*.log 2> $(BUILD)/sim/$*.err \
	  || { tail -n 20 $(BUILD)/sim/$*.log $(BUILD)/sim/$*.err; exit 1; }
	@! grep -q "BENCH FAIL" $(BUILD)/sim/$*.log && tail -n 1 $(BUILD)/sim/$*.log | grep -qx "BENCH PASS" \
	  || { tail -n 20 $(BUILD)/sim/$*.log; exit 1; }
	@echo "bench $*: BENCH PASS"

# LATENCY AT 16 LANES
# The same RTL and bench built with 16 lanes: the idle run must give its results within the
# specification's 1,200 CK_CORE cycles, which the bench's limit is at this lane count. The bad input
# is the same run with its limit set under the figure, which must fail.
LANES16_PERIOD ?= 13.333
LANES16_RUN = mkdir -p $(BUILD)/sim16 && \
  poppy sim -DFUNCTIONAL -DUNIT_DELAY= -DRSC_LANES=16 --timescale 1ns/1ps --seed $(SEED) \
  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODEL) \
  $(RTL) $(BENCH) --top $(BENCH_TOP) +test=idle +period_ns=$(LANES16_PERIOD) $(1) > $(BUILD)/sim16/$(2).log 2> $(BUILD)/sim16/$(2).err

.PHONY: latency16 latency16-bad

latency16: $(SRAM_MODEL)
	@$(call LANES16_RUN,,idle); status=$$?; \
	grep -E "^(pair [0-9]+ latency|FIGURE idle_latency_cycles)" $(BUILD)/sim16/idle.log; \
	figure=$$(sed -n 's/^FIGURE idle_latency_cycles \([0-9]*\)$$/\1/p' $(BUILD)/sim16/idle.log); \
	if [ $$status -ne 0 ] || [ -z "$$figure" ] || grep -q "BENCH FAIL" $(BUILD)/sim16/idle.log || \
	   [ "$$(tail -n 1 $(BUILD)/sim16/idle.log)" != "BENCH PASS" ]; then \
	  tail -n 20 $(BUILD)/sim16/idle.log; echo "latency at 16 lanes FAIL"; exit 1; fi; \
	if [ $$figure -gt 1200 ]; then echo "latency at 16 lanes $$figure cycles limit 1200 FAIL"; exit 1; fi; \
	echo "latency at 16 lanes $$figure cycles limit 1200 PASS"

latency16-bad: $(SRAM_MODEL)
	@$(call LANES16_RUN,+idle_limit=1000,idle_bad); status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" $(BUILD)/sim16/idle_bad.log; then \
	  echo "the bench passed with a limit of 1000 cycles"; exit 1; fi; \
	grep -E "idle latency [0-9]+ cycles exceeds 1000" $(BUILD)/sim16/idle_bad.log || \
	  { tail -n 20 $(BUILD)/sim16/idle_bad.log; echo "the bench failed without the latency line"; exit 1; }; \
	echo "latency at 16 lanes: the bench refused a limit of 1000 cycles"

# EXTREMES AT EVERY LANE COUNT
# Below 16 lanes the last pass has lanes beyond window position 63, and the run's steps of +33 to
# +37 fall on them. Outside CI.
EXTREMES_LANES ?= 12 14 15 16

.PHONY: extremes-lanes

extremes-lanes: $(SRAM_MODEL)
	@mkdir -p $(BUILD)/sim_lanes
	@status=0; \
	for lanes in $(EXTREMES_LANES); do \
	  log=$(BUILD)/sim_lanes/extremes_$$lanes.log; \
	  start=$$(date +%s%N); \
	  poppy sim --threads $(THREADS) -DFUNCTIONAL -DUNIT_DELAY= -DRSC_LANES=$$lanes --timescale 1ns/1ps --seed $(SEED) \
	    $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODEL) \
	    $(RTL) $(BENCH) --top $(BENCH_TOP) +test=extremes +period_ns=13.333 > $$log 2> $(BUILD)/sim_lanes/extremes_$$lanes.err; \
	  run=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  grep "BENCH FAIL at" $$log | head -n 8; \
	  grep "^extremes: " $$log || tail -n 5 $(BUILD)/sim_lanes/extremes_$$lanes.err; \
	  if [ $$run -eq 0 ] && ! grep -q "BENCH FAIL" $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "extremes at $$lanes lanes: BENCH PASS in $$milliseconds ms"; \
	  else \
	    echo "extremes at $$lanes lanes: FAIL"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
