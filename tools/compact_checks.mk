# RELEASE 3.0 OWN CHECKS
# The floorplan rules, pin table, utilization target and tree-stage clock budget of 3.0 on its own
# folder. They read the stages that compact-place and compact-cts leave, and build none of them.
COMPACT_CHECK_DIR := $(COMPACT_DIR)/checks
COMPACT_CHECK_BAD := $(COMPACT_CHECK_DIR)/bad
COMPACT_UTILIZATION_TARGET := 60.0
COMPACT_UTILIZATION_TOLERANCE := 1.0
COMPACT_UTILIZATION_PLAN := UTILIZATION_TARGET=$(COMPACT_UTILIZATION_TARGET) \
  UTILIZATION_TOLERANCE=$(COMPACT_UTILIZATION_TOLERANCE)
COMPACT_CHECK_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(COMPACT_FLOW) SDC_FUNC=$(GRADE_SDC_FUNC) \
  SDC_DIR=$(COMPACT_SDC_DIR) CHECKS_OUT=$(COMPACT_CHECK_DIR) BUILD=$(BUILD)
COMPACT_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --plan compact --flow flow --def

.PHONY: compact-floorplan-check compact-floorplan-check-bad compact-utilization-check \
  compact-utilization-check-bad compact-clock-budget

# FLOORPLAN AND PINS
compact-floorplan-check:
	@$(call need_file,$(COMPACT_FLOW)/3_place.def,placed DEF)
	$(COMPACT_FLOORPLAN_CHECK) $(COMPACT_FLOW)/3_place.def
	python3 scripts/pin_table.py --def $(COMPACT_FLOW)/3_place.def --table $(COMPACT_PIN_TABLE) --check

# u_ref2 mirrored like the north row, which turns its read port away from the correlator, half of
# the rows dropped, which doubles the utilization, and res_valid one track east of its place in the
# pin table. The turned macro must be the only fault of its copy.
compact-floorplan-check-bad:
	@$(call need_file,$(COMPACT_FLOW)/3_place.def,placed DEF)
	@mkdir -p $(COMPACT_CHECK_BAD)
	python3 scripts/broken_copy.py turned-macro --def $(COMPACT_FLOW)/3_place.def --macro u_segbuf.u_ref2 --from N --to FS \
	  --out $(COMPACT_CHECK_BAD)/turned.def
	@$(call expect_failure,$(COMPACT_FLOORPLAN_CHECK) $(COMPACT_CHECK_BAD)/turned.def,$(COMPACT_CHECK_BAD)/turned.txt,^FAIL: u_segbuf.u_ref2 has orientation FS)
	@test $$(grep -c '^FAIL: ' $(COMPACT_CHECK_BAD)/turned.txt) -eq 1 || { echo "the turned macro was not the only fault"; exit 1; }
	python3 scripts/broken_copy.py rows --def $(COMPACT_FLOW)/3_place.def --out $(COMPACT_CHECK_BAD)/rows_place.def
	@$(call expect_failure,$(COMPACT_FLOORPLAN_CHECK) $(COMPACT_CHECK_BAD)/rows_place.def,$(COMPACT_CHECK_BAD)/rows_place.txt,^FAIL: utilization [0-9.]+% is outside 59 to 61%)
	python3 scripts/broken_copy.py moved-pin --def $(COMPACT_FLOW)/3_place.def --pin res_valid --east 460 \
	  --out $(COMPACT_CHECK_BAD)/moved_pin.def
	@$(call expect_failure,python3 scripts/pin_table.py --def $(COMPACT_CHECK_BAD)/moved_pin.def --table $(COMPACT_PIN_TABLE) --check,$(COMPACT_CHECK_BAD)/moved_pin.txt,^FAIL: pin res_valid at)

# UTILIZATION
compact-utilization-check:
	@$(COMPACT_CHECK_MAKE) $(COMPACT_UTILIZATION_PLAN) CHECK_FLOORPLAN_DEF=$(COMPACT_FLOW)/2_1_floorplan.def \
	  CHECK_DEF=$(COMPACT_FLOW)/3_place.def check-utilization

# The rows copy of tools/checks.mk, and a copy that loses the northmost 2% of its rows. The second
# lands between 61 and 62%, so it fails 60 +- 1 where 60 +- 2 would pass it.
compact-utilization-check-bad:
	@$(COMPACT_CHECK_MAKE) $(COMPACT_UTILIZATION_PLAN) CHECK_FLOORPLAN_DEF=$(COMPACT_FLOW)/2_1_floorplan.def check-utilization-bad
	@mkdir -p $(COMPACT_CHECK_BAD)
	python3 scripts/broken_copy.py north-rows --def $(COMPACT_FLOW)/2_1_floorplan.def --share 0.02 \
	  --out $(COMPACT_CHECK_BAD)/north_rows.def
	@$(call expect_failure,python3 scripts/utilization.py --def $(COMPACT_CHECK_BAD)/north_rows.def --floorplan --target $(COMPACT_UTILIZATION_TARGET) --tolerance $(COMPACT_UTILIZATION_TOLERANCE),$(COMPACT_CHECK_BAD)/north_rows.txt,^utilization north_rows [0-9.]+ % .* FAIL$$,1)

# CLOCK TREES AT THE TREE STAGE
# The placement estimate at ss against the tree-stage budget, which leaves room for the growth to
# the final database.
compact-clock-budget: CLOCK_BUDGET := tree
compact-clock-budget: SDC_FUNC := $(GRADE_SDC_FUNC)
compact-clock-budget: CHECK_SRAM_LIB := $(COMPACT_FLOW)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
compact-clock-budget:
	@$(call need_file,$(COMPACT_FLOW)/4_cts.odb,clock tree database)
	@$(call need_file,$(CHECK_SRAM_LIB),macro timing view)
	@$(call clock_check,$(COMPACT_FLOW)/4_cts.odb,ss_100C_1v60,$(COMPACT_CHECK_DIR)/clock/4_cts_ss_100C_1v60_tree.log,)
