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
  # 38 cells of the old next-state logic of u_input.event_count
  "rebuffer1434", "remap3213", "u_input._1002_", "u_input._1040_", "u_input._1077_",
  "u_input._1078_", "u_input._1079_", "u_input._1080_", "u_input._1081_", "u_input._1082_",
  "u_input._1083_", "u_input._1084_", "u_input._1085_", "u_input._1086_", "u_input._1087_",
  "u_input._1088_", "u_input._1089_", "u_input._1090_", "u_input._1091_", "u_input._1092_",
  "u_input._1093_", "u_input._1094_", "u_input._1095_", "u_input._1096_", "u_input._1097_",
  "u_input._1098_", "u_input._1099_", "u_input._1100_", "u_input._1101_", "u_input._1102_",
  "u_input._1103_", "u_input._1104_", "u_input._1105_", "u_input._1106_", "u_input._1107_",
  "u_input._1108_", "u_input._1109_", "u_input._1110_",
  # 14 cells of the old next-state logic of u_input.held
  "remap3269", "remap3270", "remap3277", "remap3282", "remap3283",
  "remap3423", "remap3424", "u_input._1207_", "u_input._1208_", "u_input._1209_",
  "u_input._1238_", "u_input._1240_", "u_input._1241_", "u_input._1242_",
  # 11 cells of the old next-state logic of u_input.pair_index
  "u_input._1015_", "u_input._1016_", "u_input._1017_", "u_input._1019_", "u_input._1020_",
  "u_input._1021_", "u_input._1022_", "u_input._1023_", "u_input._1024_", "u_input._1025_",
  "u_input._1026_",
  # 25 cells of the old next-state logic of u_input.position
  "rebuffer1366", "rebuffer2032", "u_input._0986_", "u_input._1055_", "u_input._1056_",
  "u_input._1057_", "u_input._1058_", "u_input._1059_", "u_input._1060_", "u_input._1061_",
  "u_input._1062_", "u_input._1063_", "u_input._1064_", "u_input._1065_", "u_input._1066_",
  "u_input._1067_", "u_input._1068_", "u_input._1069_", "u_input._1070_", "u_input._1071_",
  "u_input._1072_", "u_input._1073_", "u_input._1074_", "u_input._1075_", "u_input._1076_",
  # 30 cells of the old next-state logic of u_input.state
  "rebuffer566", "remap3243", "u_input._0720_", "u_input._0727_", "u_input._1027_",
  "u_input._1028_", "u_input._1029_", "u_input._1030_", "u_input._1031_", "u_input._1032_",
  "u_input._1033_", "u_input._1034_", "u_input._1035_", "u_input._1036_", "u_input._1037_",
  "u_input._1039_", "u_input._1041_", "u_input._1042_", "u_input._1043_", "u_input._1044_",
  "u_input._1045_", "u_input._1046_", "u_input._1047_", "u_input._1048_", "u_input._1049_",
  "u_input._1050_", "u_input._1051_", "u_input._1052_", "u_input._1053_", "u_input._1054_",
  # 16 cells of the old next-state logic of u_input.taken
  "rebuffer1409", "u_input._1014_", "u_input._1144_", "u_input._1145_", "u_input._1147_",
  "u_input._1148_", "u_input._1149_", "u_input._1150_", "u_input._1151_", "u_input._1153_",
  "u_input._1154_", "u_input._1155_", "u_input._1157_", "u_input._1158_", "u_input._1159_",
  "u_input._1160_",
  # 74 cells of the old next-state logic of u_input.u_fifo.storage
  "rebuffer1542", "rebuffer1607", "rebuffer1609", "rebuffer1611", "rebuffer1612",
  "rebuffer1613", "rebuffer1614", "rebuffer1615", "rebuffer1621", "rebuffer1622",
  "rebuffer1623", "rebuffer1624", "rebuffer1625", "rebuffer1626", "rebuffer1627",
  "rebuffer1628", "rebuffer1631", "rebuffer1632", "rebuffer1633", "rebuffer1634",
  "rebuffer1635", "rebuffer1636", "rebuffer1637", "rebuffer1641", "rebuffer1643",
  "rebuffer1644", "rebuffer1645", "rebuffer1646", "rebuffer1648", "rebuffer1649",
  "rebuffer1650", "rebuffer1654", "rebuffer1655", "rebuffer1656", "rebuffer1657",
  "rebuffer1658", "rebuffer1661", "rebuffer1662", "rebuffer1663", "rebuffer1664",
  "rebuffer1665", "rebuffer1667", "rebuffer1669", "rebuffer1671", "rebuffer1673",
  "rebuffer1674", "rebuffer1675", "rebuffer1676", "rebuffer1677", "rebuffer1679",
  "rebuffer1680", "rebuffer1684", "rebuffer1685", "rebuffer1686", "rebuffer1687",
  "rebuffer1688", "rebuffer1689", "u_input.u_fifo._0099_", "u_input.u_fifo._0100_", "u_input.u_fifo._0101_",
  "u_input.u_fifo._0102_", "u_input.u_fifo._0103_", "u_input.u_fifo._0104_", "u_input.u_fifo._0116_", "u_input.u_fifo._0117_",
  "u_input.u_fifo._0118_", "u_input.u_fifo._0119_", "u_input.u_fifo._0120_", "u_input.u_fifo._0121_", "u_input.u_fifo._0122_",
  "u_input.u_fifo._0123_", "u_input.u_fifo._0124_", "u_input.u_fifo._0125_", "u_input.u_fifo._0126_",
  # 51 cells of the old next-state logic of u_input.u_fifo.write_binary
  "rebuffer1408", "rebuffer1551", "rebuffer1552", "rebuffer555", "rebuffer569",
  "remap3212", "remap3214", "remap3406", "remap3407", "remap3418",
  "u_input._0713_", "u_input._0715_", "u_input._0717_", "u_input._0718_", "u_input._0719_",
  "u_input._0721_", "u_input._0722_", "u_input._0723_", "u_input._0724_", "u_input._0725_",
  "u_input._0726_", "u_input._0984_", "u_input._0985_", "u_input._0987_", "u_input._0988_",
  "u_input._0989_", "u_input._0990_", "u_input._0994_", "u_input._0997_", "u_input._0999_",
  "u_input._1005_", "u_input._1008_", "u_input._1009_", "u_input.u_fifo._0086_", "u_input.u_fifo._0087_",
  "u_input.u_fifo._0088_", "u_input.u_fifo._0089_", "u_input.u_fifo._0090_", "u_input.u_fifo._0091_", "u_input.u_fifo._0092_",
  "u_input.u_fifo._0093_", "u_input.u_fifo._0094_", "u_input.u_fifo._0095_", "u_input.u_fifo._0096_", "u_input.u_fifo._0097_",
  "u_input.u_fifo._0138_", "u_input.u_fifo._0139_", "u_input.u_fifo._0141_", "u_input.u_fifo._0143_", "u_input.u_fifo._0146_",
  "u_input.u_fifo._0148_",
  # 11 cells of the old next-state logic of u_input.u_fifo.write_gray
  "u_input.u_fifo._0098_", "u_input.u_fifo._0142_", "u_input.u_fifo._0144_", "u_input.u_fifo._0145_", "u_input.u_fifo._0147_",
  "u_input.u_fifo._0149_", "u_input.u_fifo._0150_", "u_input.u_fifo._0151_", "u_input.u_fifo._0152_", "u_input.u_fifo._0153_",
  "u_input.u_fifo._0154_"
]

# ECO TARGETS
# The patch copies 258 cells from the patched netlist, the next-state logic of the 703 register
# pins whose function changed (u_input.state, position, pair_index, held, taken, the dropped-pair
# count, and the write pointer and enables of the input FIFO). Repair added 31 buffers on the new
# wires, chiefly for the FIFO's eight word enables of 78 loads each. The 270 cells of the old logic
# are removed, and no released cell moves or changes size. The router also rerouted neighbours of
# the new wires where they met congestion.
[[goal]]
figure = "cells_added"
max = 289

[[goal]]
figure = "cells_removed"
max = 270

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 716

# MACROS
# The kit's LEF states no antenna values; the flow's run-time copy gives each input pin a gate area,
# so that antenna repair covers the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/eco/flow/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
# The simulation model is the quiet kit model with an error where port 0 writes a word that port
# 1 reads at the same edge, which the macro leaves undefined (make eco-source writes it).
model = ["build/eco/sim/sky130_sram_2kbyte_1rw1r_32x512_8_strict.v"]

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
