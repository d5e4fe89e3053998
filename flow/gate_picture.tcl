set out $::env(FLOW_OUT)

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $out/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $out/6_final.def

# MACRO PORT GATES
# The sixteen gates of the macro clock pins in the first highlight colour, their own drivers and
# pads in the second.
set gates {}
set drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {u_clk[01]_gate[./]u_cell$} $name]} {
    lappend gates $name
  } elseif {[string match clock_core_gate_* $name]} {
    lappend drivers $name
  }
}
if {[llength $gates] != 16} {
  error "[llength $gates] macro port gates in $out/6_final.def, not 16"
}
puts "gate picture: [llength $gates] macro port gates, [llength $drivers] of their drivers and pads"

# PICTURES
# Highlights are kept only by the GUI, so the images are drawn from a GUI session without a window.
# The second shows u_ref2 and u_table0 with their four gates, at four times the scale.
gui::show {
  foreach name $gates {
    gui::highlight_inst $name 0
  }
  foreach name $drivers {
    gui::highlight_inst $name 1
  }
  save_image -resolution 2 -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    $out/6_final_gates.png
  save_image -resolution 0.5 -area {1400 0 2400 1170} -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} $out/6_final_gates_zoom.png
} false
