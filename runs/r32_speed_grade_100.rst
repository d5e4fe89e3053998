R32 Release 4.0: the 100 MHz grade, closure, layout and sign-off
================================================================

We built release 4.0 from RTL: the function of release 3.1 with REVISION at 0x0000_0400
(``speed/01``, bench ``speed/02``) and the 100 MHz clocks (``speed/03``,
``constraints/pampanga_rsc_100.func.sdc``), laid out in ``build/speed`` with 3.1's floorplan, pins,
stages and clock settings. The figures come from the working build at commit 498bd0e and the
``--record`` run on it (rows committed alone in 4fcc04c); R33 rebuilds it from a clean checkout.

Placed classes of the 3.1 RTL at 10 ns
--------------------------------------

``make speed-classes`` reads the worst setup path of each class at ss with ideal clocks, OCV and
uncertainty in, on the placed design. Synthesis with the grade's figures (aim 95% of the period)
gave 36,882 cells, and the placed report left four classes under +0.6 ns:

.. list-table:: Worst setup slack by class at ss (ideal clocks on the placed design, propagated at the tree stage)
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - Class
     - Placed, aim 95%
     - Placed, aim 90%
     - Tree stage
     - Worst path, aim 90%
   * - lane products
     - +0.135 ns
     - +0.651 ns
     - +0.648 ns
     - ``tap[0][10]`` to lane 0's ``product_high[23]``
   * - lane accumulators
     - +0.341 ns
     - +0.715 ns
     - +0.662 ns
     - lane 7's ``accumulator_low[0]`` to ``accumulator_low[19]``
   * - detector
     - +0.471 ns
     - +0.660 ns
     - +0.698 ns
     - a root digit's ``triple`` to the next digit's ``remainder``
   * - peak unit
     - +0.592 ns
     - +0.831 ns
     - +0.788 ns
     - ``finish_step`` to ``eref_mantissa``
   * - correlator control
     - +1.031 ns
     - +0.910 ns
     - +0.828 ns
     - ``run_cycle`` to ``run_bin``
   * - segment buffer, other
     - +1.070, +0.801 ns
     - +1.565, +1.054 ns
     - +1.262, +0.809 ns
     - ``queue_head`` to ``start_emeas``; the CK_SMP clear synchronizer to ``owed``
   * - register gate enables, macro gate enables
     - +2.513, +6.138 ns
     - +3.182, +6.223 ns
     - +1.835, +5.123 ns
     -

The lanes' worst path at 95% ran from ``product`` through the 20-bit accumulate to
``accumulator_low[19]``, which synthesis had built as a short carry chain to fit its estimate. A
second aim of 85% gave +0.549 ns in the lane products and +0.787 ns in the segment buffer, so the
aim moves each class by its adders, not in one direction. At 90% (``SPEED_FIGURES``, 36,514 cells)
every class placed at +0.651 ns or more and kept +0.648 ns at the tree stage, and no path report
called for an RTL stage. Each aim was placed in a folder of its own (``make SPEED_DIR=FOLDER
SPEED_FLOW=FOLDER/flow SPEED_FIGURES='derate 0.05 aim 0.95' speed-place speed-classes``). 3.1's placement of its own 11.111 ns netlist read at 10 ns had given
-0.428 ns (lane products), -0.327 (accumulators), -0.278 (detector) and -0.270 ns (peak unit).

Layout
------

3.1's floorplan, pins, spare plan, margins and clock rules, at 10 ns. Floorplan utilization 60.3%
(459,413 um2 of cells; 3.1 60.2%, 457,389 um2), 61.2% on the final database (502,215 um2). Routed
before the ECO rounds the ss setup slack was -0.076 ns, in the detector's root digits; after the
rounds, which repair to +0.25 ns as in 3.1, +0.240 ns on the router's extraction.

