set out $::env(FLOW_OUT)

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $out/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $out/6_final.def
set block [ord::get_db_block]

# TAKEN SPARES
set taken {}
set file [open $out/metal_spares.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^taken (\S+)} $line -> name]} {
    lappend taken $name
  }
}
close $file
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && $name ni $taken && ![string match *_tie_* $name]} {
    lappend free $name
  }
}
set nets [lmap net [$block getNets] {
  expr {[string match revision_* [$net getName]] ? [$net getName] : [continue]}
}]
if {[llength $taken] == 0 || [llength $nets] == 0} {
  error "no taken spares or patch nets in $out/6_final.def"
}
puts "metal picture: [llength $taken] taken spares, [llength $free] free, [llength $nets] patch nets"

# PICTURES
# The whole block with the taken spares in the first highlight colour and the free ones in the
# second, and the crossing fence with its wiring and the patch's nets.
set fence [lindex [[$block findRegion crossing] getBoundaries] 0]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$fence xMin] / $dbu - 20}] [expr {[$fence yMin] / $dbu - 20}] \
  [expr {[$fence xMax] / $dbu + 20}] [expr {[$fence yMax] / $dbu + 20}]]
gui::show {
  foreach name $taken {
    gui::highlight_inst $name 0
  }
  foreach name $free {
    gui::highlight_inst $name 1
  }
  save_image -resolution 2 -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    $out/6_final_metal.png
  foreach name $nets {
    gui::highlight_net $name 0
  }
  save_image -resolution 0.25 -area $area -display_option {Instances/Physical/* false} \
    -display_option {Layers/met4 false} -display_option {Layers/met5 false} $out/6_final_metal_fence.png
} false
