include = "signoff/pampanga_rsc.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["CK_CORE", "CK_HOST"]]

[files]
synth = "build/synth/pampanga_rsc.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pampanga_rsc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pampanga_rsc.shift.sdc"]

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
[power]
mode = "func"
workload = "test=workload"
