source [file join [file dirname [info script]] clock_network.tcl]

# LIMITS
set insertion_limit [dict create CK_CORE 3.5 CK_HOST 3.5 CK_SMP 3.0]
set skew_limit 0.6
set crossing_limit 0.4
set clock_pin_slew_limit 0.150
set slew_corner tt_025C_1v80

set corner $::env(CORNER)
set failures 0

# TREE-STAGE BUDGET
# Insertion grew by up to 0.60 ns and skew by up to 0.07 ns from the clock tree stage to the final
# database of releases 2.0 and 2.2, so CLOCK_BUDGET=tree holds a tree-stage database that far
# inside the final limits.
set budget [expr {[info exists ::env(CLOCK_BUDGET)] ? $::env(CLOCK_BUDGET) : ""}]
if {$budget eq "tree"} {
  set insertion_growth 0.6
  dict for {clock limit} $insertion_limit {
    dict set insertion_limit $clock [expr {round(($limit - $insertion_growth) * 100) / 100.0}]
  }
  set skew_limit 0.53
  puts [format "clock %s tree-stage budget, insertion limits %.2f ns under the final ones, skew limit %.2f ns REPORTED" \
    $corner $insertion_growth $skew_limit]
} elseif {$budget eq "tree-4.0"} {
  # Release 3.1's release placement grew by 0.11 ns of skew from the tree stage to its routed
  # database (0.38 to 0.49 ns), so 4.0 holds its tree stage to 0.49 ns.
  set insertion_growth 0.6
  dict for {clock limit} $insertion_limit {
    dict set insertion_limit $clock [expr {round(($limit - $insertion_growth) * 100) / 100.0}]
  }
  set skew_limit 0.49
  puts [format "clock %s tree-stage budget of 4.0, insertion limits %.2f ns under the final ones, skew limit %.2f ns REPORTED" \
    $corner $insertion_growth $skew_limit]
} elseif {$budget ne ""} {
  puts "clock $corner budget $budget is unknown FAIL"
  exit 1
}

proc verdict {line pass} {
  if {$pass} {
    puts "$line PASS"
  } else {
    puts "$line FAIL"
    incr ::failures
  }
}

# SINK LATENCY
# Latency is the late arrival of the active clock edge at a register's clock pin, from the clock's
# edge at its port. Falling-edge flops of the kit name their clock pin CLK_N.
proc pin_latency {pin} {
  set name [get_full_name $pin]
  if {[regexp {/CLK_N$} $name]} {
    set clock [lindex [get_property $pin clocks] 0]
    set fall [lindex [get_property $clock waveform] 1]
    return [expr {[get_property $pin arrival_max_fall] - $fall}]
  }
  return [get_property $pin arrival_max_rise]
}

proc register_latency {registers name} {
  set latencies {}
  foreach pin [dict get $registers $name] {
    lappend latencies [pin_latency $pin]
  }
  return [tcl::mathfunc::max {*}$latencies]
}

