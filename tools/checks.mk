# OWN CHECKS
# Scan shift and four-state runs in Poppy, and clock, hold and utilization figures from laypnr
# sessions. Each check takes its input from a variable, so that it runs on any stage.
CHECKS_OUT ?= $(or $(BUILD),build)/checks
CHECK_STAGES := 3_place 4_cts 5_route 6_final
CHECK_NETLIST ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(FLOW_OUT)/$(stage).v)))
CHECK_DATABASE ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(FLOW_OUT)/$(stage).odb)))
# A corner takes the stage's SPEF of that corner (STAGE_CORNER.spef) where the flow wrote one,
# and this one otherwise.
CHECK_SPEF ?= $(abspath $(wildcard $(basename $(CHECK_DATABASE)).spef))
CHECK_FLOORPLAN_DEF ?= $(FLOW_OUT)/2_1_floorplan.def
CHECK_DEF ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(FLOW_OUT)/$(stage).def)))
CHECK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHECK_SRAM_LIB := $(FLOW_OUT)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
CLOCK_TREE_DATABASE ?= $(FLOW_OUT)/4_cts.odb
HOLD_PREFIX ?= hold
BAD := $(CHECKS_OUT)/bad

# The kit's flop models take UNIT_DELAY as their clock-to-output delay. Empty runs every cell at
# zero delay. With '#1' launch and capture stay apart, should a deep clock tree ever race.
NETLIST_DELAY ?=

KIT_VERILOG ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL ?= $(or $(BUILD),build)/sim/sky130_sram_2kbyte_1rw1r_32x512_8.v
NETLIST_SIMULATION = poppy sim --threads $(or $(THREADS),4) -DFUNCTIONAL -DUNIT_DELAY=$(NETLIST_DELAY) -nospecify --timescale 1ns/1ps \
  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODEL)
CHECK_ROUTER = laypnr -threads $(or $(THREADS),4) -no_init -no_splash -exit

.PHONY: checks checks-bad check-scan check-scan-bad check-xprop check-xprop-bad check-clock check-clock-bad \
  check-hold check-hold-bad check-utilization check-utilization-bad

checks: check-scan check-xprop check-clock check-hold check-utilization latency16 model-check sdc-check
checks-bad: check-scan-bad check-xprop-bad check-clock-bad check-hold-bad check-utilization-bad latency16-bad \
  model-check-bad sdc-check-bad

# RECIPES
# A missing input, a crash or an exit without the expected lines fails the check.
need_file = test -s $(1) || { echo "$(2) $(1) is missing FAIL"; exit 1; }

# scan_check: netlist, folder
scan_check = mkdir -p $(2) && \
  { python3 scripts/scan_shift.py bench --netlist $(1) --bench $(2)/bench.sv --chains $(2)/chains.json > $(2)/trace.txt || { cat $(2)/trace.txt; false; }; } && \
  { $(NETLIST_SIMULATION) $(1) $(2)/bench.sv --top scan_shift_bench > $(2)/simulation.log 2>&1; simulation=$$?; \
    python3 scripts/scan_shift.py report --chains $(2)/chains.json --log $(2)/simulation.log; report=$$?; \
    if [ $$simulation -ne 0 ]; then echo "scan simulation exit $$simulation FAIL"; tail -n 20 $(2)/simulation.log; fi; \
    [ $$simulation -eq 0 ] && [ $$report -eq 0 ]; }

# xprop_check: netlist, folder
xprop_check = mkdir -p $(2) && \
  python3 scripts/xprop.py bench --netlist $(1) --bench $(2)/bench.sv && \
  { $(NETLIST_SIMULATION) $(1) $(2)/bench.sv --top xprop_bench > $(2)/simulation.log 2>&1; simulation=$$?; \
    python3 scripts/xprop.py report --log $(2)/simulation.log; report=$$?; \
    if [ $$simulation -ne 0 ]; then echo "xprop simulation exit $$simulation FAIL"; tail -n 20 $(2)/simulation.log; fi; \
    [ $$simulation -eq 0 ] && [ $$report -eq 0 ]; }

