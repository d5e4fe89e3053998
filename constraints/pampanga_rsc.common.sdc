# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro has a typical view only, so its own delays carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# SRAM MACROS
# The eight SRAMs are the block's only memories.
set macros [get_cells -hierarchical -filter "is_memory == 1"]
set macro_clock_pins {}
set macro_address_pins {}
set macro_read_pins {}
foreach macro $macros {
  set name [get_full_name $macro]
  lappend macro_clock_pins {*}[get_pins [list $name/clk0 $name/clk1]]
  lappend macro_address_pins {*}[get_pins [list $name/addr0[*] $name/addr1[*]]]
  lappend macro_read_pins {*}[get_pins [list $name/dout0[*] $name/dout1[*]]]
}

# The read side of the macros: the clock pins of the registers that capture read data, through
# any logic, from either read port. Each mode gives them the same margins as the macros' own clock
# pins, since the macro's clock-to-output comes from the same typical view.
set read_capture_cells [get_cells -of_objects [get_fanout -from $macro_read_pins -endpoints_only -flat] \
  -filter "is_memory == 0"]
set read_capture_pins [get_pins -of_objects $read_capture_cells -filter "is_register_clock == 1"]

# The timer holds no transition limit on a single pin, so the block gets the cells' own default as
# its limit. The address pins' 40 ps, which no cell meets, is replaced by a load limit on the strong
# inverter that drives each of them: at most 6 fF of wire beside the pin's 6.9 fF keeps its edge
# near 70 ps at the slow corner.
set_max_transition 1.5 [current_design]
set address_nets [get_nets -of_objects $macro_address_pins]
set address_drivers [get_pins -of_objects $address_nets -filter "direction == output"]
set_max_capacitance 0.013 $address_drivers

# CK_SMP AND CK_CORE CROSSINGS
set smp_registers [all_registers -clock CK_SMP]
set core_registers [all_registers -clock CK_CORE]

# CK_SMP has no phase relation to CK_CORE. Every register path between the two ends in a two-flop
# synchronizer (FIFO Gray pointers, the freed-slot and error Gray counts, reset levels) or is a FIFO
# word that a synchronized pointer qualifies. Each is bounded to one CK_SMP period, without clock
# latency, and has no hold check. The bound names registers rather than clocks, so that scan_en,
# timed against CK_CORE in shift, keeps its ordinary check into CK_SMP registers.
set_max_delay 10.0 -ignore_clock_latency -from $smp_registers -to $core_registers
set_max_delay 10.0 -ignore_clock_latency -from $core_registers -to $smp_registers
set_false_path -hold -from $smp_registers -to $core_registers
set_false_path -hold -from $core_registers -to $smp_registers

# RESET INPUTS
set resets [get_ports {RST_CORE_N RST_HOST_N RST_SMP_N}]

# The reset pins are asynchronous. Each is bounded to one CK_SMP period into every register that it
# reaches, which is its own synchronizer, or every register of its domain while test_mode passes the
# pin straight through. Neither case needs a removal check: the synchronizer's two flops absorb a
# late release, and in shift the tester holds the pins still.
set_max_delay 10.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The input delays only name each pin's own domain, so that no input is left without a clock. The
# bound above replaces their setup check.
set_input_delay 0.0 -clock CK_CORE [get_ports RST_CORE_N]
set_input_delay 0.0 -clock CK_HOST [get_ports RST_HOST_N]
set_input_delay 0.0 -clock CK_SMP [get_ports RST_SMP_N]
