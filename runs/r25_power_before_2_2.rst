R25 Power of release 2.1, before the power recovery
====================================================

We read the power of release 2.1 on the sign-off workload at tt from its sign-off run (R23,
commit 7b82701) with ``make power-report`` (``scripts/power_report.py``), which takes the class
figures from the report, the instance table ``power/instances.tsv``, the macro's Liberty view and
the activity that the power was computed with. The same report on release 2.0's run (R21) gave
134.909 mW against 134.902 mW for 2.1, the same within the REVISION logic. The report checks that
its tables add up to sign-off's total, and fails on each of its three bad inputs
(``make power-report-bad``).

By class
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - mW
     - Share
   * - Total (``power_mw``)
     - 134.902
     - 100%
   * - Macros, of which the Liberty view's 39.936 mW and the limits' 8 x 5.0 mW
     - 79.936
     - 59.3%
   * - Sequential (registers)
     - 27.228
     - 20.2%
   * - Clock trees and clock gates
     - 15.747
     - 11.7%
   * - Combinational
     - 11.991
     - 8.9%
   * - Internal, switching, leakage
     - 74.940, 19.819, 0.143
     -

The macros' 39.936 mW from Liberty is almost all clock-pin energy: 13.8084 pJ on each rising and
each falling edge of ``clk0`` and ``clk1``, whatever ``csb`` is. Sixteen port clocks at the CK_CORE
rate give 39.765 mW. The 40.0 mW that the limits add per macro cannot be recovered by the design.

By unit
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14

   * - Unit
     - Cells
     - mW
   * - ``u_correlator.gen_lane``
     - 16,225
     - 19.435
   * - clock trees (``clkbuf_*``, ``clock_*`` and every clock gate)
     - 739
     - 15.747
   * - ``u_correlator``
     - 2,319
     - 4.013
   * - ``u_input.u_fifo``
     - 739
     - 3.392
   * - ``u_detector``
     - 6,799
     - 3.011
   * - ``u_segbuf``
     - 2,254
     - 2.986
   * - top level (port buffers, repair buffers without a unit)
     - 3,529
     - 2.406
   * - ``u_input``
     - 940
     - 1.649
   * - ``u_peak``
     - 4,533
     - 0.966
   * - ``u_regs``, ``u_result``, reset synchronizers
     - 1,117
     - 1.359
   * - macros (Liberty)
     - 8
     - 39.936
   * - macros (the limits' 5 mW each)
     - 8
     - 40.000

Macro ports
-----------

The duty of a port is the share of CK_CORE cycles with its ``csb`` low, from the activity of the
macro's own pin over the 17,218 cycles of the workload. Every port clock toggles at the CK_CORE
rate, 2.4853 mW a port.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 16

   * - Port
     - Duty
     - Cycles enabled
     - Gated, mW
   * - ``u_segbuf.u_ref0`` port 0 / 1
     - 0.0520 / 0.2382
     - 896 / 4,101
     - 0.129 / 0.592
   * - ``u_segbuf.u_ref1`` port 0 / 1
     - 0.0297 / 0.1377
     - 512 / 2,371
     - 0.074 / 0.342
   * - ``u_segbuf.u_ref2`` port 0 / 1
     - 0.0074 / 0.0344
     - 128 / 593
     - 0.019 / 0.086
   * - ``u_segbuf.u_meas0`` port 0 / 1
     - 0.0520 / 0.2602
     - 896 / 4,480
     - 0.129 / 0.647
   * - ``u_segbuf.u_meas1`` port 0 / 1
     - 0.0297 / 0.1487
     - 512 / 2,560
     - 0.074 / 0.370
   * - ``u_segbuf.u_meas2`` port 0 / 1
     - 0.0074 / 0.0372
     - 128 / 640
     - 0.019 / 0.092
   * - ``u_peak.u_table0`` port 0 / 1
     - 0.0300 / 0.0001
     - 516 / 2
     - 0.075 / 0.000
   * - ``u_peak.u_table1`` port 0 / 1
     - 0.0302 / 0.0003
     - 520 / 6
     - 0.075 / 0.001
   * - All sixteen
     - 1.095 port-cycles a cycle
     -
     - 2.723 of 39.765

Fixes, with the share each attacks
----------------------------------

- Clock gate on each macro port, enabled by the port's enable for that edge: attacks the 39.765 mW
  of macro clock pins (29.5% of the total). Estimated saving 37.0 mW, less the sixteen gates' own
  power and that of their drivers in the tree, for about 98 mW. Built in release 2.2 (R26).
- Registers clocked every cycle that load rarely: 1,171 flops on ungated CK_CORE and CK_HOST
  branches change their output in under 1% of cycles, for 5.08 mW of flop power (part of the
  27.2 mW sequential share). Gating them on their load enables would save an estimated 3.5 to
  4.5 mW, plus part of their leaf buffers. Not built: it changes the clock gating of seven units
  and the middle of the CK_CORE tree, which 2.2 holds within 0.05 ns of its limits, and the goal is
  met without it (R26). Listed as open.
- Input FIFO words: 624 storage flops clocked on every CK_SMP cycle (3.21 mW), each word written
  rarely. One gate for each word, enabled on its write, would save an estimated 2.5 to 3 mW. Not
  built, for the same reason; listed as open.
- Lanes (19.4 mW): the lane group gates already stop 10 to 27% of cycles, and the rest is the
  multiply-accumulate work; further gating would save under 1 mW by the same reading. Not built.
