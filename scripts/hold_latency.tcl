source [file join [file dirname [info script]] clock_network.tcl]

proc run {} {
  # DESIGN
  set kit $::env(PDK_ROOT)/sky130A/libs.ref
  read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
  read_liberty $::env(SRAM_LIB)
  read_db $::env(DATABASE)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires [file tail $::env(SPEF)]
  } else {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
    estimate_parasitics -placement
    set wires "placement estimate"
  }

  # CLOCK ARRIVAL AT EACH REGISTER
  set out [open $::env(REPORT) w]
  puts $out "# corner $::env(CORNER) wires $wires"
  set count 0
  foreach clock {CK_CORE CK_HOST CK_SMP} {
    dict for {name pins} [clock_registers $clock] {
      set pin [lindex $pins 0]
      puts $out [format "%s %s %.4f %.4f" $name $clock [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]]
      incr count
    }
  }
  close $out
  if {$count == 0} {
    error "no registers on the three clocks"
  }
  puts "hold latency $count registers at $::env(CORNER) from $wires PASS"
  return 0
}

if {[catch run result]} {
  puts "hold latency could not run: $result FAIL"
  exit 1
}
