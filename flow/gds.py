import os

import klayout.db as db

kit = os.environ["KIT_REF"]
out = os.environ["FLOW_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
top = "pampanga_rsc"

# READER SETTINGS
# The platform's technology file gives the layer map and the pin, wire and via datatypes. The
# views are named in full, since the file would look for its LEF beside the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
lefdef.lef_files = [
    os.path.join(platform, "lef/sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef/sky130_fd_sc_hd_merged.lef"),
    os.path.join(out, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
]

# Cells and macros come from the kit's own layouts, not from their abstracts. The SRAM's LEF
# names no FOREIGN cell, so the reader is told to take every master from the layout files.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [
    os.path.join(kit, "sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"),
    os.path.join(kit, "sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"),
]
options.lefdef_config = lefdef

# MERGE
layout = db.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
cell = layout.cell(top)

missing = [c.name for c in layout.each_cell() if c.is_empty() and not c.name.startswith("VIA")]
if missing:
    raise SystemExit(f"cells without a layout: {' '.join(sorted(missing)[:20])}")

# PIN SHAPES
# The DEF's pins arrive on datatype 16 only. A copy on the drawing datatype 20 lets wires from
# the level above join them and lets the decks count them as metal.
copied = 0
for number in range(67, 73):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in cell.shapes(pin).each():
        cell.shapes(drawing).insert(shape)
        copied += 1
print(f"pin shapes copied to datatype 20: {copied}")

layout.write(os.path.join(out, "6_final.gds"))
print(f"wrote {os.path.join(out, '6_final.gds')}")
