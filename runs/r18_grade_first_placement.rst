R18 Release 2.0, first synthesis and placement at 11.111 ns
===========================================================

The release 1.1 RTL (the patched copy of ``eco/`` with the grade's clock patch alone,
``grade/01_clocks_90.patch``) was synthesized with the released script at the grade's
constraints (``constraints/pampanga_rsc_90.func.sdc``: CK_CORE 11.111 ns, CK_HOST 22.222 ns,
scan, clock gates, 5% OCV and 3% setup uncertainty in) and placed with the released stages in the
1.0 outline and pins. Commit db26693 rebuilds it with
``make BUILD=DIR GRADE_PATCHES=grade/01_clocks_90.patch GRADE_FIGURES= GRADE_ECO_MARGIN= grade-place``;
the placed DEF was the same byte for byte as the first run's.

Synthesis and area
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1 RTL at 11.111 ns
     - Budget
   * - cells after synthesis
     - 35,207 (8,320 registers)
     - about 37,500 planned
   * - standard cell area at the floorplan, scan flops in
     - 440,970 um2
     - 509,322 um2 at 47%
   * - utilization at the floorplan (own check)
     - 45.8%
     - 45 +- 2%
   * - utilization at placement (own check)
     - 46.1%
     - reported
   * - area left for the grade at the floorplan
     - 68,352 um2
     -

Release 1.0 stands at 45.9% at its floorplan (441,582 um2 of cells). The synthesis estimate
said that CK_CORE missed by 3.57 ns, on the lane accumulator's 40-bit loop, and that it
therefore aimed at what was in reach.

Paths by class
--------------

Worst setup slack of each class at placement, ss, ideal clocks, with OCV and uncertainty
(``scripts/path_classes.tcl`` and ``.py`` on the placed database). No class lost what a
scaling of the 1.x paths forecast (about 2.16 ns for a full CK_CORE cycle and the crossings,
1.0 ns for SRAM read data, 4.31 ns inside CK_HOST): at the same area as 1.1 at 13.333 ns
(2,665,206 um2 with the macros, against 2,665,211 um2), synthesis built each path for the
grade's clock, to just meet its own estimate. The paths inside CK_HOST have more than 12 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 52

   * - Class
     - Worst slack
     - Below 0.2 ns
     - Worst path
   * - lane accumulators
     - +0.131
     - 2
     - ``gen_lane[2].accumulator[0]`` to ``accumulator[39]``
   * - detector
     - +0.167
     - 1
     - ``gen_digit[6].root[1][0]`` to ``gen_digit[7].remainder[1][16]``
   * - lane products
     - +0.316
     - 0
     - ``gen_lane[12].product[0]`` to ``accumulator[39]``
   * - peak unit
     - +0.352
     - 0
     - ``finish_step[1]`` to ``u_multiplier.low_product[23]``
   * - segment buffer
     - +0.500
     - 0
     - ``queue_head[0]`` to ``owed[3]``
   * - SRAM read data, falling edge
     - +1.966
     - 0
     - ``u_table1`` ``dout0[3]`` to ``tbl_rdata[3]``
   * - correlator control
     - +2.099
     - 0
     - ``run_cycle[0]`` to ``run_bin[8]``
   * - CK_SMP
     - +2.236
     - 0
     - ``u_core_ready_sync.q`` to ``event_count[0][15]``
   * - ports
     - +4.007
     - 0
     - ``in_credit`` register to its port
   * - SRAM address and write data
     - +5.438
     - 0
     - ``write_address[6]`` to ``u_ref0`` ``addr0[6]``
   * - CK_CORE and CK_HOST crossings
     - +8.048
     - 0
     - ``events_clear_xing[0]`` to ``clear_taken_xing``

The worst slack, +0.131 ns, is short of the +0.2 ns that the placed design must reach before
layout goes on (1.x lost 0.06 ns from placement to sign-off, with the tree's skew not yet in).
The lane accumulator is the worst class, as the synthesis estimate said. R19 follows.