# router_check: script, log, name, environment
router_check = mkdir -p $(dir $(2)) && \
  { $(4) SDC=$(abspath $(SDC_FUNC)) SRAM_LIB=$(abspath $(CHECK_SRAM_LIB)) HOLD_PREFIX=$(HOLD_PREFIX) \
    $(CHECK_ROUTER) -log $(2) $(abspath $(1)) > /dev/null 2>&1; router=$$?; \
    grep -E ' (PASS|FAIL|REPORTED)$$' $(2); \
    grep -qE ' (PASS|FAIL)$$' $(2) || { echo "$(3) printed no result FAIL"; tail -n 20 $(2); router=1; }; \
    [ $$router -eq 0 ]; }

# CLOCK_BUDGET=tree holds a tree-stage database to the tighter limits of the clock script.
CLOCK_BUDGET ?=
clock_check = $(call router_check,scripts/clock_targets.tcl,$(3),clock $(2),DATABASE=$(abspath $(1)) CORNER=$(2) SPEF=$(4)$(if $(CLOCK_BUDGET), CLOCK_BUDGET=$(CLOCK_BUDGET)))

hold_check = $(call router_check,scripts/hold_area.tcl,$(2),hold share,DATABASE=$(abspath $(1)) SPEF=)

# expect_failure: check, output, line that the failure must show, and optionally the number of failed items
expect_failure = mkdir -p $(dir $(2)) && { ( $(1) ) > $(2) 2>&1; status=$$?; cat $(2); \
  if [ $$status -eq 0 ]; then echo "the broken input passed the check"; exit 1; fi; \
  grep -Eq '$(3)' $(2) || { echo "the check failed without the line '$(3)'"; exit 1; }; \
  if [ -n "$(4)" ] && [ $$(grep -cE 'FAIL$$' $(2)) -ne 0$(4) ]; then echo "expected $(4) failed items"; exit 1; fi; \
  echo "the broken input failed the check, as it must"; }

# SCAN SHIFT
check-scan: $(SRAM_MODEL)
	@$(call need_file,$(CHECK_NETLIST),scan netlist)
	@$(call scan_check,$(CHECK_NETLIST),$(CHECKS_OUT)/scan/$(notdir $(basename $(CHECK_NETLIST))))

# One flop of chain 4 loses its scan enable, which only the simulation can see, and chain 6 is cut.
check-scan-bad: $(SRAM_MODEL)
	@$(call need_file,$(CHECK_NETLIST),scan netlist)
	python3 scripts/broken_copy.py netlist scan-enable --netlist $(CHECK_NETLIST) --chain 4 --out $(BAD)/scan_enable.v
	@$(call expect_failure,$(call scan_check,$(BAD)/scan_enable.v,$(BAD)/scan_enable),$(BAD)/scan_enable.txt,^scan chain 4 CK_CORE length [0-9]+ bits [0-9]+ mismatches [1-9],1)
	python3 scripts/broken_copy.py netlist scan-cut --netlist $(CHECK_NETLIST) --chain 6 --out $(BAD)/scan_cut.v
	@$(call expect_failure,$(call scan_check,$(BAD)/scan_cut.v,$(BAD)/scan_cut),$(BAD)/scan_cut.txt,^scan chain 6 CK_CORE length [0-9]+ broken,2)

# FOUR-STATE RESET RUN
check-xprop: $(SRAM_MODEL)
	@$(call need_file,$(CHECK_NETLIST),xprop netlist)
	@$(call xprop_check,$(CHECK_NETLIST),$(CHECKS_OUT)/xprop/$(notdir $(basename $(CHECK_NETLIST))))

# The flop behind reg_ack keeps its reset pin tied off.
check-xprop-bad: $(SRAM_MODEL)
	@$(call need_file,$(CHECK_NETLIST),xprop netlist)
	python3 scripts/broken_copy.py netlist reset --netlist $(CHECK_NETLIST) --output reg_ack --out $(BAD)/reset.v
	@$(call expect_failure,$(call xprop_check,$(BAD)/reset.v,$(BAD)/reset),$(BAD)/reset.txt,^xprop control reg_ack samples [0-9]+ unknown [1-9])

# CLOCK TREES
check-clock: $(CHECK_SRAM_LIB)
	@$(call need_file,$(CHECK_DATABASE),clock database)
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  spef=$(abspath $(basename $(CHECK_DATABASE)))_$$corner.spef; [ -f $$spef ] || spef=$(CHECK_SPEF); \
	  $(call clock_check,$(CHECK_DATABASE),$$corner,$(CHECKS_OUT)/clock/$(notdir $(basename $(CHECK_DATABASE)))_$$corner.log,$$spef) || failed=1; \
	done; exit $$failed

