set kit $::env(PDK_ROOT)/sky130A/libs.ref
set out $::env(FLOW_OUT)

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $out/3_place.def

# Cells, macros and pins only: the grid's wires are dropped from this copy and taps hidden
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -resolution 2.5 -display_option {Instances/Physical/* false} $out/3_place.png
