# RELEASE 4.0 OWN CHECKS
# 3.0's floorplan rules and pin table on 4.0's placed design, its macro places and straps against
# the table of 3.0 and 3.1, 3.0's utilization target and the setup of the register gates' enables.
# They read the stages that the speed targets leave.
SPEED_CHECK_DIR := $(SPEED_DIR)/checks
SPEED_CHECK_BAD := $(SPEED_CHECK_DIR)/bad
# The macro places and straps of 3.0 and 3.1, as the committed table that scripts/check_floorplan.py
# wrote from 3.0's final DEF; speed-reference-check writes it again from 3.1's final DEF and compares.
SPEED_REFERENCE := $(GATING_REFERENCE)
SPEED_REFERENCE_DEF := $(GATING_FLOW)/6_final.def
SPEED_CHECK_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(SPEED_FLOW) SDC_FUNC=$(SPEED_SDC_FUNC) \
  SDC_DIR=$(SPEED_SDC_DIR) CHECKS_OUT=$(SPEED_CHECK_DIR) BUILD=$(BUILD)
SPEED_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --plan compact --flow flow --reference $(SPEED_REFERENCE) --def

.PHONY: speed-floorplan-check speed-floorplan-check-bad speed-utilization-check \
  speed-enable-check speed-enable-check-bad speed-reference-check

# FLOORPLAN, PINS, MACROS AND STRAPS
speed-floorplan-check:
	@$(call need_file,$(SPEED_FLOW)/3_place.def,placed DEF)
	$(SPEED_FLOORPLAN_CHECK) $(SPEED_FLOW)/3_place.def
	python3 scripts/pin_table.py --def $(SPEED_FLOW)/3_place.def --table $(COMPACT_PIN_TABLE) --check

speed-reference-check:
	@$(call need_file,$(SPEED_REFERENCE_DEF),3.1 final DEF)
	@mkdir -p $(SPEED_CHECK_DIR)
	python3 scripts/check_floorplan.py --def $(SPEED_REFERENCE_DEF) --write-reference $(SPEED_CHECK_DIR)/compact.floorplan
	tail -n +2 $(SPEED_REFERENCE) | cmp - <(tail -n +2 $(SPEED_CHECK_DIR)/compact.floorplan) \
	  && echo "3.0 floorplan table matches 3.1's final DEF below its first line, which names the DEF"

# One macro a site west of its place, which also leaves channel edges without their blockages,
# and one met4 strap shifted by a site, which must be the only fault of its copy.
speed-floorplan-check-bad:
	@$(call need_file,$(SPEED_FLOW)/3_place.def,placed DEF)
	@mkdir -p $(SPEED_CHECK_BAD)
	python3 scripts/broken_copy.py moved-macro --def $(SPEED_FLOW)/3_place.def --macro u_peak.u_table1 --east -460 \
	  --out $(SPEED_CHECK_BAD)/moved_macro.def
	@$(call expect_failure,$(SPEED_FLOORPLAN_CHECK) $(SPEED_CHECK_BAD)/moved_macro.def,$(SPEED_CHECK_BAD)/moved_macro.txt,^FAIL: macro u_peak.u_table1.u_macro at)
	python3 scripts/broken_copy.py shifted-strap --def $(SPEED_FLOW)/3_place.def --layer met4 \
	  --out $(SPEED_CHECK_BAD)/shifted_strap.def
	@$(call expect_failure,$(SPEED_FLOORPLAN_CHECK) $(SPEED_CHECK_BAD)/shifted_strap.def,$(SPEED_CHECK_BAD)/shifted_strap.txt,^FAIL: met4 straps of V(DD|SS) differ from the reference)
	@test $$(grep -c '^FAIL: ' $(SPEED_CHECK_BAD)/shifted_strap.txt) -eq 1 || { echo "the shifted strap was not the only fault"; exit 1; }

# UTILIZATION
speed-utilization-check:
	@$(SPEED_CHECK_MAKE) $(COMPACT_UTILIZATION_PLAN) CHECK_FLOORPLAN_DEF=$(SPEED_FLOW)/2_1_floorplan.def \
	  CHECK_DEF=$(SPEED_FLOW)/3_place.def check-utilization

