[tasks]
proof
bad

[options]
# The bad input's passes of 16 cycles bring the first lag 63 at cycle 116 from reset, and the
# next pair's first lag eleven cycles later.
mode prove
proof: depth 44
bad: depth 140
timeout 900

[engines]
smtbmc yices

[script]
# The lanes carry only lag_sum, which the spacing does not depend on. They are read as black boxes
# and taken out, and their outputs become free.
read_verilog -sv -lib rsc_mac_lane.sv
proof: read_slang rsc_pkg.sv rsc_lag_correlator.sv rsc_clock_gate.sv cells.sv --top rsc_lag_correlator
bad: read_slang rsc_pkg.sv rsc_lag_correlator_mutant.sv rsc_clock_gate.sv cells.sv --top rsc_lag_correlator_mutant
bad: rename rsc_lag_correlator_mutant rsc_lag_correlator
proc
flatten -nocleanup -noscopeinfo
chformal -remove
memory
delete rsc_lag_correlator/t:rsc_mac_lane

# One step is one CK_CORE cycle. Registers behind a clock gate take the gate's enable instead.
formalff -declockgate
opt_clean -purge

# SPACING MONITOR
read_verilog -sv -formal lag_quiet.sv
hierarchy -top lag_quiet
proc
flatten
setundef -undriven -anyseq

[files]
$MUTANT_SOURCE/rsc_pkg.sv
$MUTANT_SOURCE/rsc_mac_lane.sv
$MUTANT_SOURCE/rsc_clock_gate.sv
proof: $MUTANT_SOURCE/rsc_lag_correlator.sv
bad: $MUTANT_COPIES/rsc_lag_correlator_mutant.sv
tests/mutant98/cells.sv
tests/speed/lag_quiet.sv
