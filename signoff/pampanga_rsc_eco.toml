include = "signoff/pampanga_rsc.limits.toml"
design = "build/eco/source/design.json"
patience = 4
related_clocks = [["CK_CORE", "CK_HOST"]]

# Release 1.1: the credit fix of the input port, made as a functional ECO on the routed database of
# release 1.0. The design is the patched copy that make writes from eco/, and files.synth is its
# synthesized netlist, against which the equivalence check proves the ECO's netlist.
[vars]
def = "build/eco/flow/6_final.def"

[files]
synth = "build/eco/synth/pampanga_rsc.v"
def = "$def"
gds = "build/eco/flow/6_final.gds"

# FROZEN LAYOUT
# The ECO starts from the final database of release 1.0. Placement, clock trees, pins and outline
# stay as they were. The cells under except are those of the old cones that the patch swept, as
# the patch step lists them (5_1_patch_removed.txt), grouped by the register they fed.
[frozen]
start = "build/flow/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0; the listed cells are the old next-state logic of the registers whose function changed, which the patch replaced and swept"
except = [
  # 36 cells of the old next-state logic of u_input.event_count
  "rebuffer1434", "u_input._1040_", "u_input._1077_", "u_input._1078_", "u_input._1079_", "u_input._1080_",
  "u_input._1081_", "u_input._1082_", "u_input._1083_", "u_input._1084_", "u_input._1085_", "u_input._1086_",
  "u_input._1087_", "u_input._1088_", "u_input._1089_", "u_input._1090_", "u_input._1091_", "u_input._1092_",
  "u_input._1093_", "u_input._1094_", "u_input._1095_", "u_input._1096_", "u_input._1097_", "u_input._1098_",
  "u_input._1099_", "u_input._1100_", "u_input._1101_", "u_input._1102_", "u_input._1103_", "u_input._1104_",
  "u_input._1105_", "u_input._1106_", "u_input._1107_", "u_input._1108_", "u_input._1109_", "u_input._1110_",
  # 30 cells of the old next-state logic of u_input.state
  "rebuffer566", "remap3243", "u_input._0720_", "u_input._0727_", "u_input._1027_", "u_input._1028_",
  "u_input._1029_", "u_input._1030_", "u_input._1031_", "u_input._1032_", "u_input._1033_", "u_input._1034_",
  "u_input._1035_", "u_input._1036_", "u_input._1037_", "u_input._1039_", "u_input._1041_", "u_input._1042_",
  "u_input._1043_", "u_input._1044_", "u_input._1045_", "u_input._1046_", "u_input._1047_", "u_input._1048_",
  "u_input._1049_", "u_input._1050_", "u_input._1051_", "u_input._1052_", "u_input._1053_", "u_input._1054_",
  # 14 cells of the old next-state logic of u_input.held
  "remap3269", "remap3270", "remap3277", "remap3282", "remap3283", "remap3423",
  "remap3424", "u_input._1207_", "u_input._1208_", "u_input._1209_", "u_input._1238_", "u_input._1240_",
  "u_input._1241_", "u_input._1242_"
]

# ECO TARGETS
# The patch copies 155 cells, the next-state logic of the 23 registers whose function changed
# (u_input.state, held and the dropped-pair count), from the patched netlist. Slew repair added
# three buffers on the new wires to the dropped-pair count. The 80 cells of the old logic are
# removed, and no released cell moves.
[[goal]]
figure = "cells_added"
max = 158

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 354

# MACROS
# The kit's LEF states no antenna values; the flow's run-time copy gives each input pin a gate area,
# so that antenna repair covers the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/eco/flow/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The macro's Liberty allows 40 ps of transition on its address pins, which no kit cell meets at the
# slow corner. Each pin has its own clkinv_8 against it, whose load the SDC holds to 13 fF; that gives
# about 56 ps at ss and stays under 40 ps at tt and ff.
[[timing.macro_pin]]
name = ["u_segbuf.u_*.u_macro/addr0*", "u_segbuf.u_*.u_macro/addr1*", "u_peak.u_table*.u_macro/addr0*", "u_peak.u_table*.u_macro/addr1*"]
reason = "address pin limit of 40 ps that no kit cell meets at ss; driven by a clkinv_8 against the pin"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pampanga_rsc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pampanga_rsc.shift.sdc"]

# CROSSINGS
# Everything between CK_SMP and CK_CORE passes two-flop synchronizers or is a FIFO word.
[[crossing]]
scheme = "synchroniser"
from = ["u_input.u_fifo.write_gray", "u_input.u_fifo.read_gray", "u_input.freed_gray", "u_input.event_gray", "u_input.core_ready", "u_input.smp_clear_held"]
reason = "Gray pointers of the input FIFO, Gray counts of freed slots and of input errors, and the levels that order the clear of each crossing end"

