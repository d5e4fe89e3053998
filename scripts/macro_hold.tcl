# MACRO INPUT HOLD
# A report, not a check: for each macro, the worst hold slack over its input pins at one corner, with
# the latency of each of its clock pins, on a routed database with its parasitics. Inputs:
# DATABASE, SDC, SRAM_LIB, CORNER, SPEF, REPORT.

source [file join [file dirname [info script]] .. flow settings.tcl]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wires
read_spef $::env(SPEF)

set report [open $::env(REPORT) w]
set count 0
foreach cell [get_cells -hierarchical -filter {is_memory == 1}] {
  set name [get_full_name $cell]
  set clocks {}
  foreach pin {clk0 clk1} {
    set clock_pin [get_pins $name/$pin]
    lappend clocks [format "%s %.3f ns" $pin [get_property $clock_pin arrival_max_rise]]
  }
  set worst ""
  set worst_pin ""
  set inputs 0
  foreach pin [get_pins -of_objects $cell -filter {direction == input}] {
    if {[regexp {/clk[01]$} [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    incr inputs
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    puts $report "macro hold $::env(CORNER) $name: no timed input FAIL"
    continue
  }
  puts $report [format "macro hold %s %s: %d inputs, worst %+.3f ns at %s, %s REPORTED" $::env(CORNER) $name \
    $inputs $worst $worst_pin [join $clocks ", "]]
  incr count
}
puts $report "macro hold $::env(CORNER): $count macros REPORTED"
close $report
