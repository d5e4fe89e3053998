# SYNTHESIS
# Sources in the order of design.json, else every RTL file with the package first.
SYNTH_SOURCES := $(or $(RTL),rtl/rsc_pkg.sv $(filter-out rtl/rsc_pkg.sv,$(wildcard rtl/*.sv)))
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_COUNTS := $(SYNTH_DIR)/$(TOP).cells.txt
SYNTH_LOG := $(SYNTH_DIR)/synth.log
STAMP_synth = $(SYNTH_SOURCES) $(SDC_FUNC) constraints/$(TOP).common.sdc \
  tools/synth.tcl tools/synth.mk

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_COUNTS) $(SYNTH_STAGES): $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(SYNTH_SOURCES) >$(SYNTH_LOG) 2>&1 \
	  || { tail -n 40 $(SYNTH_LOG); exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_LOG) || true
	@cat $(SYNTH_COUNTS)
