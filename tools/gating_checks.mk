# RELEASE 3.1 OWN CHECKS
# 3.0's floorplan rules and pin table on 3.1's placed design, its macro places and straps against
# 3.0's final DEF, 3.0's utilization target, the tree-stage clock budget of both placements and the
# setup of the new gates' enables. They read the stages that the gating targets leave.
GATING_CHECK_DIR := $(GATING_DIR)/checks
GATING_CHECK_BAD := $(GATING_CHECK_DIR)/bad
# 3.0's macro places and straps, as the committed table that scripts/check_floorplan.py wrote from
# 3.0's final DEF; gating-reference-check writes it again from that DEF and compares.
GATING_REFERENCE := constraints/$(TOP)_compact.floorplan
GATING_REFERENCE_DEF := $(COMPACT_FLOW)/6_final.def
GATING_CHECK_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(GATING_FLOW) SDC_FUNC=$(GRADE_SDC_FUNC) \
  SDC_DIR=$(GATING_SDC_DIR) CHECKS_OUT=$(GATING_CHECK_DIR) BUILD=$(BUILD)
GATING_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --plan compact --flow flow --reference $(GATING_REFERENCE) --def

.PHONY: gating-floorplan-check gating-floorplan-check-bad gating-utilization-check gating-clock-budget \
  gating-enable-check gating-enable-check-bad gating-reference-check

# FLOORPLAN, PINS, MACROS AND STRAPS
gating-floorplan-check:
	@$(call need_file,$(GATING_FLOW)/3_place.def,placed DEF)
	$(GATING_FLOORPLAN_CHECK) $(GATING_FLOW)/3_place.def
	python3 scripts/pin_table.py --def $(GATING_FLOW)/3_place.def --table $(COMPACT_PIN_TABLE) --check

gating-reference-check:
	@$(call need_file,$(GATING_REFERENCE_DEF),3.0 final DEF)
	@mkdir -p $(GATING_CHECK_DIR)
	python3 scripts/check_floorplan.py --def $(GATING_REFERENCE_DEF) --write-reference $(GATING_CHECK_DIR)/compact.floorplan
	cmp $(GATING_CHECK_DIR)/compact.floorplan $(GATING_REFERENCE) && echo "3.0 floorplan table matches 3.0's final DEF"

# One macro a site west of 3.0's place, which also leaves channel edges without their blockages,
# and one met4 strap shifted by a site, which must be the only fault of its copy.
gating-floorplan-check-bad:
	@$(call need_file,$(GATING_FLOW)/3_place.def,placed DEF)
	@mkdir -p $(GATING_CHECK_BAD)
	python3 scripts/broken_copy.py moved-macro --def $(GATING_FLOW)/3_place.def --macro u_peak.u_table1 --east -460 \
	  --out $(GATING_CHECK_BAD)/moved_macro.def
	@$(call expect_failure,$(GATING_FLOORPLAN_CHECK) $(GATING_CHECK_BAD)/moved_macro.def,$(GATING_CHECK_BAD)/moved_macro.txt,^FAIL: macro u_peak.u_table1.u_macro at)
	python3 scripts/broken_copy.py shifted-strap --def $(GATING_FLOW)/3_place.def --layer met4 \
	  --out $(GATING_CHECK_BAD)/shifted_strap.def
	@$(call expect_failure,$(GATING_FLOORPLAN_CHECK) $(GATING_CHECK_BAD)/shifted_strap.def,$(GATING_CHECK_BAD)/shifted_strap.txt,^FAIL: met4 straps of V(DD|SS) differ from the reference)
	@test $$(grep -c '^FAIL: ' $(GATING_CHECK_BAD)/shifted_strap.txt) -eq 1 || { echo "the shifted strap was not the only fault"; exit 1; }

# UTILIZATION
gating-utilization-check:
	@$(GATING_CHECK_MAKE) $(COMPACT_UTILIZATION_PLAN) CHECK_FLOORPLAN_DEF=$(GATING_FLOW)/2_1_floorplan.def \
	  CHECK_DEF=$(GATING_FLOW)/3_place.def check-utilization

