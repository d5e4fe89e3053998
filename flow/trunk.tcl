# CLOCK BUFFERS
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_nets {}

# A net never takes its driver's name. The sign-off timer reads a parasitics node NAME:N as pin N
# of the instance NAME, and so drops the wires of such a net.
proc clock_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_nets $output
  return $output
}

# A straight run ends in a buffer at its far end, with repeaters at equal steps on the way.
proc clock_run {name input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_segment)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set suffix [expr {$step == $steps ? "" : "_$step"}]
    set net [clock_buffer $name$suffix $x $y $net]
  }
  return $net
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# CENTRE AND FAR SINKS
# The clock gates and their registers lie in the middle of the strip. The tree builder takes that
# middle, the span of the gated registers, from the port, where it balances the gated branches
# against the rest. The sinks beyond it (the outer macros' clock pins and the registers beside
# them) hang on taps of a trunk, so that the builder no longer pads the whole middle up to the far
# ends of the strip.
set core_net [[$block findBTerm CK_CORE] getNet]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set centre_x0 $core_x1
set centre_x1 $core_x0
# With MACRO_CLOCK_GATES=1, the gates beside the macro clock pins do not count for the middle: they
# stand at the macros, over the whole row, and hang on a tap or the middle's tree as their place
# gives, like the macro pins that they clock.
source [file join [file dirname [info script]] macro_gates.tcl]
# SPAN_GATES_LEFT_OUT names the register gates that a release adds to the middle's gated groups.
# They do not set the span, so that the taps keep the far sinks that they had before.
set span_left_out {^$}
if {[info exists ::env(SPAN_GATES_LEFT_OUT)] && $::env(SPAN_GATES_LEFT_OUT) ne ""} {
  set span_left_out $::env(SPAN_GATES_LEFT_OUT)
}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {$macro_clock_gates && [macro_only_gate $inst]} {
    continue
  }
  if {[regexp $span_left_out [$inst getName]]} {
    continue
  }
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    foreach register [[[$inst findITerm GCLK] getNet] getITerms] {
      set x [lindex [pin_place $register] 0]
      set centre_x0 [expr {min($centre_x0, $x)}]
      set centre_x1 [expr {max($centre_x1, $x)}]
    }
  }
}

set far_sinks {}
foreach iterm [$core_net getITerms] {
  if {$macro_gate_taps && [macro_only_gate [$iterm getInst]]} {
    continue
  }
  set x [lindex [pin_place $iterm] 0]
  if {$x < $centre_x0 || $x > $centre_x1} {
    lappend far_sinks [list $x $iterm]
  }
}
set far_sinks [lsort -real -index 0 $far_sinks]
puts [format "CK_CORE middle from x %.0f to %.0f, %d sinks beyond" $centre_x0 $centre_x1 [llength $far_sinks]]

# TAPS
# Walking from west to east, a group of far sinks closes at the middle, when it holds its share
# of them, or when it would span more than the widest tap. Each tap sits under the macro row at
# the middle of its group.
set group_size [expr {int(ceil([llength $far_sinks] / double($far_taps)))}]
set taps {}
set group {}
foreach sink [concat $far_sinks [list [list 1e9 {}]]] {
  set x [lindex $sink 0]
  if {[llength $group] > 0 && ([llength $group] >= $group_size || $x - [lindex $group 0 0] > $tap_span ||
      ([lindex $group 0 0] < $centre_x0) != ($x < $centre_x0))} {
    set middle [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2.0}]
    lappend taps [list $middle [lmap member $group {lindex $member 1}]]
    set group {}
  }
  lappend group $sink
}

# MACRO GATE TAPS
# With MACRO_GATE_TAPS=1 every macro port gate has a tap of its own, which the tap balance brings to
# the middle's mean at the macro pin.
if {$macro_gate_taps} {
  foreach iterm [$core_net getITerms] {
    if {[macro_only_gate [$iterm getInst]]} {
      lappend taps [list [lindex [pin_place $iterm] 0] [list $iterm] gate]
    }
  }
}

