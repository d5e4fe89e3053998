[tasks]
proof
bad

[options]
# With the miter's invariants the induction closes at depth 2. The bad input fails three cycles
# after reset, in the finish of the first pair.
mode prove
proof: depth 2
bad: depth 12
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

# The unit's own checks on its neighbours are dropped here, and the miter assumes their rules.
chformal -remove
memory

# One step is one CK_CORE cycle. Registers behind a clock gate take the gate's enable instead.
formalff -declockgate
opt_clean -purge
expose -evert -sep _ rsc_peak_unit_original/t:rsc_sram_512x32 rsc_peak_unit_mutant/t:rsc_sram_512x32

# PAIRED SIGNALS
# Every signal that both copies name alike is paired, and the mutant's logic reads the original's
# value of it. Each pair is compared in every cycle. The changed load and the forward centres are
# left unpaired, and the miter compares each slot's centre while the slot can give it.
equiv_make -blacklist unpaired.txt rsc_peak_unit_original rsc_peak_unit_mutant unit_equiv
select -assert-none unit_equiv/t:$*dff* unit_equiv/t:$equiv %ci2 %d unit_equiv/w:slot_forward_gold unit_equiv/w:slot_forward_gate %u %ci1 %d
equiv_miter -trigger -cmp unit_miter unit_equiv
equiv_remove -gold unit_miter

# The miter's invariants read the slot and finish state and both copies' forward centres.
expose unit_miter/w:finish_busy unit_miter/w:finish_step unit_miter/w:finish_slot unit_miter/w:collect_slot unit_miter/w:start_slot unit_miter/w:slot_used unit_miter/w:slot_collected unit_miter/w:slot_written unit_miter/w:output_slot unit_miter/w:result_valid unit_miter/w:forward_lag unit_miter/w:slot_forward_gold unit_miter/w:slot_forward_gate

# MITER
read_verilog -sv -formal mutant20_miter.sv
hierarchy -top mutant20_miter
proc
flatten
setundef -undriven -anyseq

[file unpaired.txt]
slot_forward
gen_forward[0].forward_load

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
tests/speed/mutant20_miter.sv
