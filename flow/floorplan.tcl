source [file join [file dirname [info script]] settings.tcl]

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Utilization counts standard cells and macros over the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.45
set aspect 4.5
set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization * $aspect)}]

# The segment row needs six macros, four gaps, the corridor and two end channels.
set sram_master [[plan_macro u_segbuf.u_ref0] getMaster]
set macro_width [expr {double([$sram_master getWidth]) / $dbu}]
set macro_height [expr {double([$sram_master getHeight]) / $dbu}]
set macro_gap 60.0
set corridor 700.0
set end_channel_least 60.0
set site_width 0.46
set row_length [expr {6 * $macro_width + 4 * $macro_gap + $corridor + 8 * $site_width}]
if {$core_width < $row_length + 2 * $end_channel_least} {
  puts "core widened from [format %.1f $core_width] um to hold the segment row"
  set core_width [expr {$row_length + 2 * $end_channel_least}]
}

set row_height 2.72
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]

# FIXED OUTLINE
# A design that drops into the place of an earlier one takes that one's die, core and pins from its
# pin table (PIN_TABLE), and its utilization follows from its cells.
set pin_table {}
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
  set file [open $::env(PIN_TABLE)]
  foreach line [split [read $file] "\n"] {
    set fields [regexp -inline -all {\S+} $line]
    switch -- [lindex $fields 0] {
      die { lassign [lrange $fields 1 end] die_x0 die_y0 die_x1 die_y1 }
      core { lassign [lrange $fields 1 end] table_x0 table_y0 table_x1 table_y1 }
      pin { lappend pin_table [lrange $fields 1 end] }
    }
  }
  close $file
  if {![info exists die_x1] || ![info exists table_x1] || [llength $pin_table] == 0} {
    error "pin table $::env(PIN_TABLE) lacks its die, core or pins"
  }
  set die_width [expr {$die_x1 / double($dbu)}]
  set die_height [expr {$die_y1 / double($dbu)}]
  set core_x0 [expr {$table_x0 / double($dbu)}]
  set core_y0 [expr {$table_y0 / double($dbu)}]
  set core_x1 [expr {$table_x1 / double($dbu)}]
  set core_y1 [expr {$table_y1 / double($dbu)}]
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
}

puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks
set_wires

# SEGMENT ROW
# Mirrored about x so that port 0 faces the north channel and the detector's write bus.
# A top edge 0.8 um above a multiple of 6.9 um routed best on this kit.
set north_channel 70.0
set end_channel [expr {($core_width - $row_length) / 2}]
set row_top [expr {floor(($core_y1 - $north_channel - 0.8) / 6.9) * 6.9 + 0.8}]
set row_y [expr {$row_top - $macro_height}]

proc snap_x {x} {
  return [expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
}

set x [expr {$core_x0 + $end_channel}]
foreach name {u_segbuf.u_ref0 u_segbuf.u_ref1 u_segbuf.u_ref2} {
  set x [snap_x $x]
  place_macro -macro_name [[plan_macro $name] getName] -location [list $x $row_y] -orientation MX -exact
  set x [expr {$x + $macro_width + $macro_gap}]
}
set west_end [expr {$x - $macro_gap}]

set x [snap_x [expr {$west_end + $corridor}]]
foreach name {u_segbuf.u_meas0 u_segbuf.u_meas1 u_segbuf.u_meas2} {
  set x [snap_x $x]
  place_macro -macro_name [[plan_macro $name] getName] -location [list $x $row_y] -orientation MX -exact
  set x [expr {$x + $macro_width + $macro_gap}]
}

# TABLE MACROS
# Mirrored too, so port 1 (dout1, clk1, addr1[1:0]) faces the channel along the south edge.
set south_channel 40.0
set table_top [expr {ceil(($core_y0 + $south_channel + $macro_height - 0.8) / 6.9) * 6.9 + 0.8}]
set table_y [expr {$table_top - $macro_height}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]

place_macro -macro_name [[plan_macro u_peak.u_table0] getName] \
  -location [list [snap_x [expr {$centre_x - $corridor / 2 - $macro_width}]] $table_y] -orientation MX -exact
place_macro -macro_name [[plan_macro u_peak.u_table1] getName] \
  -location [list [snap_x [expr {$centre_x + $corridor / 2}]] $table_y] -orientation MX -exact

if {$row_y - $table_top < 2 * $south_channel} {
  error "only [expr {$row_y - $table_top}] um between the table macros and the segment row"
}

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the channels, where the macro pins need
# the routing, and still let the legalizer and the address drivers use them.
proc soft_blockage {x0 y0 x1 y1} {
  set dbu $::dbu
  set blockage [odb::dbBlockage_create $::block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

proc macro_box {name} {
  set box [[plan_macro $name] getBBox]
  return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($::dbu)}}]
}

