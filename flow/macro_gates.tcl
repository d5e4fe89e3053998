# MACRO PORT CLOCK GATES
# Release 2.2 clocks each SRAM port through a clock gate of its own. A design that sets
# MACRO_CLOCK_GATES=1 places each such gate beside the clock pin that it drives, so that the gated
# net stays a few microns long, and keeps these gates out of the CK_CORE trunk's middle span, which
# is the span of the registers behind the block's other clock gates. Without the setting nothing
# here changes the layout.
set macro_clock_gates [expr {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES) == 1}]

# With MACRO_GATE_TAPS=1 as well, the gates hang on designed taps of the CK_CORE trunk, each its own,
# in place of the builder's tree. A gate more than gate_reach from the trunk line gets a driver
# halfway between, so that the tap net stays short enough for the clock pin slew limit.
set macro_gate_taps [expr {$macro_clock_gates && [info exists ::env(MACRO_GATE_TAPS)] && $::env(MACRO_GATE_TAPS) == 1}]
set gate_reach 250.0

# Clearance between a gate and the macro edge, in microns
set macro_gate_clearance 1.0

# A clock gate whose gated net reaches only macro pins
proc macro_only_gate {inst} {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

proc macro_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[macro_only_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Each gate goes outside the macro edge nearest its pin, centred on the pin; legalization then
# takes the nearest free site.
proc place_macro_gates {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed 0
  foreach gate [macro_gates] {
    set pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set pin $iterm
      }
    }
    set box [$pin getBBox]
    set px [expr {[$box xCenter] / double($dbu)}]
    set py [expr {[$box yCenter] / double($dbu)}]
    set macro [[$pin getInst] getBBox]
    set x0 [expr {[$macro xMin] / double($dbu)}]
    set x1 [expr {[$macro xMax] / double($dbu)}]
    set y0 [expr {[$macro yMin] / double($dbu)}]
    set y1 [expr {[$macro yMax] / double($dbu)}]
    set width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$gate getMaster] getHeight] / double($dbu)}]
    set sides [list [list [expr {$px - $x0}] west] [list [expr {$x1 - $px}] east] \
      [list [expr {$py - $y0}] south] [list [expr {$y1 - $py}] north]]
    set side [lindex [lsort -real -index 0 $sides] 0 1]
    switch $side {
      west { set x [expr {$x0 - $::macro_gate_clearance - $width}]; set y [expr {$py - $height / 2}] }
      east { set x [expr {$x1 + $::macro_gate_clearance}]; set y [expr {$py - $height / 2}] }
      south { set x [expr {$px - $width / 2}]; set y [expr {$y0 - $::macro_gate_clearance - $height}] }
      north { set x [expr {$px - $width / 2}]; set y [expr {$y1 + $::macro_gate_clearance}] }
    }
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    puts [format "macro clock gate %s: %s side of %s/%s at x %.1f y %.1f" [$gate getName] $side \
      [[$pin getInst] getName] [[$pin getMTerm] getName] $x $y]
    incr placed
  }
  puts "macro clock gates placed beside their pins: $placed"
}

# Length of each gated net after legalization: the distance from the gate's output to its pin
proc report_macro_gates {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set longest 0.0
  set count 0
  foreach gate [macro_gates] {
    set out [[$gate findITerm GCLK] getBBox]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr {(abs([$box xCenter] - [$out xCenter]) + abs([$box yCenter] - [$out yCenter])) / double($dbu)}]
      set longest [expr {max($longest, $distance)}]
    }
    incr count
  }
  puts [format "macro clock gates: %d, longest gated net %.1f um from gate to pin" $count $longest]
}

