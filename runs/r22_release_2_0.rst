R22 Release 2.0 from a clean checkout
=====================================

A clean clone of commit 9db7705 with an empty build folder and the locked limits beside it, built and
signed off all three releases: ``make gds`` (1.0), then ``make grade-signoff``,
``signoff run signoff/pampanga_rsc_90.toml --release`` and ``make grade-handoff`` beside
``make signoff`` (1.0) and ``make eco-signoff`` (1.1), two at a time at six threads each. The
commits after 9db7705 change documents only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make gds``, release 1.0
     - the final DEF is the same byte for byte as that of R17
   * - ``make grade-signoff``
     - SIGNOFF PASS, 31 passed (record included), and every own check and the spare check
       passed; the final DEF is the same byte for byte as that of R21
   * - ``signoff run signoff/pampanga_rsc_90.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open; at a release the locked bench alone counts, and
       mutants 5, 95 and 102 survive within the bars
   * - ``make grade-handoff``
     - every view in ``build/grade/handoff``: GDS, LEF, netlist, Liberty for ``func`` and
       ``shift`` at three corners, SPEF at three corners, hand-off and model SDC
   * - ``make signoff``, release 1.0
     - SIGNOFF PASS, 30 passed, and every own check passed
   * - ``make eco-signoff``, release 1.1
     - SIGNOFF PASS, 31 passed, and every own check passed; the ECO's final DEF is the same
       byte for byte as that of R17

The grade's figures equal those of R21: setup +0.383 ns (``func`` at ss), hold +0.078 ns
(``shift`` at ff), 35,697 cells after synthesis, 494,425 um2 of standard cells, 134.9 mW,
segment time 14,378 ns; CK_CORE insertion 3.46 ns and skew 0.56 ns at ss; hold cells 0.73%;
the model and hand-off SDC checks 132 of 132 rows each. With the extra bench of the
configuration, sign-off's draw caught 30 of 30 mutants and 18 of 20 in control logic, and the
note says that the locked bench alone, which binds at a release, catches 29 of 30; the
survivors are 95 and 102, both equivalent (design review, "Surviving mutants").

Excerpt of the grade's sign-off::

  PASS  frozen       3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS pampanga_rsc_90: 31 passed; not applicable: rebuilt, levels, faults
