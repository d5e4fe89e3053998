[options]
mode prove
depth {depth}
timeout 600

[engines]
smtbmc yices

[script]
{read_boxes}read_slang --no-implicit-memories {sources} --top {first} --top {second}
proc
flatten -nocleanup -noscopeinfo

# Inputs are free, so the unit's own checks on its neighbours are dropped.
chformal -remove

# GATED REGISTERS
# A step is one cycle of {clock}, and a register behind a clock gate loads on the gate's enable.
# Every latch must go and every register must sit on a clock of the proof; otherwise a gate was
# missed and its registers would load in every step. Buffers that the reader puts between a gate
# and its registers hide the gate, so they are cleaned out first.
{latch_count}opt_clean

# The latch input is undefined while the clock is high, which is never the case at a rising
# edge, so that branch is dropped before the gates are turned into enables.
opt_expr -mux_undef */t:$dlatch %ci2:+[D,Y] */t:$mux %i
select -assert-none */t:$dlatch %ci2:+[D,Y] */t:$mux %i
formalff -declockgate
opt_clean -purge
select -assert-none */t:$dlatch
select -assert-none */t:$*dff* {clock_ports} %co1:+[CLK] %d{black_boxes}{other_clocks}

# Enables are left unformed: their hold branches would leave compared signals undefined.
opt -nosdff -nodffe

# PAIRED SIGNALS
# Signals of the same name in both copies are paired, the outputs and macro pins with them. The
# second copy reads the first's value of each pair, and each pair is compared in every cycle.
# Every register is paired but those that the entry leaves unpaired.
{new_inputs}equiv_make{blacklist} {first} {second} unit_equiv
select -assert-none unit_equiv/t:$*dff* unit_equiv/t:$equiv %ci2 %d{unpaired_registers}
equiv_miter -trigger -cmp unit_miter unit_equiv
equiv_remove -gold unit_miter
cd unit_miter
{port_names}
cd

# MITER
read_verilog -sv -formal pair_miter.sv
hierarchy -top pair_proof_miter
proc
flatten
setundef -undriven -anyseq
{unpaired_file}
[files]
{files}
