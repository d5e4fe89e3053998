set out $::env(FLOW_OUT)

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $out/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $out/6_final.def

# SPARE CELLS
# Logic spares in the first highlight colour, spare flops and ties in the second.
set logic {}
set others {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {_(dfrtp|tie)_[0-9]+$} $name]} {
    lappend others $name
  } else {
    lappend logic $name
  }
}
if {[llength $logic] == 0} {
  error "no spare cells in $out/6_final.def"
}
puts "spare picture: [llength $logic] logic spares, [llength $others] flops and ties"

# PICTURE
# Highlights are kept only by the GUI, so the image is drawn from a GUI session without a window.
gui::show {
  foreach name $logic {
    gui::highlight_inst $name 0
  }
  foreach name $others {
    gui::highlight_inst $name 1
  }
  save_image -resolution 2 -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    $out/6_final_spares.png
} false