# CK_CORE TRUNK
# The trunk's root sits at the pin beside the root of the middle's tree, so that the port drives
# no long wire. A run climbs from it to the trunk line, where the trunk splits west and east into
# runs of trunk cells one segment apart, out to the last tap. Each tap hangs on the trunk cell
# nearest it.
set row_bottom [expr {[[[plan_macro u_segbuf.u_ref0] getBBox] yMin] / double($dbu)}]
set trunk_y [expr {$row_bottom - $trunk_clearance}]
if {$macro_gate_taps} {
  set row_top [expr {[[[plan_macro u_peak.u_table0] getBBox] yMax] / double($dbu)}]
  set trunk_y [expr {($row_bottom + $row_top) / 2}]
}
set core_pin_x [expr {[[[$block findBTerm CK_CORE] getBBox] xCenter] / double($dbu)}]
foreach tap $taps {
  foreach iterm [lindex $tap 1] {
    $iterm disconnect
  }
}
set middle_gates {}
if {$macro_clock_gates} {
  foreach iterm [$core_net getITerms] {
    if {[macro_only_gate [$iterm getInst]]} {
      lappend middle_gates [$iterm getInst]
      $iterm disconnect
    }
  }
}

# The trees of the middle, CK_HOST and CK_SMP are built before the trunk joins the port, since the
# builder would otherwise take the trunk, whose taps have no trees yet, for a sink of great delay.
# This call names no nets, because with named nets the builder leaves the gated branches unbuilt.
clock_tree_synthesis -root_buf $trunk_cell -buf_list $leaf_cells -max_skew $tree_skew \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter
if {$macro_clock_gates && !$macro_gate_taps} {
  attach_macro_gates $middle_gates $core_net
}

set root_net [clock_buffer clock_core_root $core_pin_x [expr {$core_y0 + 1.0}] $core_net]
set hub_net [clock_run clock_core_climb $root_net $core_pin_x [expr {$core_y0 + 1.0}] $core_pin_x $trunk_y]

proc trunk_step {x} {
  set steps [expr {($x - $::core_pin_x) / $::trunk_segment}]
  if {$::tap_feed eq "inner"} {
    return [expr {int($steps)}]
  }
  return [expr {int(round($steps))}]
}

set nodes [dict create 0 $hub_net]
foreach side {west east} sign {-1 1} {
  set last 0
  foreach tap $taps {
    set last [expr {max($last, $sign * [trunk_step [lindex $tap 0]])}]
  }
  set net $hub_net
  for {set step 1} {$step <= $last} {incr step} {
    set x [expr {max($core_x0, min($core_x1, $core_pin_x + $sign * $step * $trunk_segment))}]
    set net [clock_buffer clock_core_${side}_$step $x $trunk_y $net]
    dict set nodes [expr {$sign * $step}] $net
  }
}

set tap_nets {}
foreach tap $taps {
  lassign $tap x members kind
  set step [trunk_step $x]
  set tap_net [clock_buffer clock_core_tap_[llength $tap_nets] $x $trunk_y [dict get $nodes $step]]
  set load_net $tap_net
  if {$kind eq "gate"} {
    lassign [pin_place [lindex $members 0]] gate_x gate_y
    if {abs($gate_y - $trunk_y) > $gate_reach} {
      set drive_y [expr {($gate_y + $trunk_y) / 2}]
      set load_net [clock_buffer clock_core_drive_[llength $tap_nets] $gate_x $drive_y $tap_net]
    }
  }
  foreach iterm $members {
    $iterm connect $load_net
  }
  puts [format "CK_CORE tap %d: x %.0f, trunk cell %d, %d sinks" [llength $tap_nets] $x $step [llength $members]]
  lappend tap_nets $tap_net
}
puts [format "CK_CORE trunk: %d buffers, %d taps at y %.1f" [llength $trunk_nets] [llength $taps] $trunk_y]

# TRUNK LEGALIZATION
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_core_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

