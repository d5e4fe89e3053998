R14 Closing run on the corrected trees
======================================

``make THREADS=12 signoff`` with ``--record``, from an empty build folder, on commit 270e261
(flow of 24d18b5): synthesis to GDS, then the sign-off command, then the project's own checks.

What changed since R13
----------------------

The leaf split takes only nets of the clock trees (R13 record). A first run of the corrected flow,
on commit 18f09fb, failed one check::

  FAIL  electrical   15 of 19 items passed
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew2923/X 199.2 fF (at most 198.7)
        fail slew/func/ss_100C_1v60: 2 pins over; worst address_edge2679/A 1.508 ns (at most 1.5)

The net is a repair buffer's 1 mm wire over a segment macro, which the flow's own extraction read
at 170 fF, since it does not see the macro's metal. The ECO round now repairs slew and
capacitance with 20% of each limit in hand, and the rebuilt layout passed the check before the
closing run was started.

Verdict
-------

::

  SIGNOFF PASS pampanga_rsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       22 of 22 items passed
  PASS  drc          3 of 3 items passed

Every own check passed: the eight scan chains shift whole (8,320 flops, 0 mismatches), no
control output is unknown after reset, the clock check below, hold cells 0.74% of the
standard-cell area, utilization 45.9% at the floorplan and 46.4% on the final database, and the
16-lane idle latency of 1,119 cycles against 1,200. ``runs/signoff.csv`` holds this run's figures.

.. list-table:: Three worst paths of each mode at ss and ff, sign-off's parasitics
   :header-rows: 1
   :widths: 8 14 8 10 30 30

   * - Mode
     - Corner
     - Check
     - Slack
     - Start
     - End
   * - func
     - ss_100C_1v60
     - setup
     - +0.326 ns
     - ``u_correlator.measurement[5]$_DFF_P_/Q``
     - ``u_correlator.gen_lane[12].u_lane.product_high[23]$_DFF_P_/D``
   * - func
     - ss_100C_1v60
     - setup
     - +0.470 ns
     - ``u_correlator.measurement[4]$_DFF_P_/Q``
     - ``u_correlator.gen_lane[10].u_lane.product_high[23]$_DFF_P_/D``
   * - func
     - ss_100C_1v60
     - setup
     - +0.520 ns
     - ``u_correlator.measurement[5]$_DFF_P_/Q``
     - ``u_correlator.gen_lane[9].u_lane.product_low[23]$_DFF_P_/D``
   * - func
     - ss_100C_1v60
     - hold
     - +0.440 ns
     - ``u_rst_host.stage2$_DFF_PN0_/Q``
     - ``u_result.queue_index_xing[1][0]$_DFFE_PP0P_/RESET_B``
   * - func
     - ss_100C_1v60
     - hold
     - +0.440 ns
     - ``u_rst_host.stage2$_DFF_PN0_/Q``
     - ``u_result.queue_index_xing[2][0]$_DFFE_PP0P_/RESET_B``
   * - func
     - ss_100C_1v60
     - hold
     - +0.440 ns
     - ``u_rst_host.stage2$_DFF_PN0_/Q``
     - ``u_result.queue_quality_xing[2][0]$_DFFE_PP0P_/RESET_B``
   * - func
     - ff_n40C_1v95
     - setup
     - +4.407 ns
     - ``u_input.in_credit$_DFF_PP0_/Q``
     - ``in_credit``
   * - func
     - ff_n40C_1v95
     - setup
     - +4.503 ns
     - ``u_peak.u_table1.u_macro/dout0[21]``
     - ``u_peak.tbl_rdata[21]$_DFFE_PP0P_/D``
   * - func
     - ff_n40C_1v95
     - setup
     - +4.524 ns
     - ``u_peak.u_table0.u_macro/dout1[31]``
     - ``u_peak.lookup_shift[15]$_DFFE_PP0P_/D``
   * - func
     - ff_n40C_1v95
     - hold
     - +0.095 ns
     - ``u_segbuf.ref_issued[1]$_DFF_PP0_/Q``
     - ``u_segbuf.ref_capture[2][28]$_DFFE_PP_/SCD``
   * - func
     - ff_n40C_1v95
     - hold
     - +0.108 ns
     - ``u_segbuf.gen_energy[3].energy_meas[33]$_DFF_P_/Q``
     - ``u_segbuf.slot_index[3][6]$_DFFE_PP_/SCD``
   * - func
     - ff_n40C_1v95
     - hold
     - +0.108 ns
     - ``u_segbuf.meas_capture[1][11]$_DFFE_PP_/Q``
     - ``u_segbuf.meas_capture[1][14]$_DFFE_PP_/SCD``
   * - shift
     - ss_100C_1v60
     - setup
     - +4.344 ns
     - ``RST_CORE_N``
     - ``u_segbuf.ref_captured[1]$_DFF_PP0_/RESET_B``
   * - shift
     - ss_100C_1v60
     - setup
     - +4.348 ns
     - ``RST_CORE_N``
     - ``u_segbuf.ref_captured[0]$_DFF_PP0_/RESET_B``
   * - shift
     - ss_100C_1v60
     - setup
     - +4.371 ns
     - ``RST_CORE_N``
     - ``u_segbuf.ref_issued[0]$_DFF_PP0_/RESET_B``
   * - shift
     - ss_100C_1v60
     - hold
     - +0.357 ns
     - ``in_bin[10]``
     - ``u_input.beat_bin[10]$_DFF_P_/D``
   * - shift
     - ss_100C_1v60
     - hold
     - +0.361 ns
     - ``in_bin[12]``
     - ``u_input.beat_bin[12]$_DFF_P_/D``
   * - shift
     - ss_100C_1v60
     - hold
     - +0.369 ns
     - ``in_bin[19]``
     - ``u_input.beat_bin[19]$_DFF_P_/D``
   * - shift
     - ff_n40C_1v95
     - setup
     - +7.980 ns
     - ``RST_CORE_N``
     - ``u_segbuf.ref_captured[1]$_DFF_PP0_/RESET_B``
   * - shift
     - ff_n40C_1v95
     - setup
     - +7.980 ns
     - ``RST_CORE_N``
     - ``u_segbuf.ref_captured[0]$_DFF_PP0_/RESET_B``
   * - shift
     - ff_n40C_1v95
     - setup
     - +7.997 ns
     - ``RST_CORE_N``
     - ``u_segbuf.ref_issued[0]$_DFF_PP0_/RESET_B``
   * - shift
     - ff_n40C_1v95
     - hold
     - +0.064 ns
     - ``in_bin[12]``
     - ``u_input.beat_bin[12]$_DFF_P_/D``
   * - shift
     - ff_n40C_1v95
     - hold
     - +0.068 ns
     - ``in_bin[10]``
     - ``u_input.beat_bin[10]$_DFF_P_/D``
   * - shift
     - ff_n40C_1v95
     - hold
     - +0.070 ns
     - ``in_bin[23]``
     - ``u_input.beat_bin[23]$_DFF_P_/D``

