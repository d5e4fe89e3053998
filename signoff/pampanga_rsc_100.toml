include = "signoff/pampanga_rsc_100.limits.toml"
design = "build/speed/source/design.json"
patience = 4
related_clocks = [["CK_CORE", "CK_HOST"]]

# Release 4.0: the function of release 3.1 with REVISION at 0x0000_0400 at 100 MHz, on a new layout
# from RTL in 3.1's outline, pins, macro places and grid. The design is the copy that make writes
# from eco/, grade/, eco/metal/, power/, compact/, gating/ and speed/. CI measures the outline on the
# placed design (-D def=build/speed/flow/3_place.def); the full run reads the final one.
[vars]
def = "build/speed/flow/6_final.def"

[files]
synth = "build/speed/synth/pampanga_rsc.v"
def = "$def"
gds = "build/speed/flow/6_final.gds"

[frozen]
start = "build/gating/flow/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 4.0 drops into the place of release 3.1, whose outline, pins and pin order the chip has fixed"

# GRADE BENCH
# Cases that only the grade's lanes need, which the locked bench leaves out: low sum bits at every
# lane's peak, dense spectra up to full scale, and the first and last products of a busy period.
# It kills the mutant of a lane's low half that the locked bench leaves (design review, "Surviving
# mutants"); at a release only the locked bench counts.
[[extra_bench]]
top = "tb_grade_lanes"
files = ["build/speed/source/tb/rsc_model_pkg.sv", "tests/tb_grade_lanes.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lane_bits", "+test=lane_scales", "+test=busy_edges"]

# MACROS
# The kit's LEF states no antenna values; the flow's run-time copy gives each input pin a gate area,
# so that antenna repair covers the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/speed/flow/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
# The simulation model is the quiet kit model with an error where port 0 writes a word that port
# 1 reads at the same clock edge, which the macro leaves undefined. Behind the port gates it keeps
# each port's last enabled edge and holds from reset (make speed-source writes it).
model = ["build/speed/sim/sky130_sram_2kbyte_1rw1r_32x512_8_strict.v"]

# The macro's Liberty allows 40 ps of transition on its address pins, which no kit cell meets at the
# slow corner. Each pin has its own clkinv_8 against it, whose load the SDC holds to 13 fF; that gives
# about 56 ps at ss and stays under 40 ps at tt and ff.
[[timing.macro_pin]]
name = ["u_segbuf.u_*.u_macro/addr0*", "u_segbuf.u_*.u_macro/addr1*", "u_peak.u_table*.u_macro/addr0*", "u_peak.u_table*.u_macro/addr1*"]
reason = "address pin limit of 40 ps that no kit cell meets at ss; driven by a clkinv_8 against the pin"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pampanga_rsc_100.func.sdc"]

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
# The chip grid feeds the block at both ends of every met5 strap, on the west and east die edges of
# the 3,405.4 um wide die.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["met5", 2.0, 51.7], ["met5", 3403.4, 51.7], ["met5", 2.0, 106.1], ["met5", 3403.4, 106.1], ["met5", 2.0, 160.5], ["met5", 3403.4, 160.5], ["met5", 2.0, 214.9], ["met5", 3403.4, 214.9], ["met5", 2.0, 269.3], ["met5", 3403.4, 269.3], ["met5", 2.0, 323.7], ["met5", 3403.4, 323.7], ["met5", 2.0, 378.1], ["met5", 3403.4, 378.1], ["met5", 2.0, 432.5], ["met5", 3403.4, 432.5], ["met5", 2.0, 486.9], ["met5", 3403.4, 486.9], ["met5", 2.0, 541.3], ["met5", 3403.4, 541.3], ["met5", 2.0, 595.7], ["met5", 3403.4, 595.7], ["met5", 2.0, 650.1], ["met5", 3403.4, 650.1], ["met5", 2.0, 704.5], ["met5", 3403.4, 704.5], ["met5", 2.0, 758.9], ["met5", 3403.4, 758.9], ["met5", 2.0, 813.3], ["met5", 3403.4, 813.3], ["met5", 2.0, 867.7], ["met5", 3403.4, 867.7], ["met5", 2.0, 922.1], ["met5", 3403.4, 922.1], ["met5", 2.0, 976.5], ["met5", 3403.4, 976.5], ["met5", 2.0, 1030.9], ["met5", 3403.4, 1030.9], ["met5", 2.0, 1085.3], ["met5", 3403.4, 1085.3], ["met5", 2.0, 1139.7], ["met5", 3403.4, 1139.7], ["met5", 2.0, 1194.1], ["met5", 3403.4, 1194.1], ["met5", 2.0, 1248.5], ["met5", 3403.4, 1248.5], ["met5", 2.0, 1302.9], ["met5", 3403.4, 1302.9]]
sources.VSS = [["met5", 2.0, 24.5], ["met5", 3403.4, 24.5], ["met5", 2.0, 78.9], ["met5", 3403.4, 78.9], ["met5", 2.0, 133.3], ["met5", 3403.4, 133.3], ["met5", 2.0, 187.7], ["met5", 3403.4, 187.7], ["met5", 2.0, 242.1], ["met5", 3403.4, 242.1], ["met5", 2.0, 296.5], ["met5", 3403.4, 296.5], ["met5", 2.0, 350.9], ["met5", 3403.4, 350.9], ["met5", 2.0, 405.3], ["met5", 3403.4, 405.3], ["met5", 2.0, 459.7], ["met5", 3403.4, 459.7], ["met5", 2.0, 514.1], ["met5", 3403.4, 514.1], ["met5", 2.0, 568.5], ["met5", 3403.4, 568.5], ["met5", 2.0, 622.9], ["met5", 3403.4, 622.9], ["met5", 2.0, 677.3], ["met5", 3403.4, 677.3], ["met5", 2.0, 731.7], ["met5", 3403.4, 731.7], ["met5", 2.0, 786.1], ["met5", 3403.4, 786.1], ["met5", 2.0, 840.5], ["met5", 3403.4, 840.5], ["met5", 2.0, 894.9], ["met5", 3403.4, 894.9], ["met5", 2.0, 949.3], ["met5", 3403.4, 949.3], ["met5", 2.0, 1003.7], ["met5", 3403.4, 1003.7], ["met5", 2.0, 1058.1], ["met5", 3403.4, 1058.1], ["met5", 2.0, 1112.5], ["met5", 3403.4, 1112.5], ["met5", 2.0, 1166.9], ["met5", 3403.4, 1166.9], ["met5", 2.0, 1221.3], ["met5", 3403.4, 1221.3], ["met5", 2.0, 1275.7], ["met5", 3403.4, 1275.7], ["met5", 2.0, 1330.1], ["met5", 3403.4, 1330.1]]