.. list-table:: Worst slack by class at ss on the routed databases (``make speed-classes`` with ``SPEED_CLASS_STAGE=5_route`` or ``6_final``, and ``SPEED_CLASS_PARASITICS=signoff``)
   :header-rows: 1
   :widths: 28 18 18 18

   * - Class
     - Routed, before ECO (router's extraction)
     - Final (router's extraction)
     - Final (sign-off's extraction)
   * - lane products, accumulators
     - +0.358, +0.382 ns
     - +0.357, +0.381 ns
     - +0.525, +0.590 ns
   * - detector
     - -0.076 ns
     - +0.240 ns
     - +0.602 ns
   * - peak unit
     - +0.186 ns
     - +0.257 ns
     - +0.473 ns
   * - correlator control, segment buffer, other
     - +0.447, +0.467, +0.330 ns
     - +0.446, +0.470, +0.329 ns
     - +0.607, +0.868, +0.570 ns
   * - register gate enables, macro gate enables
     -
     - +1.163, +4.703 ns
     - +1.417, +4.838 ns
   * - sram read (falling edge), address and write
     -
     - +1.466, +1.360 ns
     - +1.500, +1.276 ns

The worst path on sign-off's extraction runs from ``u_peak.finish_step[4]`` to
``u_peak.peak_mantissa[11]``, and sign-off's setup figure is the same +0.473 ns. The router's
extraction reads the detector 0.36 ns slower than sign-off's. Every register gate's enable keeps
+1.162 ns with a required time of at least 11.51 ns (``make speed-enable-check`` on the final
database, 41 gates).

Clock trees
-----------

Tree stage against 4.0's budget at ss (``make speed-clock-budget``), before routing:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Placement
     - CK_CORE (2.9, 0.49 ns)
     - CK_HOST (2.9, 0.49 ns)
     - CK_SMP (2.4, 0.49 ns)
   * - release (default density)
     - 2.77, 0.45 ns
     - 2.64, 0.01 ns
     - 1.77, 0.09 ns
   * - second (density 0.55)
     - 2.87, 0.38 ns
     - 2.64, 0.01 ns
     - 1.97, 0.26 ns

The own clock check on the final database and on the routed second placement, insertion and skew
by corner:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock, placement
     - ss
     - tt
     - ff
   * - CK_CORE, release
     - 3.27, 0.47 ns
     - 1.82, 0.29 ns
     - 1.24, 0.22 ns
   * - CK_CORE, second
     - 3.28, 0.38 ns
     - 1.82, 0.21 ns
     - 1.23, 0.15 ns
   * - CK_HOST, release and second
     - 2.85, 2.87 ns
     - 1.59, 1.60 ns
     - 1.08, 1.08 ns
   * - CK_SMP, release and second
     - 2.00, 2.14 ns
     - 1.14, 1.17 ns
     - 0.78, 0.79 ns
   * - crossing gap, release and second
     - 0.24, 0.30 ns
     - 0.14, 0.16 ns
     - 0.10, 0.10 ns

Insertion margin at ss: 0.23 ns on the release layout and 0.22 ns on the second placement (3.1:
0.36 and 0.35 ns). Skew of CK_HOST and CK_SMP at most 0.26 ns anywhere. From the tree stage the
release placement's CK_CORE skew grew by 0.02 ns and the second's by none. Clock gate pins 70 ps
worst of 79 at tt, every gate at true polarity; sign-off's clock pin slew 110.8 ps. Macro input
hold at ff +0.178 ns worst, ``u_table0`` ``csb0`` (``make speed-macro-hold``; 3.1 +0.198 ns).

Power
-----

``make power-report`` on the record run, against 3.1 (R30):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - 3.1 (90 MHz)
     - 4.0 (100 MHz)
   * - Total
     - 92.093 mW
     - 97.575 mW
   * - Macros (Liberty and the limits' 40 mW)
     - 42.897 mW
     - 43.195 mW
   * - Sequential
     - 22.132 mW
     - 24.580 mW
   * - Clock trees and gates
     - 14.852 mW
     - 16.193 mW
   * - Combinational
     - 12.212 mW
     - 13.608 mW

3.1's figure with all but the 40 mW of SRAMs scaled by 100/90 is 97.88 mW; 4.0 draws 97.58 mW
against the limit of 102 mW. The gated groups keep 3.1's saving: their flops draw 0.347 mW against
3.0's 5.197 mW at 90 MHz (``make speed-savings``), 4.73 mW less with the gates' 0.120 mW counted.

Sign-off
--------

The ``--record`` run gave SIGNOFF PASS, 30 passed. Excerpt::

  PASS  frozen       3 of 3 items passed
  PASS  power        5 of 5 items passed
  PASS  slack        45 of 45 items passed
  PASS  bench        17 of 17 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 20 (all): ... 'finish_busy && finish_step == 5'd0' stuck at 1, in the logic of u_peak.gen_forward[0].forward_load
  PASS  goals        6 of 6 items passed
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pampanga_rsc_100: 30 passed; not applicable: rebuilt, levels, faults, record

Setup and hold slack by mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode, check
     - ss
     - tt
     - ff
   * - func setup (3.1)
     - +0.473 (+0.527) ns
     - +2.777 ns
     - +3.298 ns
   * - func hold
     - +0.553 ns
     - +0.222 ns
     - +0.100 ns
   * - shift setup, hold
     - +4.626, +0.553 ns
     - +7.090, +0.222 ns
     - +8.090, +0.100 ns

Power 97.575 mW, static drop 9.6 mV (0.53%), clock pin slew 110.8 ps at tt, wire 2.078 m, cell area
502,215 um2 (61.2% of the core with the macros), segment 12,940 ns, 36,506 cells by sign-off's
count. Mutants: 29 of 30 (survivor 20, as in 3.1) and 18 of 20 in control logic (95 and 103, as in
3.1). Coverage 99.4% of lines and 96.1% of branches. The first full sign-off of the same layout,
before the record, failed only its ``record`` item. Every own check passed on the final database
(``make speed-final-checks``): scan chains, unknowns, clocks, hold share, utilization, 16-lane
latency, timing model and hand-off SDC against the flat block (132 of 132 rows each), with the
spare check, the floorplan check against the table of 3.0 and 3.1, and the equivalence of the final
netlist. Cells and area by unit against 3.1 (``make speed-unit-area``): 

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit (final DEF)
     - 4.0 cells
     - 4.0 um2
     - 3.1 cells
     - 3.1 um2
   * - u_input.u_fifo
     - 742
     - 24,411
     - 748
     - 24,448
   * - u_input
     - 927
     - 14,331
     - 954
     - 14,809
   * - u_detector
     - 6,906
     - 75,796
     - 6,842
     - 76,402
   * - u_segbuf
     - 2,285
     - 50,741
     - 2,288
     - 50,869
   * - u_correlator.gen_lane
     - 16,688
     - 181,598
     - 16,219
     - 181,657
   * - u_correlator
     - 2,305
     - 35,208
     - 2,302
     - 35,278
   * - u_peak
     - 4,797
     - 54,549
     - 4,711
     - 54,999
   * - u_result
     - 548
     - 9,693
     - 549
     - 9,732
   * - u_regs
     - 574
     - 9,847
     - 575
     - 9,973
   * - top
     - 3,442
     - 19,796
     - 3,156
     - 19,804
   * - clock tree
     - 844
     - 21,008
     - 815
     - 20,597
   * - spare cells
     - 616
     - 4,870
     - 616
     - 4,870
   * - fill, tap, decap and diodes
     - 188,046
     - 1,716,571
     - 187,759
     - 1,714,981
   * - macros
     - 8
     - 2,276,308
     - 8
     - 2,276,308
   * - all standard cells but fill, taps, decaps and diodes
     - 40,680
     - 502,035
     - 39,781
     - 503,626

``top`` holds the repair and hold buffers that carry no unit's name. The three reset synchronizers
(two cells and 63 um2 each, in both) are left out of the rows but counted in the last one; antenna
diodes count with the fill.

Hold cells by cause
-------------------

The own hold check on the final database: crossing 39, macro 1, scan 321, other 241 cells, 602 in
all, 0.72% of the cell area (3.1: 12, 5, 429, 265, 711 cells, 0.83%). By chain hop
(``make speed-hold-hops``, ``scripts/hold_hops.py``), the hops from a register behind a gate of 2.2
or 3.0 into an ungated CK_CORE register hold 30 cells (3.1: 190), so 4.0's chain order by its own
placement and its clock tree avoid most of 3.1's added cells. The hops between ungated registers
hold 151, 123 of them inside the segment buffer's capture registers beside ``u_ref2`` and
``u_meas2``, as in 3.0 and 3.1. A new group of 55 stands on hops from the energy registers (behind
their 3.0 gate) into the correlator's start registers (behind 3.1's start gate), whose clock comes
0.18 ns later at ff; FIFO word hops hold none.

Segment time and latency
------------------------

Sign-off's bench: segment 1,294 cycles, 12,940 ns (goal 13,140 ns); same index 1,308 cycles; idle
latency 1,368 cycles, 13.68 us. At 16 lanes 1,120 cycles (``make speed-placed-latency16``), against
1,200. The simulator's runs of the locked bench (``make speed-bench``) give 1,294, 1,308 and 1,366
cycles at 10.0 and 9.99 ns and 1,367 idle at 10.01 ns, every case passing; the off-period runs
cover CK_CORE's phase against CK_SMP from 0 to 9.99 ns within their first 1,000 cycles, and the run
at 10.0 ns sits at 5.300 ns (``make speed-phase-range``).

Proofs
------

``make proof-speed-gating``: each of the eight gated units and clocks of 4.0 against an ungated copy
of itself, in which 3.1's eleven register gate instances pass their clock and the load conditions
stay, holds by k-induction (21 to 28 s side by side); the older gates stay in both copies, and a
gate that the unit's entry does not name stops the proof. ``make proof-speed-gating-bad``: 3.1's
eight narrowed enables on 4.0's sources each end in a counterexample from reset (3 to 9 steps).
``make proof-speed-patches``: the only unit file that differs from 3.1 is the register port's, by
REVISION, and its core and host halves hold against 3.1's with REVISION's constant set to 4.0's in
the reference (3 s); without that edit the proof fails at step 1. ``make proof-speed-patches-bad``:
the segment buffer with ``owed`` loaded from the registered ``occupied`` at a clear ends in a
counterexample at step 12 at ``slot_free`` (166 s); the solver's trace has a one-cycle clear discard
a pair that has just opened and then runs the credit count past twelve, not the exact sequence of
the design review. ``make proof-mutant-20``: survivor 20 of 3.1's draw, proved on 3.1's peak unit
(which 4.0 keeps byte for byte) under three assumed rules of its neighbours (design review,
"Surviving mutants").

Branches that no bench reaches
------------------------------

4.0 reaches 446 of 464 branches, as 3.1 (``make speed-coverage-branches``: none lost against 3.1).
Against 3.0's 457, eleven are the hold branch of a load condition that 3.1 keeps behind a gate
enabled by that same condition: ``rsc_async_fifo.sv`` line 81 (each FIFO word),
``rsc_input_port.sv`` 281 (even bin), ``rsc_lag_correlator.sv`` 180, 200 and 227 (centre index,
start registers, preload), ``rsc_peak_unit.sv`` 236 (forward centres), ``rsc_register_port.sv`` 223
and 266 (table operands, table read data), ``rsc_result_port.sv`` 68 (result hold) and
``rsc_segment_buffer.sv`` 145 and 217 (slot indexes, queue slots), lines of 3.1's and 4.0's sources.
The gated edge comes only when the condition holds or ``scan_en`` is high, and every bench holds
``scan_en`` low, so no functional case can reach them; 3.0's bench took each of them 158,000 to
4.7 million times. The unit proofs cover them: ``scan_en`` is a free input there, so each step with
``scan_en`` high and no load takes the hold branch and is shown equal to the ungated copy (4.0) or
to 3.0 (3.1). A run with ``scan_en`` raised at random fails in 3.0, 3.1 and 4.0 alike, since the
older gates then load every gated edge, so such a test would need its own reference model.
