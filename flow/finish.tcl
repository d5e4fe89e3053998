source [file join [file dirname [info script]] settings.tcl]

open_corners 5_3_eco_shift.odb
set block [ord::get_db_block]

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches from the database.
save_stage 6_final

# PARASITICS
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
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_cells
puts "router violations: $drc_count, antenna violations: $antenna_count"
sta::redirect_file_end
report_design_area
report_clock_trees
report_corner_slacks
report_hold_cells
puts "router violations: $drc_count, antenna violations: $antenna_count"
