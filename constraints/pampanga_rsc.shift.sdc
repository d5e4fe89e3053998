# CLOCKS
# The tester drives all three clock ports at 25 MHz from one source, in phase.
create_clock -name CK_CORE -period 40.0 [get_ports CK_CORE]
create_clock -name CK_HOST -period 40.0 [get_ports CK_HOST]
create_clock -name CK_SMP -period 40.0 [get_ports CK_SMP]

source [file join [file dirname [info script]] pampanga_rsc.common.sdc]

# SRAM MARGINS
# The macros are timed on their typical view, so the clock pins at both ends of their paths, the
# macros' own and those of the registers that capture their read data, carry 0.3 ns of setup and
# 0.15 ns of hold beyond the shift clocks' own uncertainty. Synthesis reads a pin's figure as a
# floor for every clock, so these lines stand ahead of the clocks' own figures, which then replace
# it.
set_clock_uncertainty -setup 1.5 [concat $macro_clock_pins $read_capture_pins]
set_clock_uncertainty -hold 0.2 [concat $macro_clock_pins $read_capture_pins]

# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode: test_mode is held high, which passes the reset pins straight to the registers. scan_en
# stays free and is timed as a 25 MHz input, so that its buffer tree is checked.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# The tester gives every data port 10 ns each way, on the clock of the domain behind it.
source /opt/signoff/sdc.tcl

# CK_SMP PORTS
set outside [at_mean_arrival CK_SMP]
set inputs [get_ports {in_bin[*] in_valid in_last in_type in_index[*] scan_in[0]}]
set outputs [get_ports {in_credit scan_out[0]}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# CK_HOST PORTS
set outside [at_mean_arrival CK_HOST]
set inputs [get_ports {res_ready reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[1]}]
set outputs [get_ports {res_shift[*] res_quality[*] res_index[*] res_valid reg_ack reg_rdata[*]
  scan_out[1]}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# CK_CORE PORTS
# scan_en also reaches the CK_HOST and CK_SMP registers, which the tester clocks in phase with
# CK_CORE.
set outside [at_mean_arrival CK_CORE]
set inputs [get_ports {scan_en scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
