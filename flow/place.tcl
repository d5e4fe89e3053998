source [file join [file dirname [info script]] settings.tcl]

open_stage 2_2_pdn.odb

# GLOBAL PLACEMENT
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && $::env(PLACE_TIMING_DRIVEN) == 0} {
  global_placement -density 0.6
} else {
  global_placement -timing_driven -density 0.6
}

# SCAN CHAINS
stitch_scan_chains

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
sta::redirect_file_begin $out/3_place.rpt
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_design_area
report_worst_slack -max
report_tns

save_stage 3_place
