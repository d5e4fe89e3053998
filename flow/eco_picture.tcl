set out $::env(FLOW_OUT)

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $out/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $out/6_final.def

# CELLS OF RELEASE 1.0
set start [dict create]
set file [open $out/eco_start_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set start $name 1
}
close $file

# CELLS OF THE ECO
# The patch generator names its cells eco11_N, so any other cell that release 1.0 lacks comes from
# the repair rounds. Fill is placed anew after each round and is left out.
set patch_cells {}
set repair_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] || [string match FILLER_* $name]} {
    continue
  }
  if {[string match eco11_* $name]} {
    lappend patch_cells $name
  } else {
    lappend repair_cells $name
  }
}
if {[llength $patch_cells] == 0} {
  error "no patch cells in $out/6_final.def"
}
puts "ECO picture: [llength $patch_cells] patch cells, [llength $repair_cells] repair cells"

# PICTURE
# Highlights are kept only by the GUI, so the image is drawn from a GUI session without a window.
# Layers are hidden, which leaves every cell as a grey outline under the highlights.
gui::show {
  foreach name $patch_cells {
    gui::highlight_inst $name 0
  }
  foreach name $repair_cells {
    gui::highlight_inst $name 1
  }
  save_image -resolution 2 -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    $out/6_final_eco.png
} false