# TRUNK WIRES
create_ndr -name clock_trunk {*}$trunk_rule
foreach net $trunk_nets {
  if {[lsearch -exact $tap_nets $net] < 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# TAP TREES
# With MACRO_CLOCK_GATES=1, a tap that holds only macro gates drives them itself: the gate stands in
# place of the tap tree's stage.
set tree_nets {}
foreach net $tap_nets {
  set gates_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && !($macro_clock_gates && [macro_only_gate [$iterm getInst]]) &&
        !($macro_gate_taps && [string match clock_core_drive_* [[$iterm getInst] getName]])} {
      set gates_only 0
    }
  }
  if {!$gates_only} {
    lappend tree_nets [$net getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $leaf_cells -root_buf $trunk_cell -max_skew $tree_skew \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter
global_connect
set_propagated_clock [all_clocks]

# LEAF NETS
# Every leaf over the load limit is split before the taps are balanced to the middle, and with
# INNER_LOAD every net above the leaves over its limit too.
split_leaves
if {[info exists ::env(INNER_LOAD)] && $::env(INNER_LOAD) ne ""} {
  split_inner_nets $::env(INNER_LOAD)
}

# TAP BALANCE
# Each round measures the mean sink latency of the middle and of every tap at the slow corner,
# and puts trunk cells in front of each early tap, one for each whole cell delay by which it is
# early. The middle's sinks are those below the port that the trunk does not reach.
proc clock_pins_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clock_core_* [$inst getName]] && ![string match clock_core_drive_* [$inst getName]]} {
      continue
    } elseif {[string match *__sdlclkp_* $master]} {
      lappend pins {*}[clock_pins_below [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} $master]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      lappend pins {*}[clock_pins_below [$output getNet]]
    } elseif {![string match *__diode_* $master]} {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

proc latency_figures {net} {
  set times [lmap pin [clock_pins_below $net] {get_property [get_pins $pin] arrival_max_rise}]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

estimate_parasitics -placement
lassign [latency_figures $core_net] target least most count
puts [format "balance middle: %d sinks, mean %.3f, %.3f to %.3f ns" $count $target $least $most]
if {$macro_clock_gates && !$macro_gate_taps} {
  pad_macro_gates $target
  estimate_parasitics -placement
  lassign [latency_figures $core_net] target least most count
  puts [format "balance middle with padded macro gates: %d sinks, mean %.3f, %.3f to %.3f ns" $count $target $least $most]
}
# A release may pad with a smaller cell (BALANCE_PAD_CELL, with its delay as BALANCE_PAD_STEP in ns):
# a pad drives only the next pad or the tap, and a clkbuf_16 there draws about 18 uW at tt.
set pad_cell $trunk_cell
set pad_step $balance_step
if {[info exists ::env(BALANCE_PAD_CELL)] && $::env(BALANCE_PAD_CELL) ne ""} {
  set pad_cell $::env(BALANCE_PAD_CELL)
  set pad_step $::env(BALANCE_PAD_STEP)
}
set pad_count 0
for {set round 0} {$round <= $balance_rounds} {incr round} {
  set padded 0
  foreach net $tap_nets {
    lassign [latency_figures $net] mean least most count
    set pads [expr {max(0, int(floor(($target - $mean) / $pad_step + 0.5)))}]
    puts [format "balance round %d %s: %d sinks, mean %.3f, %.3f to %.3f ns, %d pads" $round \
      [$net getName] $count $mean $least $most $pads]
    if {$pads == 0 || $round == $balance_rounds} {
      continue
    }
    set tap [tap_driver $net]
    lassign [$tap getLocation] x y
    $tap setDoNotTouch 0
    for {set pad 0} {$pad < $pads} {incr pad} {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$tap getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_core_pad -net_name clock_core_pad_net
      incr pad_count
    }
    $tap setDoNotTouch 1
    incr padded
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "CK_CORE balance: $pad_count pads"

# PAD LEGALIZATION
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_core_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
