# CLOCK TREE LEVELS
# A report, not a check: for each clock, the stages from the port to chosen sinks, with the
# driving cell, its net's fan-out, load and wire length, the cell and wire delay, and the slew at
# the cell's output and at the next pin. The chosen sinks are the latest one and the one with the
# worst slew, and for CK_CORE also the latest one that no trunk tap feeds (the middle) and the
# latest one under each outer tap. Inputs: DATABASE, CORNER, SPEF (or empty), SDC, SRAM_LIB.

set tree_cell {__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$}
set clock_gate {__(sdlclkp|dlclkp)_[0-9]+$}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp $::clock_gate $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Every sink below a net: input pins of cells that are neither tree cells nor clock gates.
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::clock_gate $master]} {
      if {[$iterm getMTerm] ne [[$inst findITerm CLK] getMTerm]} {
        continue
      }
      lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp $::tree_cell $master]} {
      set out [$inst findITerm X]
      if {$out eq "NULL"} {
        set out [$inst findITerm Y]
      }
      lappend sinks {*}[sinks_below [$out getNet]]
    } elseif {![string match *__diode_* $master]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double($::dbu)}]
  }
  # No routing yet: half-perimeter of the net's pins
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc place_of {iterm} {
  set box [$iterm getBBox]
  return [format "%.0f,%.0f" [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# The stages from the port to one sink, port side first.
proc stages_to {sink} {
  set stages {}
  set pin $sink
  while {1} {
    set net [$pin getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend stages [list $inst $driver $net $pin]
    set pin [input_of $inst]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      break
    }
  }
  return [lreverse $stages]
}

# The edge that reaches a sink as its rising clock edge: rise at the sink, and flipped by each
# inverting stage on the way back towards the port.
proc inverting {inst} {
  return [expr {[$inst findITerm Y] ne "NULL" && [$inst findITerm X] eq "NULL"}]
}

proc edge_value {pin what edge} {
  return [get_property $pin ${what}_max_$edge]
}

proc show_path {title sink} {
  puts ""
  puts "$title: [[$sink getInst] getName]/[[$sink getMTerm] getName] at [place_of $sink]"
  puts [format "  %-32s %-12s %5s %7s %7s %7s %7s %7s %7s %7s %7s" stage cell loads load_pF \
    wire_um reach_um cell_ns wire_ns arrive slew_out slew_in]
  # Edges from the sink back to the port, then printed from the port
  set stages [stages_to $sink]
  set edge rise
  set edges {}
  foreach stage [lreverse $stages] {
    set out_edge $edge
    if {[inverting [lindex $stage 0]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    lappend edges [list $edge $out_edge]
  }
  set edges [lreverse $edges]
  set through {}
  foreach stage $stages edge_pair $edges {
    lassign $stage inst driver net next
    lassign $edge_pair in_edge out_edge
    set in_pin [pin_of [input_of $inst]]
    set out_pin [pin_of $driver]
    set next_pin [pin_of $next]
    set in_arrival [edge_value $in_pin arrival $in_edge]
    set out_arrival [edge_value $out_pin arrival $out_edge]
    set next_arrival [edge_value $next_pin arrival $out_edge]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set load [get_property [get_nets [$net getName]] capacitance]
    set cell [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    set reach [expr {(abs([[$driver getBBox] xCenter] - [[$next getBBox] xCenter]) + \
      abs([[$driver getBBox] yCenter] - [[$next getBBox] yCenter])) / double($::dbu)}]
    puts [format "  %-32s %-12s %5d %7.3f %7.0f %7.0f %7.3f %7.3f %7.3f %7.3f %7.3f" \
      [string range [$inst getName] 0 31] $cell $loads $load [wire_um $net] $reach \
      [expr {$out_arrival - $in_arrival}] [expr {$next_arrival - $out_arrival}] $next_arrival \
      [edge_value $out_pin slew $out_edge] [edge_value $next_pin slew $out_edge]]
    lappend through [$inst getName]
  }
  return $through
}

# LEAF NETS
# Every net that drives sinks directly: its driver, sink count, load, wire and worst sink slew.
proc leaf_summary {clock sinks} {
  set nets [dict create]
  foreach sink $sinks {
    dict lappend nets [[$sink getNet] getName] $sink
  }
  set worst_slews {}
  set counts {}
  set loads {}
  set wires {}
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    set slews [lmap sink [dict get $nets $name] {get_property [pin_of $sink] slew_max_rise}]
    lappend worst_slews [tcl::mathfunc::max {*}$slews]
    lappend counts [llength [dict get $nets $name]]
    lappend loads [get_property [get_nets $name] capacitance]
    lappend wires [wire_um $net]
  }
  set n [llength $worst_slews]
  puts [format "%s leaf nets: %d; sinks per net %d to %d; load %.3f to %.3f pF; wire %.0f to %.0f um; worst slew %.3f to %.3f ns; %d nets with a sink over 0.150 ns" \
    $clock $n [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
    [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads] \
    [tcl::mathfunc::min {*}$wires] [tcl::mathfunc::max {*}$wires] \
    [tcl::mathfunc::min {*}$worst_slews] [tcl::mathfunc::max {*}$worst_slews] \
    [llength [lsearch -all -real -exact -not [lmap s $worst_slews {expr {$s > 0.150}}] 0]]]
}

proc tree_cells {clock sinks} {
  set cells [dict create]
  foreach sink $sinks {
    foreach stage [stages_to $sink] {
      dict set cells [[lindex $stage 0] getName] [[[lindex $stage 0] getMaster] getName]
    }
  }
  set area 0.0
  foreach name [dict keys $cells] {
    set master [[ord::get_db] findMaster [dict get $cells $name]]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
  }
  puts [format "%s tree cells: %d, %.0f um2" $clock [dict size $cells] $area]
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics: [file tail $::env(SPEF)]"
} else {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "corner: $::env(CORNER)"

foreach clock {CK_CORE CK_HOST CK_SMP} {
  set sinks [sinks_below [[$block findBTerm $clock] getNet]]
  set latest {}
  set worst {}
  foreach sink $sinks {
    set pin [pin_of $sink]
    lappend latest [list [get_property $pin arrival_max_rise] $sink]
    lappend worst [list [get_property $pin slew_max_rise] $sink]
  }
  set latest [lsort -real -decreasing -index 0 $latest]
  set worst [lsort -real -decreasing -index 0 $worst]
  puts ""
  puts [format "%s: %d sinks, latest %.3f ns, earliest %.3f ns, worst slew %.3f ns" $clock [llength $sinks] \
    [lindex $latest 0 0] [lindex $latest end 0] [lindex $worst 0 0]]
  leaf_summary $clock $sinks
  tree_cells $clock $sinks
  show_path "$clock latest sink" [lindex $latest 0 1]
  show_path "$clock worst slew" [lindex $worst 0 1]
  if {$clock eq "CK_CORE"} {
    # The latest sink that no tap feeds, and the latest under each tap
    set seen [dict create]
    foreach entry $latest {
      set sink [lindex $entry 1]
      set key middle
      foreach stage [stages_to $sink] {
        set name [[lindex $stage 0] getName]
        if {[regexp {^clock_core_tap_[0-9]+$} $name]} {
          set key $name
        }
      }
      if {![dict exists $seen $key]} {
        dict set seen $key 1
        show_path "$clock latest sink of $key" $sink
      }
    }

    # The latest register behind a lane group's clock gate
    foreach entry $latest {
      set sink [lindex $entry 1]
      if {[lsearch -regexp [lmap stage [stages_to $sink] {[lindex $stage 0] getName}] {gen_group\\?\[[0-9]+\\?\][./]u_gate}] >= 0} {
        show_path "$clock latest sink behind a lane group gate" $sink
        break
      }
    }
  }
}