# CLOCK TREES AT THE TREE STAGE
# The placement estimate at ss against the tree-stage budget, on the release placement or, with
# GATING_FLOW, on another.
gating-clock-budget: CLOCK_BUDGET := tree
gating-clock-budget: SDC_FUNC := $(GRADE_SDC_FUNC)
gating-clock-budget: CHECK_SRAM_LIB := $(GATING_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
gating-clock-budget:
	@$(call need_file,$(GATING_FLOW)/4_cts.odb,clock tree database)
	@$(call need_file,$(CHECK_SRAM_LIB),macro timing view)
	@$(call clock_check,$(GATING_FLOW)/4_cts.odb,ss_100C_1v60,$(GATING_FLOW)/checks/4_cts_ss_100C_1v60_tree.log,)

# GATE ENABLES
# Setup at ss of each new gate's enable, on the tree stage with the placement estimate or on the
# final database with its extracted wires (GATING_ENABLE_STAGE=6_final).
GATING_ENABLE_STAGE ?= 4_cts
GATING_ENABLE_SPEF = $(if $(filter 4_cts,$(GATING_ENABLE_STAGE)),,$(abspath $(GATING_FLOW)/$(GATING_ENABLE_STAGE)_ss_100C_1v60.spef))
gating_enable_check = $(call router_check,scripts/gate_enables.tcl,$(2),gate enables,FLOW_OUT=$(abspath $(GATING_FLOW)) \
  DATABASE=$(abspath $(1)) SPEF=$(3) GATE_PATTERN='$(GATING_NEW_GATES)')

gating-enable-check: SDC_FUNC := $(GRADE_SDC_FUNC)
gating-enable-check: CHECK_SRAM_LIB := $(GATING_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
gating-enable-check:
	@$(call need_file,$(GATING_FLOW)/$(GATING_ENABLE_STAGE).odb,database)
	@$(call gating_enable_check,$(GATING_FLOW)/$(GATING_ENABLE_STAGE).odb,$(GATING_CHECK_DIR)/enables_$(GATING_ENABLE_STAGE).log,$(GATING_ENABLE_SPEF))

# The tree stage with one FIFO word gate between two inverters, whose enable then has half a period
gating-enable-check-bad: SDC_FUNC := $(GRADE_SDC_FUNC)
gating-enable-check-bad: CHECK_SRAM_LIB := $(GATING_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
gating-enable-check-bad:
	@$(call need_file,$(GATING_FLOW)/4_cts.odb,clock tree database)
	@mkdir -p $(GATING_CHECK_BAD)
	DATABASE=$(abspath $(GATING_FLOW)/4_cts.odb) OUT=$(abspath $(GATING_CHECK_BAD)/gate_invert.odb) FAULT=gate-invert \
	  GATE_PATTERN='word_gate' $(CHECK_ROUTER) -log $(GATING_CHECK_BAD)/gate_invert_copy.log $(abspath scripts/broken_database.tcl) > /dev/null
	@$(call expect_failure,$(call gating_enable_check,$(GATING_CHECK_BAD)/gate_invert.odb,$(GATING_CHECK_BAD)/enables_invert.log,),$(GATING_CHECK_BAD)/enables_invert.txt,^gate enable \S+word_gate\S* clock CK_SMP slack -?[0-9.]+ ns required [0-9.]+ ns period 10.000 FAIL$$,2)

# CLOCK STAGES
# A report for the specification's stage table: the stages at ss to the latest newly gated CK_CORE
# register, the latest CK_CORE register, the latest FIFO word and the latest ungated CK_SMP register,
# on the tree stage (placement estimate) or, with GATING_STAGES_STAGE=6_final or 5_route, on the
# extracted wires.
GATING_STAGES_STAGE ?= 4_cts
GATING_STAGES_SPEF = $(if $(filter 4_cts,$(GATING_STAGES_STAGE)),,$(abspath $(GATING_FLOW)/$(GATING_STAGES_STAGE)_ss_100C_1v60.spef))
GATING_NEW_REGISTERS := u_correlator\.(start_|preload_|centre_index)|u_segbuf\.(slot_index|queue_slot)|u_peak\.slot_forward|u_result\.hold_|u_regs\.table_rdata
.PHONY: gating-stages
gating-stages:
	@$(call need_file,$(GATING_FLOW)/$(GATING_STAGES_STAGE).odb,database)
	@mkdir -p $(GATING_FLOW)/checks
	DATABASE=$(abspath $(GATING_FLOW)/$(GATING_STAGES_STAGE).odb) SDC=$(abspath $(GRADE_SDC_FUNC)) CORNER=ss_100C_1v60 \
	  SRAM_LIB=$(abspath $(GATING_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib) SPEF=$(GATING_STAGES_SPEF) \
	  SINKS='CK_CORE {^($(GATING_NEW_REGISTERS))} CK_CORE {.} CK_SMP {u_fifo\.storage} CK_SMP {^(?!u_input\.(u_fifo\.storage|even_bin))}' \
	  $(CHECK_ROUTER) -log $(GATING_FLOW)/checks/stages_$(GATING_STAGES_STAGE).log $(abspath scripts/clock_stages.tcl) > /dev/null
	@sed -n '/^stages /,$$p' $(GATING_FLOW)/checks/stages_$(GATING_STAGES_STAGE).log | grep -vE '^\[|^read |^generated' 
	@! grep -q "FAIL$$" $(GATING_FLOW)/checks/stages_$(GATING_STAGES_STAGE).log

# PATH CLASSES
# A report: the worst setup path of each class at ss on the final database with its extracted
# wires, the new gates' enables a class of their own.
.PHONY: gating-path-classes
gating-path-classes:
	@$(call need_file,$(GATING_FLOW)/6_final.odb,final database)
	@mkdir -p $(GATING_CHECK_DIR)
	FLOW_OUT=$(abspath $(GATING_FLOW)) DATABASE=$(abspath $(GATING_FLOW)/6_final.odb) SDC=$(abspath $(GRADE_SDC_FUNC)) \
	  SRAM_LIB=$(abspath $(GATING_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib) CORNER=ss_100C_1v60 TREE_BUILT=1 \
	  SPEF=$(abspath $(GATING_FLOW)/6_final_ss_100C_1v60.spef) REPORT=$(abspath $(GATING_CHECK_DIR)/classes_final_ss.txt) \
	  $(CHECK_ROUTER) -log $(GATING_CHECK_DIR)/classes_final.log $(abspath scripts/path_classes.tcl) > /dev/null
	python3 scripts/path_classes.py $(GATING_CHECK_DIR)/classes_final_ss.txt
