R09 CK_CORE trunk, second attempt
=================================

Runs on the placement of R08 with the flow of 2b7336d and ``flow/trunk.tcl``, each clock-tree
trial about 40 s, the chosen one taken through routing, both ECO rounds and the final stage, and
compared with the stock tree rerun from the same placement (which reproduced R08 exactly).

The stock tree pads every CK_CORE sink up to the farthest pin, the clock pin of ``u_ref0`` at
3.56 mm of wire from the south pin, so even the earliest register sat at 3.27 ns at ss. All 5,551
gated registers lie between x = 1,108 and 3,111 um, and only 248 sinks (the outer macros' clock pins
and the capture registers beside them) lie beyond that span. Three trials with a trunk over every
sink (t1 to t3) put the taps at 4.2 to 4.5 ns, since each gated branch under its own tap needs nine
or ten stages of 0.3 to 0.5 ns.

The adopted structure is a hybrid. The tree builder builds the middle of the strip from the port, and
the far sinks hang on six taps under the macro row, fed by a trunk of ``clkbuf_16`` on met3 and met4
with one cell every 650 um and a double width and spacing rule. The builder builds each tap's tree,
and a balance step then measures each tap at ss and puts whole ``clkbuf_16`` stages (about 0.21 ns
each) ahead of the early ones. It added 13 stages.

=====================================================  ==========================  ==========================
Figure                                                 Stock tree                  Trunk
=====================================================  ==========================  ==========================
CK_CORE registers ss / tt / ff, flow report            3.266-3.595 / 1.825-1.981   3.149-3.430 / 1.756-1.914
                                                       / 1.232-1.318               / 1.179-1.288
Own check insertion at ss (late, all sinks)            3.78 ns, fails              3.60 ns, fails
Own check skew ss / tt / ff                            0.41 / 0.20 / 0.12          0.40 / 0.23 / 0.16
CK_HOST insertion at ss, own check                     3.60 ns, fails              3.28 ns
CK_CORE against CK_HOST at the crossing, ss / tt / ff  0.009 / 0.008 / 0.011       0.140 / 0.066 / 0.032
Setup WNS func ss / tt / ff                            +0.114 / +3.715 / +4.402    +0.336 / +3.445 / +4.222
Hold WNS after the shift round ss / tt / ff            +0.395 / +0.154 / +0.074    +0.395 / +0.160 / +0.081
Hold cells (crossing, macro, scan, other)              769 (108, 20, 474, 167)     351 (70, 3, 127, 151)
Hold and delay cell area                               0.97%                       0.61%
Router and antenna violations                          0 / 0                       0 / 0
Sign-off: mean arrival, skew, setup, hold              3.467, 0.333, +0.464,       3.328, 0.316, +0.547,
                                                       +0.067                      +0.070
=====================================================  ==========================  ==========================

The first sign-off of the trunk layout failed hold by up to -0.41 ns with a CK_CORE port skew of
1.26 ns, while the flow and the own check saw nothing of it. Each trunk net had the name of the buffer
that drives it, and the sign-off timer reads a parasitics node ``NAME:N`` as pin N of instance NAME,
so it dropped those nets' wires. The trunk nets are now named ``NAME_net``, and the second sign-off
passed slack, electrical (with the listed address pins) and clocks.

The trunk is the flow's default from commit 8472073 on. It halves the hold cells and brings CK_HOST
under its limit. CK_CORE still misses 3.5 ns in the own check: the builder's middle tree sets the
latest sinks, and it moved between 3.07 and 3.41 ns as the window of sinks changed between trials.
Two far taps end 0.09 ns above the middle because the pad count rounds to the nearest stage; rounding
down was not tried.