[[crossing]]
scheme = "qualified"
from = ["u_input.u_fifo.storage"]
to = ["u_detector.capture_data", "u_detector.tags"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["RST_CORE_N"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
reason = "reset pin into its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["RST_HOST_N"]
to = ["u_rst_host.stage1", "u_rst_host.stage2"]
reason = "reset pin into its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["RST_SMP_N"]
to = ["u_rst_smp.stage1", "u_rst_smp.stage2"]
reason = "reset pin into its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_smp.stage2"]
reason = "the input side's local reset reaches the core only as the data of a two-flop synchronizer"

# In shift, test_mode passes each reset pin straight to its registers, and the tester holds the pins.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["RST_CORE_N", "RST_HOST_N", "RST_SMP_N"]
reason = "test_mode bypasses the reset synchronizers and the tester holds the reset pins still while it shifts"

# SCAN PORTS IN THE FUNCTIONAL MODE
# The specification budgets the scan ports only for shift. In func they still reach flops, so the
# SDC gives them a quarter of their chain's period, and this entry holds it there.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the layout flow"

# POWER
# The chip grid feeds the block at both ends of every met5 strap, on the west and east die edges.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["met5", 2.0, 51.7], ["met5", 5181.7, 51.7], ["met5", 2.0, 106.1], ["met5", 5181.7, 106.1], ["met5", 2.0, 160.5], ["met5", 5181.7, 160.5], ["met5", 2.0, 214.9], ["met5", 5181.7, 214.9], ["met5", 2.0, 269.3], ["met5", 5181.7, 269.3], ["met5", 2.0, 323.7], ["met5", 5181.7, 323.7], ["met5", 2.0, 378.1], ["met5", 5181.7, 378.1], ["met5", 2.0, 432.5], ["met5", 5181.7, 432.5], ["met5", 2.0, 486.9], ["met5", 5181.7, 486.9], ["met5", 2.0, 541.3], ["met5", 5181.7, 541.3], ["met5", 2.0, 595.7], ["met5", 5181.7, 595.7], ["met5", 2.0, 650.1], ["met5", 5181.7, 650.1], ["met5", 2.0, 704.5], ["met5", 5181.7, 704.5], ["met5", 2.0, 758.9], ["met5", 5181.7, 758.9], ["met5", 2.0, 813.3], ["met5", 5181.7, 813.3], ["met5", 2.0, 867.7], ["met5", 5181.7, 867.7], ["met5", 2.0, 922.1], ["met5", 5181.7, 922.1], ["met5", 2.0, 976.5], ["met5", 5181.7, 976.5], ["met5", 2.0, 1030.9], ["met5", 5181.7, 1030.9], ["met5", 2.0, 1085.3], ["met5", 5181.7, 1085.3], ["met5", 2.0, 1139.7], ["met5", 5181.7, 1139.7]]
sources.VSS = [["met5", 2.0, 24.5], ["met5", 5181.7, 24.5], ["met5", 2.0, 78.9], ["met5", 5181.7, 78.9], ["met5", 2.0, 133.3], ["met5", 5181.7, 133.3], ["met5", 2.0, 187.7], ["met5", 5181.7, 187.7], ["met5", 2.0, 242.1], ["met5", 5181.7, 242.1], ["met5", 2.0, 296.5], ["met5", 5181.7, 296.5], ["met5", 2.0, 350.9], ["met5", 5181.7, 350.9], ["met5", 2.0, 405.3], ["met5", 5181.7, 405.3], ["met5", 2.0, 459.7], ["met5", 5181.7, 459.7], ["met5", 2.0, 514.1], ["met5", 5181.7, 514.1], ["met5", 2.0, 568.5], ["met5", 5181.7, 568.5], ["met5", 2.0, 622.9], ["met5", 5181.7, 622.9], ["met5", 2.0, 677.3], ["met5", 5181.7, 677.3], ["met5", 2.0, 731.7], ["met5", 5181.7, 731.7], ["met5", 2.0, 786.1], ["met5", 5181.7, 786.1], ["met5", 2.0, 840.5], ["met5", 5181.7, 840.5], ["met5", 2.0, 894.9], ["met5", 5181.7, 894.9], ["met5", 2.0, 949.3], ["met5", 5181.7, 949.3], ["met5", 2.0, 1003.7], ["met5", 5181.7, 1003.7], ["met5", 2.0, 1058.1], ["met5", 5181.7, 1058.1], ["met5", 2.0, 1112.5], ["met5", 5181.7, 1112.5]]
