R20 Release 2.0, layout, spare cells and clock trees
====================================================

The netlist of R19 step 5 went through the released stages to GDS (about five minutes at six
threads), first without spare cells and then with the spare pool. Each layout was judged by
the flow's own extraction and by the own clock check (``make grade-final-check-clock``, the
insertion, skew, crossing gap and clock gate pin figures on the final database with the
sign-off rules' extraction). Figures are at ss unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 33 11 9 9 11 22

   * - Try
     - Flow
     - CK_CORE insertion
     - CK_CORE skew
     - CK_HOST insertion
     - Gate clock pin slew, tt
     - Finding
   * - a
     - no spares
     - 3.33 ns
     - 0.46 ns
     - 3.19 ns
     - 0.212 ns
     - the peak unit's finish gate shares a 0.34 pF upper net of the tree
   * - b
     - spares placed after global placement, flops on the nearest root clock net
     - 3.59 ns
     - 0.47 ns
     - 3.62 ns
     - 0.163 ns
     - the spares move the placement, and the builder's tree came out one stage
       deeper at the line gate of the correlator. CK_HOST follows CK_CORE at the
       crossing registers
   * - c
     - b, with each clock gate moved one stage up the tree
     - 3.58 ns
     - 0.67 ns
     - 3.62 ns
     - 0.167 ns
     - the latest sink moved to an ungated branch of ten stages, and the hoisted
       gates' sinks came early
   * - d
     - b, with every tree net over the leaf load split
     - 4.53 ns at the tree stage
     -
     -
     -
     - the new drivers load the upper nets; stopped at the tree stage
   * - e
     - spares placed once the trees and their first repair stand, clock gates with a
       driver of their own before the trunk taps are balanced
     - 3.51 ns
     - 0.62 ns
     - 3.18 ns
     - 0.089 ns
     - the gate drivers changed the tap balance
   * - f
     - e, with every net of a gated tree over the leaf load split
     - 3.82 ns at the tree stage
     -
     -
     -
     - as d; not taken further
   * - g
     - spares after the trees, clock gate drivers after the tap balance and the CK_HOST
       root chain, every clock gate at sdlclkp_4
     - 3.46 ns
     - 0.56 ns
     - 3.18 ns
     - 0.091 ns
     - every clock target met

Try g is the flow of release 2.0 (commit ddf4157, signed off in R21). Its setup slack at
ss by the flow's extraction is +0.137 ns after the ECO rounds, which repair setup below 0.15 ns
for the grade. In try a the worst path after detailed routing was +0.067 ns, inside the
detector's energy subtract into a scan enable flop, and the first ECO round with the 0.15 ns
floor took it to +0.154 ns.

Spare cells
-----------

The pool is placed by ``flow/spares.tcl`` at the clock tree stage, after the first repair and
before the legalization, and is checked by ``scripts/spare_list.py`` (``make spares-check``).

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 8 8 8 8 8 10 10

   * - Region
     - inv
     - buf
     - nand2
     - nor2
     - a21o
     - a22o
     - mux2
     - dfrtp
     - Total
     - um2
   * - input port
     - 56
     - 28
     - 56
     - 56
     - 14
     - 14
     - 28
     - 28
     - 280
     - 2,329.7
   * - crossing fence (register and result ports)
     - 20
     - 10
     - 20
     - 20
     - 5
     - 5
     - 10
     - 10
     - 100
     - 832.0
   * - peak unit
     - 20
     - 10
     - 20
     - 20
     - 5
     - 5
     - 10
     - 10
     - 100
     - 832.0
   * - segment buffer
     - 16
     - 8
     - 16
     - 16
     - 4
     - 4
     - 8
     - 8
     - 80
     - 665.6
   * - all
     - 112
     - 56
     - 112
     - 112
     - 28
     - 28
     - 56
     - 56
     - 560
     - 4,659.5

With the 56 tie cells (210.2 um2) the pool is 4,869.7 um2, 1.5% of the 37,500 planned cells.
Every input spare lies within 246 um of the ``in_*`` pins. The spare flops take the leaf net of
the nearest ungated register of their region: 28 on CK_SMP, 20 on CK_CORE and 8 on CK_HOST.
The clock choice was made on the placement of try b, where the pool then stood: sign-off's
early run (lock, constrained, exceptions, sdc, placement) and its structure and crossing checks
passed with the flops on the root clock nets, which the tree builder then took into their
leaves, and, in a second copy, with their clocks tied off. Neither way needed an entry in the
configuration. Leaves were kept, so that a metal-only ECO that uses a flop leaves the tree as it
was balanced, and from try e on the flops join their leaf nets directly. The full sign-off of
try g passed with them there (R21), where the worst clock pin slew at tt, 132.8 ps, is a spare
flop's.
