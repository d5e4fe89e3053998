[options]
# Induction closes at depth 2. The base case runs eight cycles from reset.
mode prove
depth 8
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
# value of it. Each pair is compared in every cycle, so a register of the mutant that ever differs
# from the original's fails the proof. The mutated register is left unpaired, and the mutant reads
# its own.
equiv_make -blacklist unpaired.txt rsc_peak_unit_original rsc_peak_unit_mutant peak_unit_equiv
select -assert-none peak_unit_equiv/w:quality_step_gate %co1 peak_unit_equiv/t:$equiv %i
equiv_miter -trigger -cmp peak_unit_miter peak_unit_equiv
equiv_remove -gold peak_unit_miter

# MITER
read_verilog -sv -formal mutant98_miter.sv
hierarchy -top mutant98_miter
proc
flatten
setundef -undriven -anyseq

[file unpaired.txt]
quality_step

[files]
$PEAK_SOURCE/rsc_sram_512x32.sv
$PEAK_SOURCE/rsc_pkg.sv
$PEAK_SOURCE/rsc_pair_context.sv
$PEAK_SOURCE/rsc_peak_tracker.sv
$PEAK_SOURCE/rsc_normalizer.sv
$PEAK_SOURCE/rsc_pipelined_multiplier.sv
$PEAK_SOURCE/rsc_serial_divider.sv
$PEAK_SOURCE/rsc_clock_gate.sv
$PEAK_COPIES/rsc_peak_unit_original.sv
$PEAK_COPIES/rsc_peak_unit_mutant.sv
tests/mutant98/cells.sv
tests/mutant98/mutant98_miter.sv
