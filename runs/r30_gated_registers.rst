R30 Release 3.1: gated register clocks, layout and sign-off
===========================================================

We built release 3.1 from RTL: the function of release 3.0 with REVISION at 0x0000_0301
(``gating/01``, bench ``gating/02``) and a clock gate on 41 register groups (``gating/03`` to
``gating/11``), laid out in ``build/gating`` with 3.0's floorplan, pins and stages and 3.1's clock
settings. Synthesis gave 36,043 cells (35,948 by sign-off's count), 8,855 of them registers. The
figures come from the working build at commit 9152a85 and the ``--record`` run on it (rows
committed alone in 3ba4c8b); R31 rebuilds it from a clean checkout.

CK_HOST root chain first
------------------------

The chain was sized on the flow's own estimate of CK_CORE at the crossing registers (every
register of the result and register ports, mean of early and late arrival, the flow's wire
figures), which read 3.0's second placement 0.06 ns early where the own clock check read it 0.34
ns late. With ``HOST_CHAIN_REFERENCE=check`` it is sized on the check's figure (the registers of the
CK_CORE to CK_HOST paths, late arrival, the check's wire estimate). On 3.0's second placement, before
any gate was added:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chain sized on
     - Buffers
     - CK_HOST, tree stage
     - Gap at the crossing
   * - the flow's figure (3.0, R28)
     - 8
     - 3.02 ns (FAIL, 2.9)
     - 0.34 ns
   * - the check's figure
     - 6
     - 2.58 ns
     - 0.10 ns

3.0's final DEF rebuilt byte for byte with the new scripts, since the setting is 3.1's alone.

Groups
------

``make gating-table`` on 3.0's run found 47 ungated load enable groups (1,267 flops, 6.14 mW of
flop power and 1.92 mW of leaf share), all paying for a gate, 7.13 mW in all, 6.08 mW of it inside
the builder's span. The top rows were the correlator's start registers (0.663 mW), the eight FIFO
words (0.474 mW each) and the result port's hold registers (0.257 mW). The six capture register
groups beside the outer macros (1.05 mW) lie beyond or across the span and were left out. The other
41 got gates: 28 in the first layout below, and the even bin and the twelve queue slots in the
second, once the first had kept the budget.

Tree stage, step by step
------------------------

Each step was judged on both placements at the tree stage (``make gating-clock-budget``), at ss
with the own clock check's estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Release placement
     - Second placement (density 0.55)
   * - 28 gates, the builder alone
     - CK_CORE 2.86, 0.34 ns
     - 2.67 ns, skew 0.59 ns (FAIL): the result port's hold registers beside the CK_CORE pin at
       2.08 ns, 0.34 ns ahead of the mean
   * - pad in front of an early gate (``GATE_BALANCE_PATTERN``), new gates without drivers of
       their own
     - 2.86, 0.34 ns; gate pins 131 ps at tt
     - 2.67, 0.49 ns; gate pins 136 ps at tt: gates that the builder hung above the leaves, on a
       0.11 pF net
   * - own driver for a new gate above the leaves
     - 2.86, 0.34 ns; gate pins 69 ps
     - 2.67, 0.49 ns; gate pins 87 ps
   * - 41 gates, packed arrays
     - 2.64, 0.38 ns; CK_SMP 2.38 ns
     - CK_CORE 2.92 ns (FAIL): a 0.41 pF net of ten clkinv_16 inputs below the peak unit's finish
       gate
   * - nets above the leaves cut over 0.20 pF (``INNER_LOAD``)
     - CK_SMP 2.43 ns (FAIL): cuts of three FIFO word nets loaded their root buffers
     - 2.86, 0.43 ns
   * - cut over 0.25 pF
     - 2.64, 0.38 ns; CK_HOST 2.45 ns; CK_SMP 2.38, 0.22 ns
     - 2.85, 0.43 ns; CK_HOST 2.70 ns; CK_SMP 2.16, 0.21 ns

The last line is the release. The tap balance needed 26 clkbuf_4 pads on the release placement
and 48 on the second; 3.0's 38 clkbuf_16 pads drew 0.679 mW, 3.1's 26 draw 0.145 mW.