# The placed design has no tree, and a built one gets twelve small buffers in front of one register,
# or one inverter, or a clock gate between two inverters, or a clkbuf_1 in front of one clock gate.
check-clock-bad: $(CHECK_SRAM_LIB)
	@$(call need_file,$(FLOW_OUT)/3_place.odb,placed database)
	@$(call expect_failure,$(call clock_check,$(FLOW_OUT)/3_place.odb,ss_100C_1v60,$(BAD)/clock_no_tree.log,),$(BAD)/clock_no_tree.txt,^clock CK_CORE ss_100C_1v60 tree none)
	@$(call need_file,$(CLOCK_TREE_DATABASE),database with clock trees)
	mkdir -p $(BAD)
	DATABASE=$(abspath $(CLOCK_TREE_DATABASE)) OUT=$(abspath $(BAD)/clock_delay.odb) FAULT=clock-delay COUNT=12 \
	  $(CHECK_ROUTER) -log $(BAD)/clock_delay_copy.log $(abspath scripts/broken_database.tcl) > /dev/null
	@$(call expect_failure,$(call clock_check,$(BAD)/clock_delay.odb,ss_100C_1v60,$(BAD)/clock_delay.log,),$(BAD)/clock_delay.txt,^clock CK_CORE ss_100C_1v60 skew [0-9.]+ ns limit 0.60 FAIL$$)
	DATABASE=$(abspath $(CLOCK_TREE_DATABASE)) OUT=$(abspath $(BAD)/clock_invert.odb) FAULT=clock-invert \
	  $(CHECK_ROUTER) -log $(BAD)/clock_invert_copy.log $(abspath scripts/broken_database.tcl) > /dev/null
	@$(call expect_failure,$(call clock_check,$(BAD)/clock_invert.odb,ss_100C_1v60,$(BAD)/clock_invert.log,),$(BAD)/clock_invert.txt,^clock CK_CORE ss_100C_1v60 polarity. 1 of [0-9]+ sinks behind an odd number of inverters.* FAIL$$)
	DATABASE=$(abspath $(CLOCK_TREE_DATABASE)) OUT=$(abspath $(BAD)/gate_invert.odb) FAULT=gate-invert \
	  $(CHECK_ROUTER) -log $(BAD)/gate_invert_copy.log $(abspath scripts/broken_database.tcl) > /dev/null
	@$(call expect_failure,$(call clock_check,$(BAD)/gate_invert.odb,ss_100C_1v60,$(BAD)/gate_invert.log,),$(BAD)/gate_invert.txt,^clock CK_CORE ss_100C_1v60 gate polarity. 1 of [0-9]+ clock gates behind an odd number of inverters.* FAIL$$,1)
	DATABASE=$(abspath $(CLOCK_TREE_DATABASE)) OUT=$(abspath $(BAD)/gate_slew.odb) FAULT=gate-slew \
	  $(CHECK_ROUTER) -log $(BAD)/gate_slew_copy.log $(abspath scripts/broken_database.tcl) > /dev/null
	@$(call expect_failure,$(call clock_check,$(BAD)/gate_slew.odb,tt_025C_1v80,$(BAD)/gate_slew.log,),$(BAD)/gate_slew.txt,^clock gates tt_025C_1v80 slew [0-9.]+ ns limit 0.150. worst of [0-9]+ clock pins .* FAIL$$)

# HOLD REPAIR
check-hold: $(CHECK_SRAM_LIB)
	@$(call need_file,$(CHECK_DATABASE),hold database)
	@$(call hold_check,$(CHECK_DATABASE),$(CHECKS_OUT)/hold/$(notdir $(basename $(CHECK_DATABASE))).log)

# Five thousand delay cells with the repair's names in front of scan data pins.
check-hold-bad: $(CHECK_SRAM_LIB)
	@$(call need_file,$(CHECK_DATABASE),hold database)
	mkdir -p $(BAD)
	DATABASE=$(abspath $(CHECK_DATABASE)) OUT=$(abspath $(BAD)/hold_cells.odb) FAULT=hold-cells COUNT=5000 \
	  $(CHECK_ROUTER) -log $(BAD)/hold_cells_copy.log $(abspath scripts/broken_database.tcl) > /dev/null
	@$(call expect_failure,$(call hold_check,$(BAD)/hold_cells.odb,$(BAD)/hold_cells.log),$(BAD)/hold_cells.txt,^hold cause scan cells [0-9]{4})

