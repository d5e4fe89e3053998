R21 Release 2.0, sign-off at 90 MHz
===================================

``make grade-signoff`` at commit 79ed25a on the layout of R20 try g: the sign-off command
with ``signoff/pampanga_rsc_90.toml``, then every own check on the final database with the
grade's sources, constraints and period, then the spare check. A second run of the command
with ``--record`` wrote the grade's rows of ``runs/signoff.csv`` (commit 9db7705). Both gave
SIGNOFF PASS, 30 passed, with only ``record`` failing in the first, which had no rows yet.

Sign-off
--------

Every check passed: lock, design, size, structure, equiv, crossings, bench, coverage,
placement, antenna, routing, grid, frozen (pins, pin order and outline against the final
layout of 1.0, 0 changes each), power, macros, parasitics, electrical, slack, gatesim,
corners, ir, exceptions, constrained, clocks, sdc, lvs, mutants, rtl, drc and goals. Excerpt::

  PASS  frozen       3 of 3 items passed
  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS pampanga_rsc_90: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks all passed: scan shift (8 chains, 8,855 flops, 0 mismatches), reset unknowns,
clock insertion, skew, crossing gap and gate pins at three corners, hold cells by cause,
utilization, 16-lane latency (1,121 cycles against 1,200), the timing model check and the
hand-off SDC check (132 rows each, the models at most 1 ps optimistic, the netlist SDC never),
and the spare check (560 of 560 spares free, 280 within 300 um of the input pins).

Before and after
----------------

Release 1.1 figures are those of R16 and R17.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0, 90 MHz
     - Release 1.1, 75 MHz
   * - cells after synthesis (sign-off's count)
     - 35,697
     - 34,741
   * - standard cell area, final
     - 494,425 um2
     - 477,020 um2
   * - utilization at the floorplan, final
     - 46.1%, 46.7%
     - 45.9%, 46.5%
   * - setup, ``func`` at ss, tt, ff
     - +0.383, +3.108, +3.632 ns
     - +0.328, +3.686, +4.403 ns
   * - setup, ``shift`` at ss, tt, ff
     - +6.453, +8.392, +9.104 ns
     - +4.331, +6.934, +7.972 ns
   * - hold, ``func`` at ss, tt, ff
     - +0.574, +0.229, +0.110 ns
     - +0.441, +0.223, +0.095 ns
   * - hold, ``shift`` at ss, tt, ff
     - +0.398, +0.161, +0.078 ns
     - +0.361, +0.136, +0.065 ns
   * - worst setup path
     - ``u_correlator.tap[12][0]`` to ``gen_lane[12].product_low[23]``, a lane product
     - a lane product from the broadcast measurement register (1.0, R14)
   * - worst hold path
     - ``in_bin[10]`` to ``u_input.beat_bin[10]``, shift at ff
     - shift at ff, +0.065 ns
   * - CK_CORE insertion at ss, tt, ff
     - 3.46, 1.95, 1.31 ns
     - 3.28, 1.85, 1.25 ns
   * - CK_CORE skew at ss, tt, ff
     - 0.56, 0.32, 0.22 ns
     - 0.50, 0.32, 0.23 ns
   * - CK_HOST insertion at ss, skew
     - 3.18 ns, 0.01 ns
     - 2.87 ns, 0.01 ns
   * - CK_SMP insertion at ss, skew
     - 1.51 ns, 0.11 ns
     - 1.62 ns, 0.13 ns
   * - CK_CORE against CK_HOST at the crossing registers, ss
     - 0.07 ns
     - 0.10 ns
   * - clock pin slew at tt, worst
     - 132.8 ps (sign-off, all clock pins, a spare flop); clock gates 91 ps (own check)
     - 120 ps; clock gates 136 ps
   * - hold cells by cause
     - 578 cells, 3,633.5 um2, 0.73%: crossing 10, macro 0, scan 328, other 240
     - 582 cells, 0.74%: crossing 4, macro 0, scan 350, other 228
   * - power, workload at tt
     - 134.9 mW, 15.7 mW in the clock trees, 79.9 mW in the macros
     - 116.4 mW, 11.8 mW, 73.3 mW
   * - static drop, VDD and VSS
     - 18.9 mV (1.05%) and 19.2 mV (1.07%)
     - 15.9 mV (0.88%)
   * - segment time
     - 1,294 cycles, 14,378 ns (goal: at most 14,600 ns)
     - 1,294 cycles, 17,253 ns
   * - idle latency, same-index segment time
     - 1,368 and 1,308 cycles
     - 1,367 and 1,308 cycles
   * - coverage, lines and branches
     - 99.36%, 98.49%
     - 99.3%, 98.5%
   * - mutants, all and control
     - 29 of 30, 18 of 20 (one more proved equivalent)
     - 30 of 30, 19 of 20
   * - spare cells
     - 560 and 56 ties, 4,869.7 um2
     - none

The SRAM address pins reach 56 ps at ss under ``[[timing.macro_pin]]``, as in 1.1. Every figure
that touches an SRAM pin rests on the macro's typical view and is an estimate.

Surviving mutants
-----------------

The locked bench leaves three mutants of sign-off's draw alive, within the bars. Mutant 5 (lane
3's ``low_hold[12]`` stuck at 0) is not equivalent: bit 12 of a lane's sum reaches a result only
where a peak's sum lies under 2^28, and the locked runs' sums lie near 2^33 to 2^38. The extra
bench ``tests/tb_grade_lanes.sv`` catches it, and each of ten other stuck lane sum bits that
were tried in the simulator, two of which the locked bench misses. The configuration names it
under ``[[extra_bench]]``, and with it sign-off's draw caught 30 of 30 (a run of bench, coverage
and mutants on a scratch copy of the configuration, before the entry was added). At a
release only the locked bench counts, so the release run still shows it. Mutants 95 and 102 are
equivalent, as the design review's "Surviving mutants" section shows.