First sign-off and the routed classes
-------------------------------------

The first full sign-off, on the 28-gate layout, failed two items: ``record`` (no rows yet) and
``rtl``: sign-off's RTL reader made each array whose words load on clocks of their own a memory
with a write clock per word, which it cannot map (``$mem_v2``). The arrays are packed vectors in
``gating/11``, and the unit proofs declare the 3.0 copies alike. Its power was 92.11 mW.

On the release layout the path classes at ss left the detector's class at +0.144 ns with the
grade's ECO setup margin of 0.15 ns, under the +0.2 ns that every class keeps. 3.1's rounds repair to
+0.25 ns, and the class ends at +0.272 ns:

.. list-table:: Path classes at ss on the final database (``make gating-path-classes``)
   :header-rows: 1
   :widths: 30 12 58

   * - Class
     - Worst
     - Path
   * - register clock gate enable
     - +2.762 ns
     - ``u_segbuf.slot_state[9][0]`` to ``u_segbuf.gen_index[9].u_index_load_gate.u_cell/GATE``
   * - macro clock gate enable
     - +6.453 ns
     - ``u_segbuf.write_ref[2]`` to the ``u_ref2`` port 0 gate
   * - sram read (falling edge)
     - +1.601 ns
     - ``u_peak.u_table1.u_macro/dout0[27]`` to ``u_peak.tbl_rdata[27]``
   * - lane products, accumulators
     - +0.480, +0.752 ns
     - lanes 9 and 10
   * - detector, peak unit, segment buffer
     - +0.272, +0.319, +0.839 ns
     - a divider digit; ``finish_step`` to ``lookup_macro``; ``slot_state`` to ``owed``
   * - ports, CK_SMP, core/host crossing
     - +1.643, +2.236, +6.923 ns
     -

Every gate enable meets +0.2 ns with a required time of at least 90% of the period
(``make gating-enable-check``, 41 gates on the final database, worst +2.762 ns with a required time
of 12.86 ns against the period of 11.111 ns).

Clock trees on the routed databases
-----------------------------------

Own clock check on the release layout's final database and on the routed second placement, with
sign-off's extraction rules:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ss
     - tt
     - ff
   * - CK_CORE insertion, skew (release)
     - 3.14, 0.49 ns
     - 1.76, 0.30 ns
     - 1.19, 0.20 ns
   * - CK_CORE insertion, skew (second)
     - 3.15, 0.43 ns
     - 1.75, 0.24 ns
     - 1.18, 0.16 ns
   * - CK_HOST, CK_SMP insertion (release)
     - 2.70, 2.55 ns
     - 1.51, 1.42 ns
     - 1.02, 0.96 ns
   * - CK_HOST, CK_SMP insertion (second)
     - 2.88, 2.38 ns
     - 1.62, 1.31 ns
     - 1.10, 0.89 ns
   * - crossing gap, release and second
     - 0.20, 0.14 ns
     - 0.10, 0.08 ns
     - 0.07, 0.05 ns

Insertion margin at ss: 0.36 ns on the release layout and 0.35 ns on the second placement (3.0:
0.33 and 0.10 ns). Clock gate pins at tt: 127 ps worst of 79 (release), 128 ps (second); every gate
at true polarity. Macro input hold at ff: +0.198 ns worst, ``u_table0`` ``csb0``
(``make gating-macro-hold``; 3.0 +0.190 ns).

Power
-----

