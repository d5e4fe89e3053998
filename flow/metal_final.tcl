source [file join [file dirname [info script]] settings.tcl]

# FINAL DATABASE
# The spliced DEF holds the patch with its new wiring and every other wire of release 2.0.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $sram_lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $out/5_3_splice.def
set block [ord::get_db_block]

set file [open $out/metal_dont_touch.txt]
set kept 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^(inst|net) (.+)$} $line -> kind name]} {
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      error "no $kind $name for dont_touch"
    }
    $object setDoNotTouch 1
    incr kept
  }
}
close $file
puts "dont_touch set again on $kept cells and nets"
save_stage 6_final

# PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wires
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef $out/6_final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/6_final_$corner.spef
}

# REPORTS
detailed_route -check_only -output_drc $out/6_final_drc.rpt
set drc_count [router_markers $out/6_final_drc.rpt]
set antenna_count [check_antennas -report_file $out/6_final_antenna.rpt]
sta::redirect_file_begin $out/6_final.rpt
report_design_area
report_clock_trees
report_corner_slacks
report_checks -path_delay max -through [get_nets revision_data_*] -group_path_count 4 -format full_clock_expanded -fields {slew cap}
report_checks -path_delay min -through [get_nets revision_data_*] -group_path_count 4 -format full_clock_expanded -fields {slew cap}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_cells
puts "router violations: $drc_count, antenna violations: $antenna_count"
sta::redirect_file_end
report_design_area
report_clock_trees
report_corner_slacks
report_hold_cells
puts "router violations: $drc_count, antenna violations: $antenna_count"
