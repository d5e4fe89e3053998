R27 Release 2.2 from a clean checkout
=====================================

Two clean clones with empty build folders and the locked limits beside them built and signed off
all five releases, at six or seven threads a run, two runs side by side.

- Commit d77e423, the code of 2.2 as it stands: ``make gds`` (1.0), ``make lp-gds`` and
  ``make lp-views``, ``make metal-views`` (which builds 2.0 and then 2.1), then
  ``make grade-signoff``, ``make metal-signoff``, ``make signoff`` (1.0) and
  ``make eco-signoff`` (1.1). The 2.2 sign-offs of this clone were stopped: 2.2 had no rows in
  ``runs/signoff.csv`` yet, so its ``record`` item could only fail, and the rows come from the
  ``--record`` run of R26 on the same layout.
- Commit ba8523c, which adds those rows and nothing else: ``make gds``, ``make lp-gds`` and
  ``make lp-views``, then ``make lp-signoff``, ``make lp-handoff``, ``make lp-picture``,
  ``make power-report`` on 2.2's run, and the 2.2 release run. The release run, started beside
  ``make lp-signoff``, first stopped on the missing strict model of 2.2, which ``make lp-source``
  writes and which ``lp-signoff`` had not yet made; run again in the same checkout once it stood,
  it passed.

The commits after ba8523c change the records, the README, the documents, the picture script and
the CI script only. CI on a clean clone of a04a237 passed 33 steps in 18 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make lp-signoff``, release 2.2
     - SIGNOFF PASS, 31 passed (record included), and every own check passed: scan shift
       (8 chains, 8,855 flops, 0 mismatches), reset unknowns, clocks at three corners (CK_CORE
       3.31 ns and 0.41 ns at ss), hold cells 0.73%, utilization 46.1% at the floorplan,
       16-lane latency 1,121 cycles, the model and hand-off SDC checks (132 of 132 rows each),
       the spare check (560 of 560 free), and the equivalence checker on the final netlist
       (equivalent); the final DEF is the same byte for byte as that of R26
   * - ``signoff run signoff/pampanga_rsc_90_lp.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open (the second run); the locked bench alone binds, and
       mutants 5, 95, 98 and 102 survive within the bars
   * - ``make lp-handoff``
     - every view in ``build/lp/handoff``: GDS, LEF, netlist, Liberty for ``func`` and ``shift``
       at three corners, SPEF at three corners, hand-off and model SDC
   * - ``make power-report`` on the 2.2 run
     - 98.293 mW, the tables of R26
   * - ``make grade-signoff``, release 2.0
     - SIGNOFF PASS, 31 passed, every own check and the spare check passed
   * - ``make metal-signoff``, release 2.1
     - SIGNOFF PASS, 31 passed, every own check, the spare check with the taken list (12
       taken, 548 free), the wiring check (0 of 742 clock nets rerouted) and the equivalence
       checker passed
   * - ``make signoff``, release 1.0
     - SIGNOFF PASS, 30 passed, and every own check passed
   * - ``make eco-signoff``, release 1.1
     - SIGNOFF PASS, 31 passed, and every own check passed
   * - final DEFs
     - 1.0, 1.1, 2.0 and 2.1 the same byte for byte as those of R24 (both clones for 1.0);
       2.2 the same as that of R26

Excerpt of the 2.2 sign-off in the second clone::

  PASS  frozen       3 of 3 items passed
  PASS  slack        45 of 45 items passed
  PASS  power        5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS pampanga_rsc_90_lp: 31 passed; not applicable: rebuilt, levels, faults
