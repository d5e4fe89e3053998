source [file join [file dirname [info script]] settings.tcl]

open_corners 3_place.odb 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TREES
# With core_tree trunk, the tree builder takes the middle of the strip from the port, and a
# trunk under the macro row carries CK_CORE to taps at the outer macros, each tap balanced to
# the middle. With builder, the builder's own tree from the port takes every sink, and pads the
# whole middle up to the farthest macro pin.
source [file join [file dirname [info script]] leaves.tcl]
if {$core_tree eq "trunk"} {
  source [file join [file dirname [info script]] trunk.tcl]
} else {
  clock_tree_synthesis -root_buf $trunk_cell -buf_list $leaf_cells -max_skew $tree_skew \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter
  global_connect
  set_propagated_clock [all_clocks]
  split_leaves
}

# CK_HOST ROOT DELAY
# CK_HOST's few registers sit together at the south centre, so its own tree is short. A chain of
# the trunk's cells at the CK_HOST port, not delay cells, brings its registers to CK_CORE's
# arrival at the crossing registers, so the two scale alike over the corners. Buffers are added
# at the slow corner until the next one would overshoot by more than it gains. The chain zigzags
# north and south beside the crossing fence, on its west side.
set crossing_pattern {^u_(result|regs)[./]}
proc crossing_gap {} {
  set means {}
  foreach clock {CK_CORE CK_HOST} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[regexp $::crossing_pattern [get_full_name [get_property $pin instance]]]} {
        lappend pins $pin
      }
    }
    set times [clock_latencies $clock $pins [lindex $::corners 0]]
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return [expr {[lindex $means 0] - [lindex $means 1]}]
}

# With HOST_CHAIN_REFERENCE=check the chain is sized on the figure of the own clock check, which
# the tree-stage budget reads: the late arrival at the registers of the CK_CORE to CK_HOST paths,
# with that check's wire estimate. The flow's own figure took every register of the two units and
# read 3.0's second placement 0.12 ns later than the check did.
if {[info exists ::env(HOST_CHAIN_REFERENCE)] && $::env(HOST_CHAIN_REFERENCE) eq "check"} {
  source [file join [file dirname [info script]] .. scripts clock_network.tcl]
  proc crossing_gap {} {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
    estimate_parasitics -placement
    set crossing [crossing_registers CK_CORE CK_HOST]
    set means {}
    foreach clock {CK_CORE CK_HOST} {
      set registers [clock_registers $clock]
      set names [dict get $crossing $clock]
      set total 0.0
      foreach name $names {
        set latest [lmap pin [dict get $registers $name] {get_property $pin arrival_max_rise}]
        set total [expr {$total + [tcl::mathfunc::max {*}$latest]}]
      }
      lappend means [expr {$total / [llength $names]}]
    }
    set_wires
    estimate_parasitics -placement
    return [expr {[lindex $means 0] - [lindex $means 1]}]
  }
}

set fence_x0 [expr {[[lindex [[$block findRegion crossing] getBoundaries] 0] xMin] / double($dbu)}]
set host_net [[$block findBTerm CK_HOST] getNet]
set host_chain {}
set gap [crossing_gap]
set step $gap
while {$gap > $step / 2 && [llength $host_chain] < 40} {
  set stage [llength $host_chain]
  set x [expr {$fence_x0 - 20.0 - 8.0 * $stage}]
  set y [expr {$core_y0 + 1.0 + ($stage % 2) * $host_link}]
  lappend host_chain [insert_buffer -buffer_cell $trunk_cell -net [$host_net getName] -location [list $x $y] \
    -buffer_name clock_host_root -net_name clock_host_root]
  estimate_parasitics -placement
  set last $gap
  set gap [crossing_gap]
  set step [expr {$last - $gap}]
}
puts [format "CK_HOST root delay: %d buffers, CK_CORE %.3f ns later at the crossing registers" \
  [llength $host_chain] $gap]

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_host_root* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

# CLOCK GATE DRIVERS
if {[info exists ::env(CLOCK_GATE_DRIVERS)] && $::env(CLOCK_GATE_DRIVERS) == 1} {
  isolate_clock_gates
}

# PORT BUDGETS
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
name_hold_cells cts

# SPARE CELLS
# A design with a spare plan places its spare cells once the trees and the first repair stand, so
# that they leave the tree's clustering, the scan chains and that repair as they were.
if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
  source $::env(SPARE_PLAN)
}
if {$leaf_resplit} {
  estimate_parasitics -placement
  split_leaves
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
sta::redirect_file_begin $out/4_cts.rpt
report_clock_trees
report_corner_slacks
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_cells
sta::redirect_file_end
report_clock_trees
report_hold_cells
report_corner_slacks

save_stage 4_cts
