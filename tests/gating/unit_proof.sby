[options]
mode prove
depth {depth}
timeout 600

[engines]
smtbmc yices

[script]
{read_boxes}read_slang --no-implicit-memories {sources} --top {unit}_original --top {unit}_gated
proc
flatten -nocleanup -noscopeinfo

# The unit's own checks state rules of its neighbours, which the free inputs are allowed to break.
chformal -remove

# GATED REGISTERS
# One step is one cycle of {clock}. Registers behind a clock gate take the gate's enable instead.
# A latch that is left, or a register on a clock other than the unit's own, is a gate that the
# pass did not recognize, and such a register would load on every step. The reader leaves buffers
# between a gate and its registers, which hide the gate from the pass until they are removed.
select -assert-min 1 {unit}_gated/t:$dlatch
opt_clean

# A gate's latch has no defined input while its clock is high. The pass takes that input as the
# enable at the rising edge, where the clock is low, so the undefined branch is dropped; on a clock
# whose registers become free inputs it would otherwise shut the gate in any step.
opt_expr -mux_undef */t:$dlatch %ci2:+[D,Y] */t:$mux %i
select -assert-none */t:$dlatch %ci2:+[D,Y] */t:$mux %i
formalff -declockgate
opt_clean -purge
select -assert-none */t:$dlatch
select -assert-none */t:$*dff* {clock_ports} %co1:+[CLK] %d{black_boxes}{other_clocks}

# No enables are formed here, since their hold branches would turn undefined on named signals,
# which the proof compares.
opt -nosdff -nodffe

# PAIRED SIGNALS
# Every signal that both copies name alike is paired, and the gated copy's logic reads the
# original's value of it. Each pair is compared in every cycle, so a register of the gated copy
# that ever loads otherwise than the original's fails the proof. Every register must be paired.
{new_inputs}
equiv_make {unit}_original {unit}_gated unit_equiv
select -assert-none unit_equiv/t:$*dff* unit_equiv/t:$equiv %ci2 %d
equiv_miter -trigger -cmp unit_miter unit_equiv
equiv_remove -gold unit_miter
cd unit_miter
{port_names}
cd

# MITER
read_verilog -sv -formal unit_miter.sv
hierarchy -top unit_proof_miter
proc
flatten
setundef -undriven -anyseq

[files]
{files}
