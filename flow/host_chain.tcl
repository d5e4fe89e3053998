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
