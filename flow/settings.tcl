# RUN
set_thread_count 4
set design pampanga_rsc
set out $::env(FLOW_OUT)

# KIT VIEWS
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set sram_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The macro's own Liberty limits its address pins to 40 ps, which stops slew repair at
# the slow corner. We read a run-time copy without that limit, and the SDC holds the pins.
set sram_lib $out/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# ROUTING AND WIRES
# met5 belongs to the chip grid, so signals and clocks stop at met4.
set signal_layers met1-met4
set clock_layers met1-met4

proc set_wires {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}

# STAGE START
proc open_stage {database} {
  read_liberty $::slow_lib
  read_liberty $::sram_lib
  read_db $::out/$database
  read_sdc $::env(SDC)
  set_wires
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
  write_verilog $::out/$name.v
}

# PLAN NAMES
# The netlist joins hierarchy levels with a dot or a slash, so plan names match either.
proc plan_pattern {name} {
  return "^[string map {. {[./]}} $name]\[./\]"
}

proc plan_macro {name} {
  set pattern [plan_pattern $name]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $name"
}

source [file join [file dirname [info script]] scan.tcl]