``make power-report`` on the record run against 3.0's (R28):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - 3.0
     - 3.1
   * - Total
     - 97.750 mW
     - 92.093 mW
   * - Macros (Liberty and the limits' 40 mW)
     - 42.903 mW
     - 42.897 mW
   * - Sequential
     - 26.903 mW
     - 22.132 mW
   * - Clock trees and gates
     - 16.420 mW
     - 14.852 mW
   * - Combinational
     - 11.525 mW
     - 12.212 mW

By unit the FIFO fell from 3.393 to 0.382 mW, the correlator's control from 3.836 to 3.331 mW, the
segment buffer from 2.909 to 2.209 mW, the result and register ports from 1.337 to 0.914 mW; the
lanes rose from 19.104 to 19.636 mW. Per group (``scripts/gating_savings.py``, flop power and the
gates' own power, the leaf share left in the clock trees):

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 14 12 12 12

   * - Group
     - Flops
     - 3.0
     - 3.1
     - Gates
     - Saved
     - Estimate
   * - FIFO words
     - 624
     - 3.212 mW
     - 0.201 mW
     - 0.024 mW
     - 2.988 mW
     - 3.792 mW
   * - segment start
     - 98
     - 0.435
     - 0.001
     - 0.002
     - 0.432
     - 0.663
   * - slot indexes
     - 120
     - 0.532
     - 0.000
     - 0.030
     - 0.502
     - 0.585
   * - result hold, table read data
     - 74
     - 0.328
     - 0.000
     - 0.004
     - 0.323
     - 0.447
   * - queue slots
     - 48
     - 0.213
     - 0.000
     - 0.030
     - 0.183
     - 0.156
   * - even bin
     - 32
     - 0.204
     - 0.104
     - 0.006
     - 0.093
     - 0.153
   * - table operands, forward centres, preload, centre index
     - 84
     - 0.272
     - 0.011
     - 0.015
     - 0.248
     - 0.282
   * - all 41 gates
     - 1,080
     - 5.197
     - 0.317
     - 0.111
     - 4.769
     - 6.078

The estimates count each group's share of its leaf drivers, which stays in the clock trees. Those
fell by 1.57 mW in all: the leaves behind the gates toggle rarely and the tap pads are smaller,
against 14 new gate drivers (0.316 mW) and the gates themselves. Combinational power rose by
0.69 mW, of it 0.53 mW in the lanes on their new placement. The 41 gates take 923 um2 (0.18% of the
cell area) and draw 0.111 mW. Total saving 5.66 mW (5.8%), against the limit of 93 mW and the aim of
92 mW, which 3.1 misses by 0.09 mW.

Sign-off
--------

The ``--record`` run gave SIGNOFF PASS, 30 passed. Excerpt::

  PASS  frozen       3 of 3 items passed
  PASS  power        5 of 5 items passed
  PASS  slack        45 of 45 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 20 (all): ... 'finish_busy && finish_step == 5'd0' stuck at 1, in the logic of u_peak.gen_forward[0].forward_load
  SIGNOFF PASS pampanga_rsc_gated: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.462 ns (shift at ss; func +0.527 ns), hold +0.097 ns (ff), power 92.093 mW, static drop
8.9 mV (0.49%), clock pin slew 115.5 ps at tt, wire 2.061 m, cell area 503,781 um2 (61.2% of the
core), segment 14,378 ns. Mutants: 29 of 30 (survivor 20, an opened gate, equivalent) and 18 of 20
in control logic (survivors 95 and 103, the equivalent mutants 95 and 102 of 3.0; 98 was set aside
by the draw's own rule). Every own check passed on the final database (335 items), with the spare
check, the floorplan check against 3.0's table, the equivalence of the final netlist, the eight
unit proofs and their eight bad copies; hold cells 0.83% (711 cells). ``make gating-handoff`` built
every view.

Hold cells by cause, added from the own hold check on the clean rebuild (R31) and read again on the
working build in R32: crossing 12, macro 5, scan 429 and other 265 cells, against 3.0's 4, 7, 248
and 265 on the same check. ``scripts/hold_hops.py`` puts 134 of the 181 added scan cells on chain
hops from a CK_CORE register behind a gate of 2.2 or 3.0 (the correlator's preload line and lane
groups, the detector, the energy registers) into an ungated one such as ``tap``, ``ref_hold`` or
``measurement``: at ff those gated registers get their clock 0.02 to 0.10 ns earlier than in 3.0
while the ungated ones moved about 0.03 ns, so the hold need of such a hop grew by 0.03 ns on
average. 25 more stand on hops between ungated registers, 10 between two older gates and 14 on hops
that touch 3.1's new gates; only 2 stand between FIFO words, since the ungated CK_SMP registers
moved with the words.

Not run here: a sign-off of the second placement (only its routed clock check), and any proof of the
netlist's gates beyond the equivalence check.