# GATE ENABLES
# Setup at ss of each register gate's enable, on the tree stage with the placement estimate or on the
# final database with its extracted wires (SPEED_ENABLE_STAGE=6_final).
SPEED_ENABLE_STAGE ?= 4_cts
SPEED_ENABLE_SPEF = $(if $(filter 4_cts,$(SPEED_ENABLE_STAGE)),,$(abspath $(SPEED_FLOW)/$(SPEED_ENABLE_STAGE)_ss_100C_1v60.spef))
speed_enable_check = $(call router_check,scripts/gate_enables.tcl,$(2),gate enables,FLOW_OUT=$(abspath $(SPEED_FLOW)) \
  DATABASE=$(abspath $(1)) SPEF=$(3) GATE_PATTERN='$(GATING_NEW_GATES)')

speed-enable-check: SDC_FUNC := $(SPEED_SDC_FUNC)
speed-enable-check: CHECK_SRAM_LIB := $(SPEED_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
speed-enable-check:
	@$(call need_file,$(SPEED_FLOW)/$(SPEED_ENABLE_STAGE).odb,database)
	@$(call speed_enable_check,$(SPEED_FLOW)/$(SPEED_ENABLE_STAGE).odb,$(SPEED_CHECK_DIR)/enables_$(SPEED_ENABLE_STAGE).log,$(SPEED_ENABLE_SPEF))

# The tree stage with one FIFO word gate between two inverters, whose enable then has half a period
speed-enable-check-bad: SDC_FUNC := $(SPEED_SDC_FUNC)
speed-enable-check-bad: CHECK_SRAM_LIB := $(SPEED_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
speed-enable-check-bad:
	@$(call need_file,$(SPEED_FLOW)/4_cts.odb,clock tree database)
	@mkdir -p $(SPEED_CHECK_BAD)
	DATABASE=$(abspath $(SPEED_FLOW)/4_cts.odb) OUT=$(abspath $(SPEED_CHECK_BAD)/gate_invert.odb) FAULT=gate-invert \
	  GATE_PATTERN='word_gate' $(CHECK_ROUTER) -log $(SPEED_CHECK_BAD)/gate_invert_copy.log $(abspath scripts/broken_database.tcl) > /dev/null
	@$(call expect_failure,$(call speed_enable_check,$(SPEED_CHECK_BAD)/gate_invert.odb,$(SPEED_CHECK_BAD)/enables_invert.log,),$(SPEED_CHECK_BAD)/enables_invert.txt,^gate enable \S+word_gate\S* clock CK_SMP slack -?[0-9.]+ ns required [0-9.]+ ns period 10.000 FAIL$$,2)

# CLOCK STAGES
# A report for the specification's stage table: the stages at ss to the latest newly gated CK_CORE
# register, the latest CK_CORE register, the latest FIFO word and the latest ungated CK_SMP register,
# on the tree stage (placement estimate) or, with SPEED_STAGES_STAGE=6_final or 5_route, on the
# extracted wires.
SPEED_STAGES_STAGE ?= 4_cts
SPEED_STAGES_SPEF = $(if $(filter 4_cts,$(SPEED_STAGES_STAGE)),,$(abspath $(SPEED_FLOW)/$(SPEED_STAGES_STAGE)_ss_100C_1v60.spef))
.PHONY: speed-stages
speed-stages:
	@$(call need_file,$(SPEED_FLOW)/$(SPEED_STAGES_STAGE).odb,database)
	@mkdir -p $(SPEED_FLOW)/checks
	DATABASE=$(abspath $(SPEED_FLOW)/$(SPEED_STAGES_STAGE).odb) SDC=$(abspath $(SPEED_SDC_FUNC)) CORNER=ss_100C_1v60 \
	  SRAM_LIB=$(abspath $(SPEED_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib) SPEF=$(SPEED_STAGES_SPEF) \
	  SINKS='CK_CORE {^($(GATING_NEW_REGISTERS))} CK_CORE {.} CK_SMP {u_fifo\.storage} CK_SMP {^(?!u_input\.(u_fifo\.storage|even_bin))}' \
	  $(CHECK_ROUTER) -log $(SPEED_FLOW)/checks/stages_$(SPEED_STAGES_STAGE).log $(abspath scripts/clock_stages.tcl) > /dev/null
	@sed -n '/^stages /,$$p' $(SPEED_FLOW)/checks/stages_$(SPEED_STAGES_STAGE).log | grep -vE '^\[|^read |^generated' 
	@! grep -q "FAIL$$" $(SPEED_FLOW)/checks/stages_$(SPEED_STAGES_STAGE).log