proc run {} {
  # DESIGN
  set kit $::env(PDK_ROOT)/sky130A/libs.ref
  read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::corner.lib
  read_liberty $::env(SRAM_LIB)
  read_db $::env(DATABASE)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "clock $::corner parasitics from [file tail $::env(SPEF)] REPORTED"
  } else {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
    estimate_parasitics -placement
    puts "clock $::corner parasitics estimated from placement REPORTED"
  }

  # INSERTION AND SKEW
  set trees 1
  foreach clock {CK_CORE CK_HOST CK_SMP} {
    set tree [clock_tree $clock]
    set sinks [dict get $tree sinks]
    set unbuffered [dict get $tree unbuffered]
    set buffers [llength [dict get $tree cells]]
    set label "clock $clock $::corner"
    if {$sinks == 0 || $unbuffered > 0} {
      verdict "$label tree none, $unbuffered of $sinks sinks on unbuffered nets, $buffers buffers" 0
      verdict "$label insertion unmeasured, no clock tree" 0
      verdict "$label skew unmeasured, no clock tree" 0
      set trees 0
      continue
    }
    verdict "$label tree built, $sinks sinks, $buffers buffers" 1
    set inverted [dict get $tree inverted]
    verdict [format "%s polarity, %d of %d sinks behind an odd number of inverters%s" $label \
      [llength $inverted] $sinks [expr {[llength $inverted] ? ", such as [lindex $inverted 0]" : ""}]] \
      [expr {[llength $inverted] == 0}]
    set inverted_gates [dict get $tree inverted_gates]
    verdict [format "%s gate polarity, %d of %d clock gates behind an odd number of inverters%s" $label \
      [llength $inverted_gates] [dict get $tree gates] \
      [expr {[llength $inverted_gates] ? ", such as [lindex $inverted_gates 0]" : ""}]] \
      [expr {[llength $inverted_gates] == 0}]

    set latencies {}
    dict for {name pins} [clock_registers $clock] {
      foreach pin $pins {
        lappend latencies [list [pin_latency $pin] [get_full_name $pin]]
      }
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies end] latest latest_pin
    lassign [lindex $latencies 0] earliest earliest_pin
    puts "$label latest sink $latest_pin earliest sink $earliest_pin REPORTED"
    set limit [dict get $::insertion_limit $clock]
    verdict [format "%s insertion %.2f ns limit %.2f" $label $latest $limit] [expr {$latest <= $limit}]
    set skew [expr {$latest - $earliest}]
    verdict [format "%s skew %.2f ns limit %.2f" $label $skew $::skew_limit] [expr {$skew <= $::skew_limit}]

    # MACRO CLOCK PINS
    if {$clock eq "CK_CORE"} {
      set macro_pins {}
      set total 0.0
      set count 0
      foreach item $latencies {
        if {[regexp {^u_[^/]*\.u_macro/clk[01]$} [lindex $item 1]]} {
          lappend macro_pins $item
        } else {
          set total [expr {$total + [lindex $item 0]}]
          incr count
        }
      }
      if {[llength $macro_pins] == 0 || $count == 0} {
        puts "$label macro clock pins none found among $sinks sinks REPORTED"
      } else {
        lassign [lindex $macro_pins 0] first first_pin
        lassign [lindex $macro_pins end] last last_pin
        set mean [expr {$total / $count}]
        puts [format "%s macro clock pins earliest %s %.2f ns latest %s %.2f ns REPORTED" \
          $label $first_pin $first $last_pin $last]
        puts [format "%s macro clock pins %d from %+.2f to %+.2f ns of the registers' mean %.2f ns over %d clock pins, spread %.2f ns REPORTED" \
          $label [llength $macro_pins] [expr {$first - $mean}] [expr {$last - $mean}] $mean $count [expr {$last - $first}]]
      }
    }
  }

  # CLOCK GATE PINS
  # The clock pin slew limit holds at tt, so the other corners only report the figure. Every gate
  # pin must carry a clock, since an unclocked pin shows no clock slew at all.
  set label "clock gates $::corner"
  set gates [get_cells -hierarchical -filter {ref_name =~ *dlclkp_*}]
  set slews {}
  set unclocked 0
  if {[llength $gates] > 0} {
    foreach pin [get_pins -of_objects $gates -filter {lib_pin_name == CLK}] {
      if {[llength [get_property $pin clocks]] == 0} {
        incr unclocked
      }
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  if {[llength $slews] == 0} {
    verdict "$label slew unmeasured, no clock gate clock pin found" 0
  } else {
    lassign [lindex [lsort -real -index 0 $slews] end] worst worst_pin
    set line [format "%s slew %.3f ns limit %.3f" $label $worst $::clock_pin_slew_limit]
    if {$::corner ne $::slew_corner} {
      append line " at $::slew_corner"
    }
    append line [format ", worst of %d clock pins %s" [llength $slews] $worst_pin]
    if {$unclocked > 0} {
      verdict "$line, $unclocked of them without a clock" 0
    } elseif {$::corner eq $::slew_corner} {
      verdict $line [expr {$worst <= $::clock_pin_slew_limit}]
    } else {
      puts "$line REPORTED"
    }
  }

  # CK_CORE AND CK_HOST AT THE CROSSING
  set label "clock crossing $::corner"
  if {!$trees} {
    verdict "$label unmeasured, no clock tree" 0
    return
  }
  set crossing [crossing_registers CK_CORE CK_HOST]
  set means {}
  foreach clock {CK_CORE CK_HOST} {
    set names [dict get $crossing $clock]
    if {[llength $names] == 0} {
      verdict "$label no $clock register on a CK_CORE to CK_HOST path" 0
      return
    }
    set registers [clock_registers $clock]
    set total 0.0
    foreach name $names {
      set total [expr {$total + [register_latency $registers $name]}]
    }
    lappend means [expr {$total / [llength $names]}] [llength $names]
  }
  lassign $means core core_count host host_count
  set difference [expr {abs($core - $host)}]
  verdict [format "%s CK_CORE %.2f ns over %d registers CK_HOST %.2f ns over %d registers difference %.2f ns limit %.2f" \
    $label $core $core_count $host $host_count $difference $::crossing_limit] [expr {$difference <= $::crossing_limit}]
}

if {[catch run message]} {
  puts "clock $corner check could not run: $message FAIL"
  exit 1
}
if {$failures > 0} {
  exit 1
}
