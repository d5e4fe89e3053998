source [file join [file dirname [info script]] settings.tcl]

open_stage 2_2_pdn.odb

# GLOBAL PLACEMENT
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set density 0.6
if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
  set density $::env(PLACE_DENSITY)
}
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && $::env(PLACE_TIMING_DRIVEN) == 0} {
  global_placement -density $density
} else {
  global_placement -timing_driven -density $density
}

# SCAN CHAINS
stitch_scan_chains

# MACRO PORT CLOCK GATES
# With MACRO_CLOCK_GATES=1, each macro port's clock gate moves beside the pin that it clocks, ahead
# of repair, which then buffers its enable over the distance.
source [file join [file dirname [info script]] macro_gates.tcl]
if {$macro_clock_gates} {
  place_macro_gates
}

# PORT BUFFERS
# Every port that switches meets a buffer first. The ports under case analysis in this mode are
# left out by buffer_ports, and get theirs by name, since they switch in shift.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] \
    -buffer_name port_$port -net_name port_$port
}

# ADDRESS DRIVER INPUTS
# The inverter against each SRAM address pin passes on much of the edge that it receives, and the
# address nets run up to 2 mm. A buffer beside each inverter gives it a sharp edge. The inverter is
# under dont_touch, which is lifted for the insertion alone.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {[./]gen_addr\\?\[[0-9]+\\?\][./]u_addr[01]_inv$} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [sta::find_pin "[$inst getName]/A"] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name address_edge -net_name address_edge
  $inst setDoNotTouch 1
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match address_edge* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
if {$macro_clock_gates} {
  report_macro_gates
}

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