The shift setup paths are the reset pins' bound of one CK_SMP period; hold includes removal.

Clock trees
-----------

Own clock check on the final database, with the flow's extraction by the sign-off rules:

==============================================  ==========  ==========  ==========
Figure                                          ss          tt          ff
==============================================  ==========  ==========  ==========
CK_CORE insertion (limit 3.5 ns)                3.27 ns     1.85 ns     1.25 ns
CK_HOST insertion (limit 3.5 ns)                2.87 ns     1.61 ns     1.09 ns
CK_SMP insertion (limit 3.0 ns)                 1.61 ns     0.93 ns     0.64 ns
CK_CORE skew (limit 0.6 ns)                     0.49 ns     0.32 ns     0.23 ns
CK_HOST skew (limit 0.6 ns)                     0.01 ns     0.01 ns     0.01 ns
CK_SMP skew (limit 0.6 ns)                      0.13 ns     0.08 ns     0.06 ns
CK_CORE against CK_HOST at the crossing         0.09 ns     0.05 ns     0.03 ns
sinks behind an odd number of inverters         0           0           0
==============================================  ==========  ==========  ==========

Sign-off's clocks check gives 119.8 ps as the worst clock pin slew at tt
(``u_detector.tags[1][4]``, 0 of 8,320 pins over 150 ps) and CK_CORE port register skew of
0.360 ns at ss against 0.5 ns; its own skew figure over all clock pins is 0.586 ns. The 22 clock
gate clock pins reach 0.136 ns at tt on the flow's extraction, which no check covers.

Before and after, R12 tree (rebuilt at the start of R13, same worst pin as R12) against R14:

==============================================  ========================  ========================
Figure                                          R12 tree                  R14 tree
==============================================  ========================  ========================
stages to the latest CK_CORE sink               8, all clkbuf_16          9: 5 trunk clkbuf_16,
                                                                          2 clkbuf_16, 2 clkinv_16
CK_CORE leaves: sinks, load, wire               1 to 64, up to 0.239 pF,  1 to 30, up to 0.104 pF,
                                                up to 671 um              up to 394 um
CK_CORE insertion at ss                         3.33 ns                   3.27 ns
worst clock pin slew at tt (sign-off)           241 ps                    120 ps
CK_CORE skew at ss (own check)                  0.38 ns                   0.49 ns
crossing gap at ss                              0.05 ns                   0.09 ns
tree cells and area, CK_CORE                    340, 8,423 um2            572, 14,493 um2
tree cells and area, CK_HOST and CK_SMP         18 and 27, 1,126 um2      21 and 53, 1,907 um2
clock power                                     not measured              11.8 mW of 116.3 mW
==============================================  ========================  ========================

Other figures: setup slack +0.329 ns and hold slack +0.065 ns (sign-off's worst), static IR drop
15.9 mV (0.88%), 0 router violations, standard cells 476,572 um2, 34,786 logic cells, coverage
99.1% of lines and 98.2% of branches, mutants 96.7%, die 6,062,902 um2.

What failed or went unchecked
-----------------------------

- Nothing failed in this run. Sign-off found nothing to judge for frozen, rebuilt, levels,
  faults and record in this configuration.
- The CK_CORE tree above the leaves is still the builder's; the trunk taps' trees set the latest
  sink and the skew (DR-21), and a clkinv_16 leaf's slew is not bounded by the load rule alone
  (DR-22). No spine was designed and the clock gates were not moved.
- Clock gate clock pins and clock-typed data nets are covered by no check (DR-20, DR-24).
- Every figure that touches an SRAM pin rests on the typical-only timing view and is an estimate.
