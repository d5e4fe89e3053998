# EQUIVALENCE
# eqcheck refuses inputs in its working folder and paths through a link, so the job runs in the
# real build folder with its inputs one folder below.
EQ_DIR := $(BUILD)/eq
comma := ,
space := $(empty) $(empty)
EQ_NETLIST ?= $(FLOW_OUT)/3_place.v
EQ_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	python3 scripts/drop_ports.py --top $(TOP) --port scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/in/stages
	sed -e 's#@TOP@#$(TOP)#g' -e 's#@LIBS@#$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))#' tools/equivalence.job > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -n 15 eqcheck.log; exit $$status
