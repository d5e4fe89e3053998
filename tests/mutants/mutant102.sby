[options]
# Induction closes at depth 32. Below it, a finish count of 25 to 31, which only a free start
# state holds, wraps to step 0 without a last lag, and the lags of the finish are then free.
mode prove
depth 34
timeout 900

[engines]
smtbmc yices

[script]
# TABLE MACROS AS BLACK BOXES
# Their pins become outputs of each copy and are compared, and their read data becomes one free
# input that both copies read.
read_verilog -sv -lib rsc_sram_512x32.sv
read_slang rsc_pkg.sv rsc_peak_unit_original.sv rsc_peak_unit_mutant.sv rsc_pair_context.sv rsc_peak_tracker.sv rsc_normalizer.sv rsc_pipelined_multiplier.sv rsc_serial_divider.sv rsc_clock_gate.sv cells.sv --top rsc_peak_unit_original --top rsc_peak_unit_mutant
proc
flatten -nocleanup -noscopeinfo

# The unit's own checks state rules of its neighbours, which the free inputs are allowed to break.
chformal -remove
memory

# One step is one CK_CORE cycle. Registers behind a clock gate take the gate's enable instead.
formalff -declockgate
opt_clean -purge
expose -evert -sep _ rsc_peak_unit_original/t:rsc_sram_512x32 rsc_peak_unit_mutant/t:rsc_sram_512x32

# PAIRED SIGNALS
# Every signal that both copies name alike is paired, and the mutant's logic reads the original's
# value of it. Each pair is compared in every cycle. The mutated register is left unpaired, and
# the mutant reads its own. The signed fraction that it forms is among the pairs, so the two signs
# are compared in every cycle in which the fraction is not zero.
equiv_make -blacklist unpaired.txt rsc_peak_unit_original rsc_peak_unit_mutant unit_equiv
select -assert-none unit_equiv/w:fraction_negative_gate %co1 unit_equiv/t:$equiv %i
equiv_miter -trigger -cmp unit_miter unit_equiv
equiv_remove -gold unit_miter

# MERGED TWINS
# A register of the mutant whose next value is the same function of the original's signals as its
# twin's is merged with the twin. Both start equal and stay so, and the solver no longer carries
# that through every cycle. The mutated register starts free, so it is kept out.
opt_merge unit_miter/w:fraction_negative_gold unit_miter/w:fraction_negative_gate %ci1 %n
opt_clean unit_miter
select -assert-count 2 unit_miter/w:fraction_negative_gold unit_miter/w:fraction_negative_gate %ci1 unit_miter/t:$*dff* %i

# MITER
read_verilog -sv -formal mutant102_miter.sv
hierarchy -top mutant102_miter
proc
flatten
setundef -undriven -anyseq

[file unpaired.txt]
fraction_negative

[files]
$MUTANT_SOURCE/rsc_sram_512x32.sv
$MUTANT_SOURCE/rsc_pkg.sv
$MUTANT_SOURCE/rsc_pair_context.sv
$MUTANT_SOURCE/rsc_peak_tracker.sv
$MUTANT_SOURCE/rsc_normalizer.sv
$MUTANT_SOURCE/rsc_pipelined_multiplier.sv
$MUTANT_SOURCE/rsc_serial_divider.sv
$MUTANT_SOURCE/rsc_clock_gate.sv
$MUTANT_COPIES/rsc_peak_unit_original.sv
$MUTANT_COPIES/rsc_peak_unit_mutant.sv
tests/mutant98/cells.sv
tests/mutants/mutant102_miter.sv
