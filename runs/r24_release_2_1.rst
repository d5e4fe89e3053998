R24 Release 2.1 from a clean checkout
=====================================

A clean clone of commit 3637b12 with an empty build folder and the locked limits beside it, built and
signed off all four releases: ``make gds`` (1.0) and ``make metal-views`` (which builds 2.0 and
then 2.1), then ``make metal-signoff`` beside ``make grade-signoff``, the 2.1 release run beside
``make signoff`` (1.0), and ``make eco-signoff`` (1.1) beside ``make metal-handoff`` and the bad
inputs of the 2.1 checks, at six or seven threads each. The commits after 3637b12 change the
records, the README and the content stamps' temporary file only.

In the first pass ``make metal-signoff`` stopped at once: it and ``make grade-signoff`` checked one
content stamp at the same moment, and one make's temporary file was moved away by the other. The
2.1 release run of that pass then had no 2.1 GDS and failed ``drc`` and ``lvs``. We built
``make metal-gds`` first and ran both 2.1 sign-offs again in the same checkout; commit 3939c90 gives
each make its own temporary file.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make gds``, release 1.0
     - the final DEF is the same byte for byte as that of R22
   * - ``make grade-signoff``, release 2.0
     - SIGNOFF PASS, 31 passed, and every own check and the spare check passed; the final DEF is
       the same byte for byte as that of R22
   * - ``make metal-signoff``, release 2.1
     - SIGNOFF PASS, 31 passed (record included), and every own check passed (model and hand-off
       SDC checks 132 of 132 rows each), the spare check with the taken list, the wiring check
       (0 of 742 clock nets rerouted), the proof of the patched database, and the equivalence checker
       (equivalent); the final DEF is the same byte for byte as that of R23
   * - ``signoff run signoff/pampanga_rsc_90_eco.toml --release``
     - SIGNOFF PASS, 31 passed, nothing open; the locked bench alone binds, and mutants 5, 95 and
       102 survive within the bars, as in 2.0
   * - ``make metal-handoff``
     - every view in ``build/metal/handoff``: GDS, LEF, netlist, Liberty for ``func`` and
       ``shift`` at three corners, SPEF at three corners, hand-off and model SDC
   * - ``make metal-wiring-check-bad``, ``spares-check-taken-bad``
     - each of the four bad inputs failed its check; ``spares-check`` on the 2.0 DEF without the
       list passed
   * - ``make signoff``, release 1.0
     - SIGNOFF PASS, 30 passed, and every own check passed
   * - ``make eco-signoff``, release 1.1
     - SIGNOFF PASS, 31 passed, and every own check passed; the ECO's final DEF is the same byte
       for byte as that of R22

The figures of 2.1 equal those of R23. Excerpt of the 2.1 release run::

  PASS  frozen       9 of 9 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        10 of 10 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS pampanga_rsc_90_eco: 31 passed; not applicable: rebuilt, levels, faults
