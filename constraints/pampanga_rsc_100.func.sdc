# Functional mode of the 100 MHz speed grade (release 4.0): the constraints of the 75 MHz block with
# CK_CORE at 10.000 ns, CK_HOST at twice that, setup uncertainty at 3% of each period, and the scan
# ports' quarter of each chain's period. Port budgets in ns are those of the 75 MHz block.

# CLOCKS
create_clock -name CK_CORE -period 10.0 [get_ports CK_CORE]

# CK_HOST is CK_CORE divided by two outside the block, with rising edges aligned at the ports, so
# paths between the two are timed as synchronous. Its period is exactly twice CK_CORE's, so the
# timer keeps the two edge trains aligned over their common period.
create_clock -name CK_HOST -period 20.0 -waveform {0.0 10.0} [get_ports CK_HOST]

create_clock -name CK_SMP -period 10.0 [get_ports CK_SMP]

source [file join [file dirname [info script]] pampanga_rsc.common.sdc]

# SRAM MARGINS
# The macros are timed on their typical view, so the clock pins at both ends of their paths carry at
# least 0.3 ns of setup and 0.15 ns of hold beyond CK_CORE's own uncertainty: the macros' own pins,
# where their inputs are captured, and the pins of the registers that capture their read data. The
# setup figure is CK_HOST's 0.6 ns, because a pin's uncertainty is held to the limit of every
# clock. Synthesis reads a pin's figure as a floor for every clock, so these lines stand ahead of
# the clocks' own figures, which then replace it.
set_clock_uncertainty -setup 0.6 [concat $macro_clock_pins $read_capture_pins]
set_clock_uncertainty -hold 0.2 [concat $macro_clock_pins $read_capture_pins]

# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 0.3 [get_clocks CK_CORE]
set_clock_uncertainty -setup 0.6 [get_clocks CK_HOST]
set_clock_uncertainty -setup 0.3 [get_clocks CK_SMP]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: scan enable and test mode are held low, so the clock gates and the reset
# synchronizers work as in the application.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# INPUT PORT
set outside [at_mean_arrival CK_SMP]
set inputs [get_ports {in_bin[*] in_valid in_last in_type in_index[*]}]
set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min 0.3 $inputs
set_output_delay {*}$outside -max 4.0 [get_ports in_credit]
set_output_delay {*}$outside -min -0.5 [get_ports in_credit]

# RESULT AND REGISTER PORTS
set outside [at_mean_arrival CK_HOST]
set inputs [get_ports {res_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {res_shift[*] res_quality[*] res_index[*] res_valid reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 10.7 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 12.0 $outputs
set_output_delay {*}$outside -min -0.5 $outputs

# SCAN PORTS
# The scan ports hold still while the block runs. Each keeps a quarter of its chain's period each
# way, the share that shift gives it, so that repair from these constraints covers the chain ends.
set outside [at_mean_arrival CK_SMP]
set_input_delay {*}$outside -max 2.5 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 2.5 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0]}]

set outside [at_mean_arrival CK_HOST]
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[1]}]

set outside [at_mean_arrival CK_CORE]
set inputs [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 2.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 2.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
