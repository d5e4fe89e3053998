R26 Release 2.2: gated macro port clocks, layout and sign-off
=============================================================

We built release 2.2 from RTL: the function of release 2.1 with a clock gate on each of the
sixteen macro ports (``power/01_gated_macro_clocks.patch``) and REVISION at 0x0000_0202
(``power/02``, bench ``power/03``), laid out with the released stages in ``build/lp`` and the
setting ``MACRO_CLOCK_GATES=1``. The layout figures come from the working build at commit
d77e423, which R27 rebuilt byte for byte from a clean checkout; the sign-off figures come from
the ``--record`` run on it (rows in ``runs/signoff.csv``) and from R27.

Bench and function
------------------

The 2.2 bench (``tb/`` with ``eco/02``, ``eco/03``, ``eco/metal/02`` and ``power/03``) passed its
twelve runs in the simulator with 2.2's strict model (``make lp-bench``): segment 1,294 cycles
(14,378 ns), idle latency 1,367, same index 1,309, as in 2.1. The strict model's own bench
(``make lp-model-check``) passed its late read (word 301 read 100 cycles after its write, held
behind a stopped clock) and its run from reset (63 reads, every cycle, port 1 never idle), and
``make lp-model-check-bad`` failed, as it must, with "word 77 written on port 0 and read on port 1
at one edge". The model of 1.1 to 2.1 gave only the kit's warning on that case. Mutant 28 on the
gated RTL (``make lp-mutant-table-race``) failed table_race on four such errors while the bench's
own checks passed; the gate of port 1 held shut (``make lp-mutant-gate-shut``) failed all twelve
runs; both gates held open (``make lp-mutant-gate-open``) passed all twelve, an equivalent mutant
(specification, "Gated macro port clocks").

Clock tree
----------

The gates sit beside their pins: ``clk0`` at each macro's west edge, ``clk1`` at its south edge
(the macros are mirrored), the longest gated net 17.3 um. The middle without the macro gates
spans x 1,391 to 3,676 um, with 283 sinks beyond it, as in 2.0 (x 1,422 to 3,720, 278). Each
step below changed one thing, read from the clock tree stage's log and the own clock check at ss
on the tree stage (placement estimate). 2.0 gave 2.86 ns and 0.49 ns on the same measure.

