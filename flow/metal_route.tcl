source [file join [file dirname [info script]] settings.tcl]

# SCRATCH SESSION
# The router moves the wires of neighbours and clock trunks that it should hold. In this session
# every net that the patch leaves alone becomes a special net with its wiring as fixed shapes, so
# that only the patch's nets are routed. Their wiring is then spliced into the patched design.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $out/5_1_patch.def
set block [ord::get_db_block]

set file [open $out/metal_nets.txt]
set changed [dict create]
foreach line [split [read $file] "\n"] {
  if {[regexp {^net (\S+)} $line -> name]} {
    dict set changed $name 1
  }
}
close $file
if {[dict size $changed] == 0} {
  error "metal_nets.txt names no net"
}

# HELD NETS
proc hold_wire {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set held_shapes 0
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    lappend routed $net
    continue
  }
  incr held_shapes [hold_wire $net]
  incr held
}
puts "held nets $held with $held_shapes shapes, nets to route [llength $routed] of [dict size $changed] listed"
if {[llength $routed] != [dict size $changed]} {
  error "metal_nets.txt names nets that the design lacks"
}

# ROUTE
# The patch's nets keep below met4, so that the masks from via3 up are those of release 2.0.
set_routing_layers -signal met1-met3
set_global_routing_layer_adjustment met1 $route_adjustment(met1)
set_global_routing_layer_adjustment met2 $route_adjustment(met2)
set_global_routing_layer_adjustment met3 $route_adjustment(met3)
global_route -congestion_report_file $out/5_2_route_congestion.rpt
detailed_route -output_drc $out/5_2_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met3 -verbose 1

# Only the routed nets' wiring is written. The held shapes include the router's patches, which DEF
# can't write as special wires, and the splice takes the held nets from the patched design anyway.
foreach net [$block getNets] {
  if {[$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
    $net clearSpecial
  }
}
write_def $out/5_2_route.def
