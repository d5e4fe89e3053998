source [file join [file dirname [info script]] settings.tcl]

set view $::env(VIEW_CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# ABSTRACT
if {$view eq "lef"} {
  read_db $out/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# TIMING MODEL
# One corner and mode a session, from the SDC copy without driving cells, so that the model's arcs
# hold the block alone and the level above adds its own drivers. The shift model carries the scan
# paths at the tester's clocks.
set mode $::env(VIEW_MODE)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$view.lib
read_liberty $sram_lib
read_db $out/6_final.odb

# The SDC is read on the extracted wires, as in sign-off, so that the helper picks the same register
# at the mean arrival for the port budgets. The second read times the SDC's loads.
read_spef $out/6_final_$view.spef
set ::clock_tree_built 1
read_sdc $out/views_sdc/$design.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final_$view.spef
set library [expr {$mode eq "func" ? "${design}_$view" : "${design}_${mode}_$view"}]
file mkdir $out/views
write_timing_model -library_name $library $out/views/$library.lib

# SIGN-OFF REFERENCE
# The writer's arcs count from the block's clock pins, its delay arcs carry no derate, its clock
# tree paths are the earliest and latest registers, and it leaves out the uncertainty that the SDC
# sets on single clock pins. The sign-off times each budget from the register that the helper picks
# near the mean arrival, late where the port launches and early where it captures, with the clock
# reconvergence credit between that register and the launching one on outputs. The figures below
# let scripts/timing_model.py move the arcs to that reference.

# The worst path of a port from the report of each path group: its clock, the uncertainty at its
# register, and for a bound that ignores clock latency the whole path with the register's check.
proc worst_path {from_or_to port delay} {
  with_output_to_variable text {report_checks $from_or_to $port -path_delay $delay -digits 6}
  set worst {}
  foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
      error "$port: unreadable path report"
    }
    if {$worst ne "" && $slack >= [dict get $worst slack]} {
      continue
    }
    set clock -
    regexp {\((?:input|output) port clocked by (\S+)\)} $block -> clock
    set uncertainty 0.0
    regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $block -> uncertainty
    set bound -
    if {[regexp {\n\s*([0-9.]+)\s+[0-9.]+\s+max_delay} $block -> limit]} {
      if {![regexp {\n\s+(-?[0-9.]+)\s+data arrival time} $block -> arrival] ||
          ![regexp {\n\s+(-?[0-9.]+)\s+data required time} $block -> required]} {
        error "$port: unreadable bound"
      }
      set bound [format %.6f [expr {$arrival + $limit - $required}]]
    }
    set worst [dict create slack $slack clock $clock uncertainty [expr {abs($uncertainty)}] bound $bound]
  }
  return $worst
}

# The cell outputs on the way from a clock pin back to its port. A clock gate passes the clock
# from its CLK pin, every other tree cell from its one input.
proc clock_path {pin} {
  set path {}
  while {[set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] ne ""} {
    lappend path [get_full_name $driver]
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [lsearch -all -inline -regexp [lmap input $inputs {get_full_name $input}] {/CLK$}]
    }
    if {[llength $inputs] != 1} {
      error "no clock input on the way to [get_full_name $pin]"
    }
    set pin [get_pins $inputs]
  }
  return $path
}

# The credit at the last cell that two clock pins share, the smaller of rise and fall
proc reconvergence {first second} {
  foreach pin [clock_path $first] {
    if {$pin in [clock_path $second]} {
      set pin [get_pins $pin]
      return [expr {min([get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise],
        [get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall])}]
    }
  }
  return 0.0
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name ni $clock_ports && $direction in {input output}} {
    foreach {check delay} {setup max hold min} {
      set path [worst_path [expr {$direction eq "input" ? "-from" : "-to"}] $port $delay]
      if {$path ne ""} {
        lappend ports [list $name $direction $check $path]
      }
    }
  }
}

set arrivals [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] end]
  dict set arrivals $name [list $pin [mean_clock_arrival $name] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
}

# The sign-off drives the clock pins as well, which moves every register by the driver's delay and
# widens the spread of the register that a budget counts from. With the drivers in place the helper
# may pick another register near the mean than it did for this session's SDC, and the sign-off
# takes that one.
read_sdc $out/views_sdc/$design.drivers.sdc
set file [open $out/views/$library.reference w]
set references [dict create]
dict for {name values} $arrivals {
  lassign $values pin mean late early
  set reference [lindex [at_mean_arrival $name] end]
  dict set references $name $reference
  puts $file [format "clock %s mean %.6f late %.6f early %.6f driven_late %.6f driven_early %.6f \
    shift_late %.6f shift_early %.6f" $name $mean $late $early [get_property $reference arrival_max_rise] \
    [get_property $reference arrival_min_rise] [expr {[get_property $pin arrival_max_rise] - $late}] \
    [expr {[get_property $pin arrival_min_rise] - $early}]]
}

# An output's credit is the least of those between the reference and each register that the
# output starts from, so that no path gets more than the sign-off gives it.
foreach entry $ports {
  lassign $entry name direction check path
  set credit 0.0
  set clock [dict get $path clock]
  if {$direction eq "output" && [dict exists $references $clock]} {
    set credits {}
    foreach start [get_fanin -to [get_ports $name] -startpoints_only -flat] {
      if {![get_property $start is_port] && $clock in [lmap each [get_property $start clocks] {get_name $each}]} {
        lappend credits [reconvergence $start [dict get $references $clock]]
      }
    }
    if {[llength $credits]} {
      set credit [tcl::mathfunc::min {*}$credits]
    }
  }
  puts $file [format "port %s %s %s clock %s credit %.6f uncertainty %.6f bound %s" $name $direction $check \
    $clock $credit [dict get $path uncertainty] [dict get $path bound]]
}
close $file