.. list-table::
   :header-rows: 1
   :widths: 50 14 12 24

   * - Tree stage
     - Insertion
     - Skew
     - Latest and earliest sink
   * - gates as sinks of the builder's middle and of the taps
     - 3.06 ns
     - 0.64 ns
     - a spare flop behind a net of 1,369 um, which two drivers of far macro gates loaded;
       ``u_meas1`` ``clk1``
   * - taps of gates alone drive them with no tap tree (0.25 ns less at the far west); macro
       gates get an own driver beside their leaf's, not beside the gate
     - 3.17 ns
     - 0.58 ns
     - ``u_table1`` ``clk1``, one pad too many; ``u_meas2`` ``clk1``
   * - own driver fed from above the leaf where that lands nearer the middle's mean, by
       measurement
     - 3.04 ns
     - 0.45 ns
     - a register behind a gate of ``u_segbuf``; ``u_meas2`` ``clk1``
   * - middle gates kept off CK_CORE while the builder makes the middle's tree, then joined to
       the nearest leaf (the builder is back to its 2.0 mode, registers 2.79 to 3.21 ns by the
       stage's own measure)
     - 3.08 ns
     - 0.72 ns
     - ``u_ref2`` ``clk0`` at 3.43 ns by the stage's measure, one stage too deep
   * - the own driver climbs the tree, one buffer or two inverters at a time, in rounds of
       measurement, while that brings its pin nearer the mean
     - 2.93 ns
     - 0.52 ns
     - a lane register behind a net of 1,535 um that drivers of other clock gates loaded
   * - with the setting, every clock gate's own driver stands beside the shared driver
     - 2.89 ns
     - 0.49 ns
     - ``u_table0`` ``clk1``; ``u_meas1`` ``clk1``
   * - pads only for pins early by a whole pad
     - 2.85 ns
     - 0.44 ns
     - a lane register; ``u_meas1`` ``clk1``

In the last tree 21 stages were climbed and one pad was added over the twelve middle gates; the
four gates at the far ends hang on taps of their own. On the final database, with sign-off's
extraction rules (own clock check):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ss
     - tt
     - ff
   * - CK_CORE insertion, skew
     - 3.31, 0.41 ns
     - 1.86, 0.26 ns
     - 1.26, 0.19 ns
   * - CK_HOST insertion, skew
     - 3.22, 0.11 ns
     - 1.81, 0.07 ns
     - 1.23, 0.05 ns
   * - CK_SMP insertion, skew
     - 1.61, 0.17 ns
     - 0.91, 0.10 ns
     - 0.64, 0.07 ns
   * - CK_CORE against CK_HOST at the crossing registers
     - 0.01 ns
     - 0.02 ns
     - 0.01 ns

2.0 gave 3.46 ns and 0.56 ns for CK_CORE at ss (R21). Clock gate pins at tt: 0.129 ns worst of
38, with the limit at 0.150 ns.

Route and ECO rounds
--------------------

The first routed layout (commit 25471ff) failed two items of sign-off: shift hold at ff by
-0.0098 ns (20 endpoints, ``in_bin[25]`` into ``u_input.beat_bin[25]``), where the shift round had
read +0.004 ns and so repaired nothing, and the load of ``u_segbuf.u_meas0.u_macro/dout1[8]``,
27.58 fF against 27.56 fF, which the round's own extraction read under 80% of the limit. The
rules of 2.2 now have the rounds repair hold up to 0.05 ns (``ECO_HOLD_MARGIN``) and keep 30% of
each capacitance limit (``ECO_CAP_MARGIN``); no other release sets them. The shift round then
added 199 cells, and sign-off's slack and electrical checks passed on the new layout.

Power
-----

``make power-report`` on the record run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - 2.1 (R25)
     - 2.2
   * - Total
     - 134.902 mW
     - 98.293 mW
   * - Macros (Liberty and the limits' 40 mW)
     - 79.936 mW
     - 42.890 mW
   * - Clock trees and gates
     - 15.747 mW
     - 15.924 mW
   * - Sequential
     - 27.228 mW
     - 27.231 mW
   * - Combinational
     - 11.991 mW
     - 12.248 mW

The goal of at most 105 mW holds with 6.7 mW to spare, 27.1% below 2.1. The macros' Liberty part
fell from 39.936 to 2.890 mW: each port clock now toggles at its port's duty, and the sixteen
ports draw 2.7225 mW, the figure that R25 estimated from the duties. The gates and the macro gate
drivers added 0.18 mW to the clock trees, and combinational power rose by 0.26 mW. By unit, the
lanes draw 19.623 mW (19.435 in 2.1) and every other unit is within 0.1 mW of 2.1.

A trial of a further fix, one gated write clock for each of the eight input FIFO words
(estimated 2.5 to 3 mW, R25), synthesized and laid out, and its own clock check at ss failed
CK_CORE insertion at 3.77 ns and skew at 0.75 ns: the new netlist placed differently, the
middle's tree of the builder came out 0.17 ns later, and the climbing drivers left macro pins at
both ends of the skew. It did not land. That the macro gate drivers depend on the tree that the
builder makes is an open weakness of the method.

New path classes
----------------

Setup at ss, by path class, from a router session on the final database with sign-off's ss
parasitics (``scripts/path_classes.tcl`` and ``.py``). The macro gate enables are a class of
their own: the worst, ``u_correlator.meas_rd_en`` into the gate of ``u_meas2`` port 1, has
+5.758 ns against the gate's own clock pin. No class has an endpoint under +0.2 ns but the
detector's +0.299 ns, as in 2.1.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Class
     - Worst
     - Path
   * - macro clock gate enable
     - +5.758 ns
     - ``u_correlator.meas_rd_en`` to ``u_segbuf.u_meas2.u_clk1_gate.u_cell/GATE``
   * - sram read (falling edge)
     - +1.676 ns
     - ``u_peak.u_table0.u_macro/dout0[9]`` to ``u_peak.tbl_rdata[9]``
   * - sram address and write
     - +5.253 ns
     - ``u_segbuf.write_address[8]`` to ``u_segbuf.u_ref0.u_macro/addr0[8]``
   * - detector
     - +0.299 ns
     - ``u_detector.amp_first`` to ``u_segbuf.owed[3]``
   * - lane products, accumulators
     - +0.489, +0.513 ns
     - lane 8

Hold at the macro inputs, measured again at ff in the same way (424 pins, with the SDC's 0.2 ns
of hold uncertainty at the macro clock pins): +0.12 ns worst, ``u_peak.u_table0.u_macro/csb0``;
the gate enables +0.31 ns worst.

Sign-off
--------

The ``--record`` run gave SIGNOFF PASS, 30 passed, and wrote 2.2's rows of ``runs/signoff.csv``
(commit ba8523c). Excerpt::

  PASS  frozen       3 of 3 items passed
  PASS  slack        45 of 45 items passed
  PASS  electrical   19 of 19 items passed
  PASS  power        5 of 5 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS pampanga_rsc_90_lp: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2
     - Release 2.1 (R23)
   * - cells after synthesis (sign-off's count)
     - 35,896
     - 35,697 (2.0)
   * - standard cell area, final
     - 497,492 um2
     - 494,425 um2 (2.0)
   * - setup, ``func`` at ss, tt, ff
     - +0.300, +3.023, +3.627 ns
     - +0.383 ns at ss
   * - setup, ``shift`` at ss (recovery of RST_CORE_N), tt, ff
     - +0.242, +4.811, +6.642 ns
     -
   * - hold, ``func`` at ss, tt, ff
     - +0.524, +0.205, +0.106 ns
     -
   * - hold, ``shift`` at ss, tt, ff
     - +0.380, +0.151, +0.071 ns
     - +0.078 ns at ff
   * - power on the workload at tt
     - 98.293 mW
     - 134.902 mW
   * - static drop, VDD and VSS
     - 15.2 mV and 15.7 mV (0.87%)
     - 19.2 mV (1.07%)
   * - clock pin slew at tt (sign-off)
     - 121.2 ps, a spare flop
     - 132.8 ps
   * - hold cells (own check)
     - 0.73%: crossing 20, macro 0, scan 322, other 287 cells
     - 0.73%
   * - segment, idle and same-index cycles
     - 1,294, 1,367, 1,309
     - 1,294, 1,368, 1,308
   * - coverage, lines and branches
     - 99.4%, 98.5%
     - 99.4%, 98.5%
   * - mutants, all and control
     - 29 of 30 (30 with the extra bench), 17 of 20
     - 30 of 30, 18 of 20

In the control draw 95 and 102 survive as in 2.0 and 2.1, both equivalent, and 98
(``u_peak.quality_step`` without its reset), which sign-off proved equivalent itself on 2.0 and
2.1, now survives; it is equivalent by the design review's "Surviving mutants". In the full draw
mutant 5 survives the locked bench and the extra bench catches it, as in 2.0.
