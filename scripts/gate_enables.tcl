# Setup of each clock gate enable at ss, on the extracted wires of a routed stage or the placement
# estimate. A gate of true polarity closes its latch at the rising edge one period after the launch,
# so its required time lies near the period plus its insertion. Below one inverter it closes half a
# period earlier, which leaves the required time under 90% of the period for any insertion under
# 40% of the period plus the setup and uncertainty.

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner ss_100C_1v60
set least_slack 0.2
set least_required_share 0.9
set failures 0

proc verdict {line pass} {
  if {$pass} {
    puts "$line PASS"
  } else {
    puts "$line FAIL"
    incr ::failures
  }
}

proc run {} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::corner.lib
  read_liberty $::env(SRAM_LIB)
  read_db $::env(DATABASE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "gate enables $::corner parasitics from [file tail $::env(SPEF)] REPORTED"
  } else {
    set_wires
    estimate_parasitics -placement
    puts "gate enables $::corner parasitics estimated from placement REPORTED"
  }

  # GATES OF THE PATTERN
  set gates {}
  foreach inst [get_cells -hierarchical -filter {ref_name =~ *dlclkp_*}] {
    if {[regexp $::env(GATE_PATTERN) [get_full_name $inst]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    verdict "gate enables none match $::env(GATE_PATTERN)" 0
    return
  }

  # WORST PATH OF EACH ENABLE
  set worst {}
  foreach gate $gates {
    set name [get_full_name $gate]
    set enable [get_pins -of_objects $gate -filter {lib_pin_name == GATE}]
    set clock_pin [get_pins -of_objects $gate -filter {lib_pin_name == CLK}]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} {
      verdict "gate enable $name has [llength $clocks] clocks on its clock pin" 0
      continue
    }
    set period [get_property [lindex $clocks 0] period]
    set path [find_timing_paths -to $enable -path_delay max]
    if {[llength $path] == 0} {
      verdict "gate enable $name has no timed path" 0
      continue
    }
    set slack [get_property $path slack]
    set required [get_property $path required]
    set line [format "gate enable %s clock %s slack %.3f ns required %.2f ns period %.3f" $name \
      [get_name [lindex $clocks 0]] $slack $required $period]
    if {$slack < $::least_slack || $required < $::least_required_share * $period} {
      verdict $line 0
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name [get_full_name [get_property $path startpoint]] $required $period]
    }
  }
  if {$worst ne ""} {
    lassign $worst slack name start required period
    puts [format "gate enables %d gates, worst slack %.3f ns from %s to %s, required %.2f ns period %.3f REPORTED" \
      [llength $gates] $slack $start $name $required $period]
  }
  verdict [format "gate enables %d gates, least slack %.2f ns and a required time of %.0f%% of the period" \
    [llength $gates] $::least_slack [expr {100 * $::least_required_share}]] [expr {$::failures == 0}]
}

if {[catch run message]} {
  puts "gate enables check could not run: $message FAIL"
  exit 1
}
if {$failures > 0} {
  exit 1
}
