source [file join [file dirname [info script]] settings.tcl]

open_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# met5 straps stand for the chip grid and run across the whole die, so that it can
# feed them at the west and east edges.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The macros' met4 supply rings meet the met5 straps that cross them.
define_pdn_grid -macro -name sram -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {1.38 1.36}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SUPPLY PINS
# Pins sit only at both ends of each met5 strap, where the chip grid joins the block.
set die [$block getDieArea]
set pin_length [expr {round(4 * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$wire xMin] == [$die xMin]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] \
          [expr {[$wire xMin] + $pin_length}] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
      if {[$wire xMax] == [$die xMax]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] [expr {[$wire xMax] - $pin_length}] [$wire yMin] \
          [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no met5 strap of $name reaches the die edge"
  }
  puts "$name: $count pins at the die edges"
}

save_stage 2_2_pdn