foreach group {{u_segbuf.u_ref0 u_segbuf.u_ref1 u_segbuf.u_ref2} {u_segbuf.u_meas0 u_segbuf.u_meas1 u_segbuf.u_meas2}} {
  set boxes [lmap name $group {macro_box $name}]
  soft_blockage [lindex $boxes 0 0] $row_top [lindex $boxes end 2] $core_y1
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    soft_blockage [lindex $left 2] $row_y [lindex $right 0] $row_top
  }
}
soft_blockage $core_x0 $row_y [lindex [macro_box u_segbuf.u_ref0] 0] $core_y1
soft_blockage [lindex [macro_box u_segbuf.u_meas2] 2] $row_y $core_x1 $core_y1

foreach name {u_peak.u_table0 u_peak.u_table1} {
  set box [macro_box $name]
  soft_blockage [lindex $box 0] $core_y0 [lindex $box 2] [lindex $box 1]
}

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 1.38 -halo_width_y 1.36

source [file join [file dirname [info script]] address_drivers.tcl]

source [file join [file dirname [info script]] crossing_fence.tcl]

# PINS
# The input port and CK_SMP face the range-transform engine on the north edge, and the
# host side, the core clocks and the test ports face the host subsystem on the south edge.
set north_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(in_.*|CK_SMP|RST_SMP_N|scan_(in|out)\[0\])$} $name]} {
    lappend north_ports $name
  } elseif {[regexp {^(res_.*|reg_.*|CK_CORE|CK_HOST|RST_CORE_N|RST_HOST_N|scan_(in|out)\[[1-7]\]|scan_en|test_mode)$} $name]} {
    lappend south_ports $name
  } else {
    error "port $name has no edge in the floorplan"
  }
}

if {[llength $pin_table]} {
  # Each pin takes its layer and box from the table, fixed.
  foreach entry $pin_table {
    lassign $entry name layer x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin table names $name, which the netlist lacks"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  }
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] is not in the pin table"
    }
  }
} else {
  place_pin -pin_name CK_SMP -layer met2 -location [list $centre_x $die_height] -force_to_die_boundary
  place_pin -pin_name RST_SMP_N -layer met2 -location [list [expr {$centre_x + 10}] $die_height] -force_to_die_boundary
  place_pin -pin_name {scan_in[0]} -layer met2 -location [list [expr {$centre_x - 300}] $die_height] -force_to_die_boundary
  place_pin -pin_name {scan_out[0]} -layer met2 -location [list [expr {$centre_x + 300}] $die_height] -force_to_die_boundary

  place_pin -pin_name CK_CORE -layer met2 -location [list $centre_x 0] -force_to_die_boundary
  place_pin -pin_name CK_HOST -layer met2 -location [list [expr {$centre_x + 10}] 0] -force_to_die_boundary
  place_pin -pin_name RST_CORE_N -layer met2 -location [list [expr {$centre_x - 10}] 0] -force_to_die_boundary
  place_pin -pin_name RST_HOST_N -layer met2 -location [list [expr {$centre_x + 20}] 0] -force_to_die_boundary
  place_pin -pin_name {scan_in[1]} -layer met2 -location [list [expr {$centre_x - 40}] 0] -force_to_die_boundary
  place_pin -pin_name {scan_out[1]} -layer met2 -location [list [expr {$centre_x + 40}] 0] -force_to_die_boundary
  place_pin -pin_name scan_en -layer met2 -location [list [expr {$centre_x - 20}] 0] -force_to_die_boundary
  place_pin -pin_name test_mode -layer met2 -location [list [expr {$centre_x - 30}] 0] -force_to_die_boundary

  # Chains 2 to 7 each cover one sixth of the strip, entered and left under their band.
  set band_width [expr {$core_width / 6}]
  for {set chain 2} {$chain <= 7} {incr chain} {
    set band_x0 [expr {$core_x0 + ($chain - 2) * $band_width}]
    place_pin -pin_name "scan_in\[$chain\]" -layer met2 \
      -location [list [expr {$band_x0 + $band_width / 4}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer met2 \
      -location [list [expr {$band_x0 + 3 * $band_width / 4}] 0] -force_to_die_boundary
  }

  set input_span "top:[expr {round($centre_x - $corridor / 2 + 20)}]-[expr {round($centre_x + $corridor / 2 - 20)}]"
  set host_span "bottom:[expr {round($centre_x - $corridor / 2 + 20)}]-[expr {round($centre_x + $corridor / 2 - 20)}]"
  set_io_pin_constraint -pin_names [lsearch -all -inline -regexp $north_ports {^in_}] -region $input_span
  set_io_pin_constraint -pin_names [lsearch -all -inline -regexp $south_ports {^re[sg]_}] -region $host_span
  place_pins -hor_layers met3 -ver_layers met2 -min_distance 2
}

# SCAN FLOPS
swap_scan_flops

save_stage 2_1_floorplan
