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
