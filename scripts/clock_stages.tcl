# A report, not a check: the clock path at one corner from the port to the latest clock pin of a
# clock that matches a pattern, for each pair of clock and regular expression on pin names in SINKS,
# one line a stage with its cell and arrival. Parasitics are estimated from placement as in the own clock check, or
# read from SPEF.

source [file join [file dirname [info script]] clock_network.tcl]
set corner $::env(CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
}

# Drivers from a clock pin back to its port; a clock gate passes the clock from its CLK pin.
proc stages {pin} {
  set path {}
  while {[set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] ne ""} {
    set path [linsert $path 0 $driver]
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    if {[llength $inputs] != 1} {
      error "no clock input on the way to [get_full_name $pin]"
    }
    set pin $inputs
  }
  return $path
}

foreach {clock pattern} $::env(SINKS) {
  set latest {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[regexp $pattern [get_full_name $pin]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $pin]
      }
    }
  }
  if {$latest eq ""} {
    puts "stages $clock $pattern: no clock pin matches FAIL"
    continue
  }
  lassign $latest arrival pin
  set path [stages $pin]
  puts [format "stages %s %s: %s at %.3f ns, %d cells" $clock $pattern [get_full_name $pin] $arrival [llength $path]]
  # Below an odd number of inverters the port's rising edge arrives as a falling one.
  set inverted 0
  foreach driver $path {
    set cell [get_cells -of_objects $driver]
    if {[get_property $driver lib_pin_name] eq "Y"} {
      set inverted [expr {!$inverted}]
    }
    set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
    puts [format "  %-46s %-10s %.3f" [get_full_name $cell] [string map {sky130_fd_sc_hd__ {}} \
      [get_property $cell ref_name]] [get_property $driver $edge]]
  }
}
