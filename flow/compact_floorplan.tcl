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
# The compact outline is 2.5:1 at the die and starts at 59% utilization before the scan flops, counted as in release 1.0:
# standard cells and macros over the core.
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

set utilization 0.59
set aspect 2.5
set die_area_limit 4700000.0
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]

# Die height h solves (aspect h - 2 margin_x) (h - 2 margin_y) = core area.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-(2 * $margin_x + 2 * $aspect * $margin_y)}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_width [expr {ceil(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_height - 2 * $margin_y) / $row_height) * $row_height}]

# FIXED OUTLINE
# Once written, 3.0's pin table (PIN_TABLE) gives the die, the core and every pin.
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
  set core_width [expr {($table_x1 - $table_x0) / double($dbu)}]
  set core_height [expr {($table_y1 - $table_y0) / double($dbu)}]
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2, %.3f:1), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
  [expr {$die_width / $die_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$die_width * $die_height > $die_area_limit} {
  error "die of [format %.0f [expr {$die_width * $die_height}]] um2 exceeds $die_area_limit um2"
}

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks
set_wires

# MACRO ROWS
# Two rows of four. The north row holds the four segment macros that the detector fills from the
# north channel, mirrored so that port 0 faces it and port 1 faces the correlator. The south row
# holds the two tables either side of the south corridor, mirrored as in release 1.0, and the
# third segment pair at its ends, unmirrored so that its read port also faces the correlator.
# A top edge 0.8 um above a multiple of 6.9 um routed best on this kit.
set sram_master [[plan_macro u_segbuf.u_ref0] getMaster]
set macro_width [expr {double([$sram_master getWidth]) / $dbu}]
set macro_height [expr {double([$sram_master getHeight]) / $dbu}]
set north_channel 70.0
set south_channel 40.0
set macro_gap 60.0
set end_channel_least 60.0
set corridor [expr {$core_width - 4 * $macro_width - 2 * $macro_gap - 2 * $end_channel_least - 8 * $site_width}]
if {$corridor < 350.0} {
  error "corridor of [format %.1f $corridor] um is too narrow for the south pins"
}
set end_channel [expr {($core_width - 4 * $macro_width - 2 * $macro_gap - $corridor) / 2}]

proc snap_x {x} {
  return [expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
}

set north_top [expr {floor(($core_y1 - $north_channel - 0.8) / 6.9) * 6.9 + 0.8}]
set north_y [expr {$north_top - $macro_height}]
set south_top [expr {ceil(($core_y0 + $south_channel + $macro_height - 0.8) / 6.9) * 6.9 + 0.8}]
set south_y [expr {$south_top - $macro_height}]

proc place_row {names orients y} {
  set x [expr {$::core_x0 + $::end_channel}]
  set index 0
  foreach name $names orient $orients {
    if {$index == 2} {
      set x [expr {$x - $::macro_gap + $::corridor}]
    }
    set x [snap_x $x]
    place_macro -macro_name [[plan_macro $name] getName] -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + $::macro_width + $::macro_gap}]
    incr index
  }
}
place_row {u_segbuf.u_ref0 u_segbuf.u_ref1 u_segbuf.u_meas0 u_segbuf.u_meas1} {MX MX MX MX} $north_y
place_row {u_segbuf.u_ref2 u_peak.u_table0 u_peak.u_table1 u_segbuf.u_meas2} {R0 MX MX R0} $south_y
set band [expr {$north_y - $south_top}]
puts [format "macro rows at y %.1f and %.1f, band of %.1f um between them, corridors %.1f um, end channels %.1f um" \
  $north_y $south_y $band $corridor $end_channel]

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the north and south channels, the gaps and the end
# channels, where the macro pins need the routing, and still let the legalizer and the address
# drivers use them.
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

foreach row {{u_segbuf.u_ref0 u_segbuf.u_ref1 u_segbuf.u_meas0 u_segbuf.u_meas1}
             {u_segbuf.u_ref2 u_peak.u_table0 u_peak.u_table1 u_segbuf.u_meas2}} \
        outer {north south} {
  set boxes [lmap name $row {macro_box $name}]
  set y0 [lindex $boxes 0 1]
  set y1 [lindex $boxes 0 3]
  foreach pair {{0 1} {2 3}} {
    set left [lindex $boxes [lindex $pair 0]]
    set right [lindex $boxes [lindex $pair 1]]
    soft_blockage [lindex $left 2] $y0 [lindex $right 0] $y1
    if {$outer eq "north"} {
      soft_blockage [lindex $left 0] $y1 [lindex $right 2] $core_y1
    } else {
      soft_blockage [lindex $left 0] $core_y0 [lindex $right 2] $y0
    }
  }
  soft_blockage $core_x0 $y0 [lindex $boxes 0 0] $y1
  soft_blockage [lindex $boxes end 2] $y0 $core_x1 $y1
}

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 1.38 -halo_width_y 1.36

source [file join [file dirname [info script]] address_drivers.tcl]

set centre_x [expr {($core_x0 + $core_x1) / 2}]
source [file join [file dirname [info script]] crossing_fence.tcl]

# PINS
# The input port, CK_SMP and RST_SMP_N face the range-transform engine on the north edge, and the
# host side, the core clocks and the test ports the host subsystem on the south edge, as in
# release 1.0. The first floorplan takes 1.0's pins in their order along each edge: the pins within
# reference_span of 1.0's centre keep their spacing around the new centre, and those beyond move
# in proportion to the shorter edge. pin_table.py then writes 3.0's own table from it.
set reference_span {-130.0 170.0}
if {[llength $pin_table] == 0} {
  set reference [file join [file dirname [info script]] .. constraints pampanga_rsc.pins]
  set file [open $reference]
  foreach line [split [read $file] "\n"] {
    set fields [regexp -inline -all {\S+} $line]
    switch -- [lindex $fields 0] {
      die { set reference_die [lrange $fields 1 end] }
      core { set reference_core [lrange $fields 1 end] }
      pin { lappend reference_pins [lrange $fields 1 end] }
    }
  }
  close $file
  set old_x0 [expr {[lindex $reference_core 0] / double($dbu)}]
  set old_x1 [expr {[lindex $reference_core 2] / double($dbu)}]
  set old_top [lindex $reference_die 3]
  set old_centre [expr {($old_x0 + $old_x1) / 2}]
  lassign $reference_span inner_west inner_east
  set track [expr {round($site_width * $dbu)}]
  set die_top [expr {round($die_height * $dbu)}]
  foreach entry $reference_pins {
    lassign $entry name layer x0 y0 x1 y1 status
    set x [expr {($x0 + $x1) / 2.0 / $dbu - $old_centre}]
    if {$x < $inner_west} {
      set x [expr {$inner_west + ($x - $inner_west) * ($centre_x - $core_x0 + $inner_west) / ($old_centre - $old_x0 + $inner_west)}]
    } elseif {$x > $inner_east} {
      set x [expr {$inner_east + ($x - $inner_east) * ($core_x1 - $centre_x - $inner_east) / ($old_x1 - $old_centre - $inner_east)}]
    }
    set x [expr {round(($centre_x + $x) * $dbu)}]
    set x [expr {($x / $track) * $track + $track / 2}]
    set half [expr {($x1 - $x0) / 2}]
    if {$y0 > 0} {
      set y0 [expr {$die_top - ($old_top - $y0)}]
      set y1 $die_top
    }
    lappend pin_table [list $name $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 $status]
  }
}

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
    error "port [$bterm getName] has no pin"
  }
}

# SCAN FLOPS
swap_scan_flops

save_stage 2_1_floorplan