# GATE DRIVERS
# A macro gate that the middle's tree or a shared tap tree reaches gets a driver of its own, a cell
# of the trunk placed beside the driver of its net, so that the wire from the leaf to the gate loads
# no shared net. Where the macro pin then lands late by more than half a pad, the own driver climbs
# the tree, past one buffer or two inverters at a time, while that brings the pin nearer the target:
# the gate stands in place of a stage of the tree. Pins still early get pads in front of the own
# driver. Gates alone on a tap are left
# to the tap balance.
proc macro_gate_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      return [get_pins [$iterm getName]]
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pad_macro_gates {target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set half [expr {$::balance_step / 2}]
  set gates {}
  foreach gate [macro_gates] {
    set leaf [net_driver [[$gate findITerm CLK] getNet]]
    if {$leaf eq "NULL" || [string match clock_core_tap_* [$leaf getName]]} {
      continue
    }
    set start [get_property [macro_gate_pin $gate] arrival_max_rise]
    lassign [$leaf getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins [$gate getName]/CLK] -location $location \
      -buffer_name clock_core_gate_driver -net_name clock_core_gate_driver_net
    lappend gates [list $gate $leaf [net_driver [[$gate findITerm CLK] getNet]] $location $start]
  }
  estimate_parasitics -placement

  set climbs 0
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach entry $gates {
      lassign $entry gate leaf own
      set latency [get_property [macro_gate_pin $gate] arrival_max_rise]
      if {$latency <= $target + $half} {
        continue
      }
      set driver [net_driver [[$own findITerm A] getNet]]
      if {$driver eq "NULL" || [string match clock_core_* [$driver getName]]} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[regexp {__(clkbuf|buf)_[0-9]+$} $master]} {
        set via $driver
        set gain [expr {[get_property [get_pins [$driver getName]/X] arrival_max_rise] - \
          [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
      } elseif {[regexp {__(clkinv|inv)_[0-9]+$} $master]} {
        set via [net_driver [[$driver findITerm A] getNet]]
        if {$via eq "NULL" || [string match clock_core_* [$via getName]] || \
          ![regexp {__(clkinv|inv)_[0-9]+$} [[$via getMaster] getName]]} {
          continue
        }
        set gain [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] - \
          [get_property [get_pins [$via getName]/A] arrival_max_rise]}]
      } else {
        continue
      }
      if {abs($latency - $gain - $target) >= abs($latency - $target)} {
        continue
      }
      set input [$own findITerm A]
      $input disconnect
      $input connect [[$via findITerm A] getNet]
      lassign [$via getLocation] x y
      $own setLocation $x $y
      incr moved
    }
    estimate_parasitics -placement
    puts "macro gate climb round $round: $moved own drivers one stage up"
    incr climbs $moved
    if {$moved == 0} {
      break
    }
  }

  set pad_count 0
  foreach entry $gates {
    lassign $entry gate leaf own location start
    set latency [get_property [macro_gate_pin $gate] arrival_max_rise]
    set pads [expr {max(0, int(floor(($target - $latency) / $::balance_step)))}]
    for {set pad 0} {$pad < $pads} {incr pad} {
      insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins [$own getName]/A] -location $location \
        -buffer_name clock_core_gate_pad -net_name clock_core_gate_pad_net
    }
    puts [format "macro gate %s: %s from %.3f to %.3f ns, %d pads" [$gate getName] \
      [get_full_name [macro_gate_pin $gate]] $start $latency $pads]
    incr pad_count $pads
  }
  estimate_parasitics -placement
  foreach entry $gates {
    lassign $entry gate
    puts [format "macro gate %s: %.3f ns, target %.3f ns" [$gate getName] \
      [get_property [macro_gate_pin $gate] arrival_max_rise] $target]
  }
  puts "macro gates: [llength $gates] own drivers, $climbs stages climbed, $pad_count pads"
}

# MIDDLE GATES
# The macro gates inside the middle stay off CK_CORE while the builder makes the middle's tree, so
# that it balances registers alone. Each then joins the leaf net of the middle whose driver lies
# nearest, a net that no clock gate and no odd number of inverters lies above.
proc middle_leaf_drivers {net} {
  set drivers {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clock_core_* [$inst getName]]} {
        continue
      } elseif {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} $master]} {
        set output [$inst findITerm X]
        set inverts 0
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
          set inverts 1
        }
        lappend queue [list [$output getNet] [expr {($parity + $inverts) % 2}]]
      } elseif {![string match *__sdlclkp_* $master] && ![[$inst getMaster] isBlock]} {
        set leaf 1
      }
    }
    if {$leaf && $parity == 0} {
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        lappend drivers $driver
      }
    }
  }
  return $drivers
}

proc attach_macro_gates {gates core_net} {
  set drivers [middle_leaf_drivers $core_net]
  foreach gate $gates {
    lassign [$gate getLocation] gx gy
    set best NULL
    foreach driver $drivers {
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$best eq "NULL" || $distance < $nearest} {
        set best $driver
        set nearest $distance
      }
    }
    set output [$best findITerm X]
    if {$output eq "NULL"} {
      set output [$best findITerm Y]
    }
    [$gate findITerm CLK] connect [$output getNet]
    puts [format "macro gate %s joins the leaf of %s, %.0f um away" [$gate getName] [$best getName] \
      [expr {$nearest / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }
}
