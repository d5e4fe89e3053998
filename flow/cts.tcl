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
# With HOST_CHAIN_REFERENCE=check the chain is sized once the gates have their drivers and pads, so
# that it meets the crossing registers' final place in the tree.
set late_host_chain [expr {[info exists ::env(HOST_CHAIN_REFERENCE)] && $::env(HOST_CHAIN_REFERENCE) eq "check"}]
if {!$late_host_chain} {
  source [file join [file dirname [info script]] host_chain.tcl]
}

# CLOCK GATE DRIVERS
if {[info exists ::env(CLOCK_GATE_DRIVERS)] && $::env(CLOCK_GATE_DRIVERS) == 1} {
  isolate_clock_gates
}

# NEW GATE BALANCE
# The builder hangs each clock gate in its tree as a sink and builds below it, so a small gated
# group near the port can land a stage or more ahead of its clock's registers. With
# GATE_BALANCE_PATTERN, each gate of the pattern whose registers are early against their clock's
# mean by more than half a pad gets a small pad in front of its clock pin, one a round.
if {[info exists ::env(GATE_BALANCE_PATTERN)] && $::env(GATE_BALANCE_PATTERN) ne ""} {
  set gate_pad_master sky130_fd_sc_hd__clkbuf_4
  set gate_pad_step 0.20
  set gate_pad_rounds 4
  set balanced_gates {}
  foreach inst [$block getInsts] {
    if {[regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]] && [regexp $::env(GATE_BALANCE_PATTERN) [$inst getName]]} {
      lappend balanced_gates $inst
    }
  }
  set gate_pads 0
  for {set round 0} {$round < $gate_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    foreach clock {CK_CORE CK_HOST CK_SMP} {
      set times {}
      foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![get_property [get_property $pin instance] is_memory]} {
          lappend times [get_property $pin arrival_max_rise]
        }
      }
      dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set padded 0
    foreach gate $balanced_gates {
      set clock [get_name [lindex [get_property [get_pins [$gate getName]/CLK] clocks] 0]]
      set times [lmap pin [clock_pins_below [[$gate findITerm GCLK] getNet]] {get_property [get_pins $pin] arrival_max_rise}]
      set early [expr {[dict get $means $clock] - [tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$early < $gate_pad_step / 2} {
        continue
      }
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $gate_pad_master -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_load_pad -net_name clock_load_pad_net
      puts [format "gate balance round %d %s on %s: %.3f ns early, one pad" $round [$gate getName] $clock $early]
      incr padded
      incr gate_pads
    }
    if {$padded == 0} {
      break
    }
  }
  puts "gate balance: $gate_pads pads in front of [llength $balanced_gates] gates"
}

if {$late_host_chain} {
  source [file join [file dirname [info script]] host_chain.tcl]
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
