source [file join [file dirname [info script]] clock_network.tcl]

set share_limit 8.0
set delay_cell {__(dlygate4sd[0-9]+|dlymetal6s[0-9]+s|clkdlybuf4s[0-9]+)_[0-9]+$}
set physical_cell {__(fill|decap|tapvpwrvgnd|fakediode)_[0-9]+$}

# Hold repair names its buffers with this prefix and a number, and the flow renames them to the
# prefix, an underscore, its own cause, the stage and a number.
set hold_prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]

# CAUSE OF A HOLD CELL
# The cause is read at the ends of the cell's fan-out: an SRAM pin, then a data pin of a crossing
# register that the fan-in reaches from a register of the other clock, then a scan data pin. A cell
# between an input port and a crossing register is not counted as crossing, since its path never
# leaves CK_HOST. Scan paths never change clock, so a scan data pin of a crossing register counts
# as scan.
proc hold_cause {inst crossing} {
  set cell [get_cells $inst]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set start_clocks {}
  foreach pin [get_fanin -to $input -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $crossing $name]} {
        lappend start_clocks [dict get $crossing $name]
      }
    }
  }

  set cause other
  foreach pin [get_fanout -from $output -flat -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set end [get_property $pin instance]
    if {[get_property $end is_memory]} {
      return macro
    }
    set name [get_full_name $end]
    if {[regexp {/SCD$} [get_full_name $pin]]} {
      if {$cause eq "other"} {
        set cause scan
      }
    } elseif {[dict exists $crossing $name]} {
      foreach clock $start_clocks {
        if {$clock ne [dict get $crossing $name]} {
          set cause crossing
        }
      }
    }
  }
  return $cause
}

proc run {} {
  # DESIGN
  set kit $::env(PDK_ROOT)/sky130A/libs.ref
  read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $::env(SRAM_LIB)
  read_db $::env(DATABASE)
  read_sdc $::env(SDC)

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CLOCK TREES
  # Delay cells inside a clock tree balance it and are not hold repair.
  set tree_cells [dict create]
  foreach clock {CK_CORE CK_HOST CK_SMP} {
    foreach name [dict get [clock_tree $clock] cells] {
      dict set tree_cells $name 1
    }
  }

  # CROSSING REGISTERS
  set crossing [dict create]
  dict for {clock names} [crossing_registers CK_CORE CK_HOST] {
    foreach name $names {
      dict set crossing $name $clock
    }
  }

  # AREA
  set cell_area 0.0
  set hold_area [dict create crossing 0.0 macro 0.0 scan 0.0 other 0.0]
  set hold_count [dict create crossing 0 macro 0 scan 0 other 0]
  set in_trees 0
  set disagreements 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp $::physical_cell $master_name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {![regexp $::delay_cell $master_name] && ![regexp "^$::hold_prefix\[_0-9\]" $name]} {
      continue
    }
    if {[dict exists $tree_cells $name]} {
      incr in_trees
      continue
    }
    set cause [hold_cause $name $crossing]
    if {[regexp "^${::hold_prefix}_(\[a-z\]+)_" $name -> named_cause] && $named_cause ne $cause} {
      incr disagreements
    }
    dict set hold_area $cause [expr {[dict get $hold_area $cause] + $area}]
    dict incr hold_count $cause
  }
  if {$cell_area <= 0.0} {
    error "no standard cells in $::env(DATABASE)"
  }

  # REPORT
  set total_area 0.0
  set total_count 0
  foreach cause {crossing macro scan other} {
    set area [dict get $hold_area $cause]
    set total_area [expr {$total_area + $area}]
    incr total_count [dict get $hold_count $cause]
    puts [format "hold cause %s cells %d area %.1f um2 share %.2f %% REPORTED" $cause \
      [dict get $hold_count $cause] $area [expr {100.0 * $area / $cell_area}]]
  }
  puts "hold clock tree delay cells $in_trees not counted REPORTED"
  puts "hold cause differing from the name the flow gave $disagreements cells REPORTED"
  set share [expr {100.0 * $total_area / $cell_area}]
  set line [format "hold share cells %d area %.1f um2 of %.1f um2 standard cells %.2f %% limit %.1f" \
    $total_count $total_area $cell_area $share $::share_limit]
  if {$share < $::share_limit} {
    puts "$line PASS"
    return 0
  }
  puts "$line FAIL"
  return 1
}

if {[catch run result]} {
  puts "hold share check could not run: $result FAIL"
  exit 1
}
if {$result != 0} {
  exit 1
}