# UTILIZATION
# A release with a floorplan target of its own sets UTILIZATION_TARGET, which is held to within
# UTILIZATION_TOLERANCE points. Without it the script keeps its own 45 +- 2.
UTILIZATION_TARGET ?=
UTILIZATION_TOLERANCE ?= 1.0
UTILIZATION_PLAN = $(if $(UTILIZATION_TARGET), --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE))

check-utilization:
	@$(call need_file,$(CHECK_FLOORPLAN_DEF),floorplan DEF)
	@python3 scripts/utilization.py --def $(CHECK_FLOORPLAN_DEF) --floorplan$(UTILIZATION_PLAN)
	@$(if $(CHECK_DEF),python3 scripts/utilization.py --def $(CHECK_DEF))

# Half of the floorplan's rows are dropped, so the same cells stand on half the core.
check-utilization-bad:
	@$(call need_file,$(CHECK_FLOORPLAN_DEF),floorplan DEF)
	python3 scripts/broken_copy.py rows --def $(CHECK_FLOORPLAN_DEF) --out $(BAD)/rows.def
	@$(call expect_failure,python3 scripts/utilization.py --def $(BAD)/rows.def --floorplan$(UTILIZATION_PLAN),$(BAD)/rows.txt,^utilization rows [0-9.]+ % .* FAIL$$,1)

# CLOCK TREE LEVELS
# A report, not a check: the stages to the latest and worst-slew sinks of each clock, and the
# leaf nets' loads and slews, at each corner of CHECK_CORNERS.
.PHONY: clock-levels
clock-levels: $(CHECK_SRAM_LIB)
	@$(call need_file,$(CHECK_DATABASE),clock database)
	@mkdir -p $(CHECKS_OUT)/clock
	@for corner in $(CHECK_CORNERS); do \
	  spef=$(abspath $(basename $(CHECK_DATABASE)))_$$corner.spef; [ -f $$spef ] || spef=; \
	  out=$(CHECKS_OUT)/clock/levels_$(notdir $(basename $(CHECK_DATABASE)))_$$corner.txt; \
	  DATABASE=$(abspath $(CHECK_DATABASE)) CORNER=$$corner SPEF=$$spef SDC=$(abspath $(SDC_FUNC)) \
	    SRAM_LIB=$(abspath $(CHECK_SRAM_LIB)) $(CHECK_ROUTER) -log $$out.log $(abspath scripts/clock_levels.tcl) > /dev/null 2>&1 \
	    || { tail -n 20 $$out.log; exit 1; }; \
	  grep -v -E '^(\[|read |generated-by)' $$out.log > $$out; echo "wrote $$out"; \
	done

# WORST PATHS
# A report, not a check: the three worst setup and hold paths of each mode at ss and ff, on the
# parasitics that the sign-off run extracted.
SIGNOFF_PARASITICS ?= $(or $(BUILD),build)/signoff/$(TOP)/parasitics
.PHONY: worst-paths
worst-paths: $(CHECK_SRAM_LIB)
	@$(call need_file,$(CHECK_DATABASE),final database)
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/worst_paths.txt
	@for mode in func shift; do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  test -s $(SIGNOFF_PARASITICS)/$$corner.spef || { echo "no sign-off parasitics for $$corner"; exit 1; }; \
	  DATABASE=$(abspath $(CHECK_DATABASE)) CORNER=$$corner SPEF=$(abspath $(SIGNOFF_PARASITICS))/$$corner.spef \
	    SDC=$(abspath $(or $(SDC_DIR),constraints)/$(TOP).$$mode.sdc) MODE=$$mode SRAM_LIB=$(abspath $(CHECK_SRAM_LIB)) \
	    $(CHECK_ROUTER) -log $(CHECKS_OUT)/worst_paths_$${mode}_$$corner.log $(abspath scripts/worst_paths.tcl) > /dev/null 2>&1 \
	    || { tail -n 20 $(CHECKS_OUT)/worst_paths_$${mode}_$$corner.log; exit 1; }; \
	  grep -E "^$$mode $$corner (setup|hold) " $(CHECKS_OUT)/worst_paths_$${mode}_$$corner.log >> $(CHECKS_OUT)/worst_paths.txt \
	    || { echo "no paths for $$mode at $$corner"; exit 1; }; \
	done; done; cat $(CHECKS_OUT)/worst_paths.txt
