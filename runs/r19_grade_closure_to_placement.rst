R19 Release 2.0, timing closure at placement
============================================

Each step below starts from the one before and is judged at placement, ss, ideal clocks, with
OCV and uncertainty, by the path class report of R18. The RTL steps are the patches of
``grade/`` (commit db26693), each named after the report that called for it, and the synthesis
step is the layout figures that ``tools/grade.mk`` gives the synthesis script.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 42

   * - Step
     - Change
     - Worst slack
     - Worst path and finding
   * - 0
     - release 1.1 RTL (R18)
     - +0.131
     - lane accumulator, 40-bit add in one cycle
   * - 1
     - ``02_lane_split_accumulator``: the accumulator split at bit 20, the high half a
       cycle behind the low half with a registered carry; shadow load one cycle later
     - -0.008
     - the new 20-bit high half. Synthesis used the time that the split freed for a
       ripple of full adders and still aimed at what its estimate called in reach, now the
       fraction divider in the peak unit (estimate: missed by 0.45 ns)
   * - 2
     - ``03_peak_step_decodes``: the selects of both dividers and of the multiplier from
       registers that follow the step count, in place of compares on it
     - -0.155
     - ``carry`` to ``accumulator_high[19]`` through seven ``fa_1`` carries of 0.85 to
       0.96 ns each. The path met synthesis's estimate: the estimate leaves out the SDC's
       5% late derate, about 0.5 ns at this period, and synthesis builds each path to just
       meet it
   * - 3
     - synthesis figures ``derate 0.05``, the SDC's late derate, and ``aim 1``
     - +0.134
     - lane multiplier, ``product_high`` to ``product``
   * - 4
     - the same with ``aim 0.95``
     - +0.354
     - lane multiplier from the broadcast ``measurement`` register, the worst class of
       R14 at 75 MHz
   * - 5
     - ``04_lane_group_measurement``: one copy of the measurement register for each group
       of four lanes, placed with its group
     - +0.637
     - lane accumulator low half; every class above +0.6 ns

Steps 1 and 2 alone made the worst slack worse, as the finding of step 2 explains. They stay,
since with the figures of steps 3 and 4 synthesis keeps the time they free. Steps 3 and 4 were
placed side by side in folders of their own.

The paths of the final step by class:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Class
     - Worst slack
     - R18
   * - lane products
     - +0.637
     - +0.316
   * - lane accumulators
     - +0.779
     - +0.131
   * - detector
     - +0.790
     - +0.167
   * - peak unit
     - +0.824
     - +0.352
   * - segment buffer
     - +1.807
     - +0.500
   * - SRAM read data, falling edge
     - +2.167
     - +1.966
   * - correlator control
     - +2.269
     - +2.099
   * - CK_SMP
     - +2.534
     - +2.236

Area and latency
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Step 5
     - R18
   * - cells after synthesis
     - 35,705 (8,855 registers)
     - 35,207 (8,320)
   * - standard cell area at the floorplan, scan flops in
     - 454,944 um2
     - 440,970 um2
   * - utilization at the floorplan
     - 46.1%
     - 45.8%

The pipeline registers with scan, and what the figures cost, add 13,974 um2 at the floorplan,
a fifth of the 68,352 um2 that 47% leaves. The bench on the grade's sources at 11.111 ns passes
all twelve runs at each step. In its four-state runs the workload's segment time stays at
1,294 cycles, and the idle latency and the same-index segment time grow by one cycle each, to
1,367 and 1,309 (the 1.1 RTL at 11.111 ns: 1,294, 1,366 and 1,308). Sign-off's bench check
gives 1,294, 1,368 and 1,308 (R21).
