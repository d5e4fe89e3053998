R13 Clock trees read level by level, rebuilt with inverter stages and sized leaves
===================================================================================

R12 failed only the clock pin slew at tt (241 ps against 150 ps), and the run before it, with
smaller leaf clusters, failed CK_CORE insertion (4.13 ns). Before changing the tree we rebuilt the
R12 flow unchanged, which gave the same worst pin and slew as R12 (``u_peak.clear_address[1]``,
244 ps by our report against sign-off's 241), and read it with ``make clock-levels``
(``scripts/clock_levels.tcl``) at ss and tt on its extracted parasitics.

Where the insertion goes
------------------------

Every stage of the R12 tree was a clkbuf_16. The path to the latest CK_CORE sink at ss, in the
middle of the strip and behind a clock gate::

  stage                            cell         loads load_pF wire_um cell_ns  arrive slew_out
  clkbuf_0_CK_CORE                 clkbuf_16        2   0.100     616   0.397   0.577   0.176
  clkbuf_1_1_0_CK_CORE             clkbuf_16        2   0.122     656   0.400   0.995   0.209
  clkbuf_2_0__f_CK_CORE            clkbuf_16        2   0.132     666   0.429   1.439   0.223
  clkbuf_leaf_3_CK_CORE            clkbuf_16        2   0.064     310   0.364   1.806   0.127
  clkbuf_leaf_6_CK_CORE            clkbuf_16        5   0.096     373   0.352   2.161   0.171
  u_segbuf...u_energy gate         sdlclkp_1        1   0.013      20   0.398   2.560   0.210
  clkbuf_0_u_segbuf__0193_         clkbuf_16        3   0.072     268   0.367   2.928   0.138
  clkbuf_leaf_1_u_segbuf__0193_    clkbuf_16       27   0.131     417   0.395   3.335   0.222

The port and its driving cell account for 0.18 ns, and each of the eight stages for 0.35 to
0.43 ns. Wire delay is 0.01 ns or less a stage. The far taps show the same: root, climb and three
trunk cells reach tap 8 at 2.89 ns, and its one-sink tree adds 0.21 ns. The insertion is the
number of stages times the clkbuf_16's delay, not the leaf wires.

The worst slew came from the leaves. ``clkbuf_leaf_40_CK_CORE`` drove 54 clock pins over 519 um
of wire, 0.234 pF, with 0.244 ns at tt (0.372 ns at ss). Across the tree, the leaf driver's tt
output slew followed its load as about 0.017 ns + 0.97 ns/pF (0.044 pF gave 0.064 ns, 0.136 pF
0.150 ns), so the 150 ps limit allows about 0.137 pF a leaf. R12 had 206 CK_CORE leaves of 1 to
64 sinks and up to 0.239 pF; 100 had a sink over 150 ps at tt. CK_HOST's leaves sat at
0.141 to 0.150 ns and 16 of CK_SMP's 18 leaves were over.

Trials at the clock tree stage
------------------------------

Each trial rebuilt the trees on the same placed database and was read with the own clock check
and the level report on the flow's wire estimate. Insertion is the latest sink at ss, slew the
worst clock pin at tt. For the clkbuf_16-only trial the insertion is the middle's mean at the
stage's tap balance, which is all that was read.

=================================================================  =========  ========  ========
Tree                                                               Insertion  Skew      Slew
=================================================================  =========  ========  ========
R12 settings (clkbuf_16, 64 sinks over 300 um)                     3.70 ns    0.35 ns   0.222 ns
R12 settings and leaves over 0.10 pF split (final database)        3.58 ns    0.33 ns   0.125 ns
builder's own slew aim, no cluster settings                        3.89 ns    0.59 ns   0.112 ns
R12 settings with the builder's copies of the clock gates          3.53 ns    0.25 ns   0.221 ns
clkinv_16 and clkbuf_16, 30 sinks over 150 um, split               3.32 ns    0.51 ns   0.113 ns
clkbuf_16 only, 30 sinks over 150 um, split                        3.42 ns    not read  not read
=================================================================  =========  ========  ========

The builder's slew aim made small leaves and five or six binary levels under each tap. Gate
copies cut skew but drove registers from small gates with up to 0.22 ns of slew. With clkinv_16
the builder reaches the same fan-out with stages of 0.1 to 0.3 ns, against 0.35 to 0.45 ns for
a clkbuf_16; the same clusters with clkbuf_16 alone left the middle 0.41 ns later. We kept the
inverter tree with clusters of 30 sinks over 150 um, which the leaf load limit gives (30 pins at
about 2.2 fF and up to 180 um of wire stay under 0.10 pF), and kept the split as a guard.

The first full run and a review
-------------------------------

``make THREADS=12 signoff`` with ``--record`` on commit 4eb5ba1, from an empty build folder, gave
``SIGNOFF PASS pampanga_rsc: 29 passed``, with setup +0.349 ns and hold +0.066 ns (shift, ff),
clock slew 114 ps and skew 0.40 ns by sign-off, and every own check passed (CK_CORE insertion
3.25 ns at ss).

A separate review of the new tree, worked from the requirements and the specification alone,
then found that the leaf split
walked every net driven by a clkbuf or clkinv cell, and synthesis and repair use those cells on
data paths too: of the 96 copies that remained, 94 sat on data nets, and only 2 on clock leaves.
The copies are the same function on the same input, so the run passed every check, but they are
not what the flow meant to build. The split now takes only nets reached from the clock ports
through tree cells and gates, and counts gate clock pins as sinks; it adds 6 drivers, all on
clock leaves. The review's other findings are in *Pampanga-RSC design review*, rows DR-20 to
DR-25. The run was not kept as the closing run, and its ``runs/signoff.csv`` was not committed.
R14 is the closing run on the corrected flow.
