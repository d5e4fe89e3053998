source [file join [file dirname [info script]] settings.tcl]

set view $::env(VIEW_CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# ABSTRACT
if {$view eq "lef"} {
  read_db $out/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# TIMING MODEL
# One corner and mode a session, from the SDC copy without driving cells, so that the model's arcs
# hold the block alone and the level above adds its own drivers. The shift model carries the scan
# paths at the tester's clocks.
set mode $::env(VIEW_MODE)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$view.lib
read_liberty $sram_lib
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $out/views_sdc/$design.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final_$view.spef
if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
} else {
  write_timing_model -library_name ${design}_${mode}_$view $out/${design}_${mode}_$view.lib
}
