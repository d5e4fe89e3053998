source [file join [file dirname [info script]] settings.tcl]

open_corners 4_cts.odb
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# Less capacity on the lower layers leaves the detailed router room at the cell pins and the
# macro channels.
set_global_routing_layer_adjustment met1 $route_adjustment(met1)
set_global_routing_layer_adjustment met2 $route_adjustment(met2)
set_global_routing_layer_adjustment met3 $route_adjustment(met3)
set_global_routing_layer_adjustment met4 $route_adjustment(met4)
global_route -congestion_report_file $out/5_route_congestion.rpt
estimate_parasitics -global_routing
puts "after global route"
report_corner_slacks

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
name_hold_cells route
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "after repair on global routes"
report_corner_slacks
report_hold_cells

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement -verbose
save_stage 5_1_grt

# Detailed routing starts only from a global route that meets setup and hold at every corner.
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < -$route_slack_allowance * 1e-9} {
      error "$corner misses $side timing after global route: not routed in detail"
    }
  }
}

# DETAILED ROUTE
detailed_route -output_drc $out/5_route_drc.rpt -verbose 1

# FILL
# Fill may stand beside the tie cells. Their padding only keeps logic cells from them, and
# the placement check would count fill in it as a fault.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# CHECKS
detailed_route -check_only -output_drc $out/5_route_drc_final.rpt
set drc_count [router_markers $out/5_route_drc_final.rpt]
set antenna_count [check_antennas -report_file $out/5_route_antenna.rpt]
save_stage 5_route

# EXTRACTED TIMING
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef $out/5_route_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/5_route_$corner.spef
}

# REPORTS
sta::redirect_file_begin $out/5_route.rpt
report_clock_trees
report_corner_slacks
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_cells
puts "router violations: $drc_count, antenna violations: $antenna_count"
sta::redirect_file_end
report_clock_trees
report_corner_slacks
report_hold_cells
puts "router violations: $drc_count, antenna violations: $antenna_count"
