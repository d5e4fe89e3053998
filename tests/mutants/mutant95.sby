[options]
# Induction closes at depth 8. The base case runs 30 cycles from reset, past cycle 25, where the
# first pair's run reaches the operand stage.
mode prove
depth 30
timeout 900

[engines]
smtbmc yices

[script]
read_slang rsc_pkg.sv rsc_lag_correlator_original.sv rsc_lag_correlator_mutant.sv rsc_mac_lane.sv rsc_clock_gate.sv cells.sv --top rsc_lag_correlator_original --top rsc_lag_correlator_mutant
proc
flatten -nocleanup -noscopeinfo
chformal -remove
memory

# One step is one CK_CORE cycle. Registers behind a clock gate take the gate's enable instead.
formalff -declockgate
opt_clean -purge

# PAIRED SIGNALS
# Every signal that both copies name alike is paired, and the mutant's logic reads the original's
# value of it. Each pair is compared in every cycle, the enable of each lane group among them, so
# an enable that differs in any reachable state fails even where no lane register would change.
equiv_make rsc_lag_correlator_original rsc_lag_correlator_mutant unit_equiv
equiv_miter -trigger -cmp unit_miter unit_equiv
equiv_remove -gold unit_miter

# MERGED TWINS
# A register of the mutant whose next value is the same function of the original's signals as its
# twin's is merged with the twin. Both start equal and stay so, and the solver no longer carries
# that through every cycle. The pass also merges registers that one copy holds twice, such as the
# first_upper flags of the lanes of one group, which then start equal. The group enables read none
# of them.
opt_merge unit_miter
opt_clean unit_miter

# MITER
read_verilog -sv -formal miter.sv
hierarchy -top mutant_miter
proc
flatten
setundef -undriven -anyseq

[files]
$MUTANT_SOURCE/rsc_pkg.sv
$MUTANT_SOURCE/rsc_mac_lane.sv
$MUTANT_SOURCE/rsc_clock_gate.sv
$MUTANT_COPIES/rsc_lag_correlator_original.sv
$MUTANT_COPIES/rsc_lag_correlator_mutant.sv
tests/mutant98/cells.sv
tests/mutants/miter.sv
