source [file join [file dirname [info script]] settings.tcl]

# SIGN-OFF REFERENCE
# The mode's SDC counts every port budget from the register that the helper picks near the mean
# clock arrival, at its late arrival for input setup and output hold and at its early arrival for
# input hold and output setup. The timer gives each output path the reconvergence credit between
# that register and the launching one, and the register's own clock uncertainty. This session
# records those figures at one corner and mode, and the hand-off SDC turns them into plain port
# delays.
set corner $::env(VIEW_CORNER)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $out/6_final.odb

# The SDC is read on the extracted wires, as in sign-off, so that the helper picks its register from
# the final delays. The second read times the SDC's loads.
read_spef $out/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/6_final_$corner.spef

# The cell outputs on the way from a register's clock pin back to its port, each with the edge that
# a rising clock at the port gives there. A clock gate passes the clock from its CLK pin.
proc clock_path {pin} {
  set edges {}
  while {[set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] ne ""} {
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [lsearch -all -inline -regexp [lmap input $inputs {get_full_name $input}] {/CLK$}]
    }
    if {[llength $inputs] != 1} {
      error "no clock input on the way to [get_full_name $pin]"
    }
    set input [get_pins $inputs]
    set sense [get_property [get_timing_edges -from $input -to $driver] sense]
    if {$sense ni {positive_unate negative_unate}} {
      error "[get_full_name $driver] is $sense from its clock input"
    }
    lappend edges [get_full_name $driver] [expr {$sense eq "negative_unate"}]
    set pin $input
  }
  set path [dict create]
  set falling 0
  foreach {inverts name} [lreverse $edges] {
    set falling [expr {$falling ^ $inverts}]
    dict set path $name [expr {$falling ? "fall" : "rise"}]
  }
  return $path
}

# The credit at the last cell output that two clock paths share, for the edge that it carries
proc credit {path reference} {
  set credit 0.0
  dict for {name edge} $path {
    if {![dict exists $reference $name]} {
      break
    }
    set pin [get_pins $name]
    set credit [expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}]
  }
  return $credit
}

# REFERENCE REGISTERS
set file [open $::env(ARRIVALS) w]
set references [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] end]
  dict set references $name [clock_path $pin]
  puts $file [format "clock %s mean %.6f reference %s late %.6f early %.6f" $name [mean_clock_arrival $name] \
    [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# The uncertainty of an output's worst path, or - where it has none. An output that counts from a
# reference register takes that register's own uncertainty, such as the SRAM margin of a read
# capture register, in place of its clock's.
proc path_uncertainty {port delay} {
  with_output_to_variable text {report_checks -to [get_ports $port] -path_delay $delay -digits 6}
  if {![regexp {\n\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} $text]} {
    return -
  }
  set uncertainty 0.0
  regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
  return [format %.6f [expr {abs($uncertainty)}]]
}

# OUTPUTS
# An output's credit against each reference is the least over the registers that it starts from,
# and none from a port or from another clock's register, so that no path gets more than the
# sign-off gives it.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
foreach port [lsort -unique [lmap port [all_outputs] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set starts [get_fanin -to [get_ports $port] -startpoints_only -flat]
  set paths [lmap start $starts {expr {[get_property $start is_port] ? {} : [clock_path $start]}}]
  set line "credit $port"
  dict for {name reference} $references {
    set credits [lmap path $paths {credit $path $reference}]
    append line [format " %s %.6f" $name [expr {[llength $credits] ? [tcl::mathfunc::min {*}$credits] : 0.0}]]
  }
  puts $file $line
  puts $file "uncertainty $port setup [path_uncertainty $port max] hold [path_uncertainty $port min]"
}
close $file
