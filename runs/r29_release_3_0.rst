R29 Release 3.0 from clean checkouts
====================================

Release 3.0 and the five earlier releases were rebuilt from clean checkouts with empty build
folders. The rows of 3.0's ``--record`` run are committed alone in c009f7b, so the release ran from
a checkout of that commit; the earlier releases ran from a checkout of 9f8d575, whose code is that
of c009f7b (the commits between change only the 3.0 leaf load and the rows).

Release 3.0 (checkout of c009f7b)
---------------------------------

``make compact-signoff`` built the layout from RTL and gave:

::

    PASS  record       23 of 23 items passed
    SIGNOFF PASS pampanga_rsc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every own check passing (scan shift on all eight chains, reset unknowns, the clock check at
three corners, hold cells 0.63%, utilization 60.2% against 60 +- 1, the 16-lane latency of 1,121
cycles, the model and hand-off SDC checks with 132 of 132 rows each), the spare check (280 spares
within 300 um of the input pins) and the equivalence check of the final netlist (equivalent). ``make release-3.0``
then ran ``signoff run signoff/pampanga_rsc_compact.toml --release``, which passed with nothing
open (30 passed), and ``make compact-handoff`` wrote every view: GDS, LEF, netlist, Liberty of
``func`` and ``shift`` at ss, tt and ff, SPEF of each corner, the hand-off SDC of both modes at each
corner and for the models. The final DEF and netlist are those of the working build of R28 byte for
byte, and the release run's figures are R28's: 97.750 mW, setup +0.404 ns, hold +0.060 ns, static
drop 9.5 mV, clock pin slew 121.6 ps, die 4,640,579 um2, wire 2.035 m.

Releases 1.0 to 2.2 (checkout of 9f8d575)
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Release
     - Target
     - Result
   * - 1.0
     - ``make signoff``
     - SIGNOFF PASS, 30 passed, and every own check
   * - 1.1
     - ``make eco-signoff``
     - SIGNOFF PASS, 31 passed, and every own check
   * - 2.0
     - ``make grade-signoff``
     - SIGNOFF PASS, 31 passed, every own check and the spare check
   * - 2.1
     - ``make metal-signoff``
     - SIGNOFF PASS, 31 passed, every own check, the spare check with the taken list, the wiring
       check, the patch proof and the equivalence check
   * - 2.2
     - ``make lp-signoff``
     - SIGNOFF PASS, 31 passed, every own check, the spare check and the equivalence check

The final DEFs of all five are byte for byte those of a clean checkout of bdf4317, the last commit
of release 2.2, built in the same way at the start of the 3.0 work; a checkout of fe194ac, the
first commit that touched the shared floorplan and clock tree scripts, matched them as well.

The release targets of the earlier releases ran in the same checkout, whose layouts were built.
A first attempt with all five side by side ran out of memory: the kernel stopped the router
sessions of three routing checks and the parser of a fourth run, so those runs ended in errors
that say nothing about the designs, and they were stopped and started again two or three at a
time. Then every release run passed with nothing open:

::

    make release-1.0   SIGNOFF PASS pampanga_rsc: 30 passed
    make release-1.1   SIGNOFF PASS pampanga_rsc_eco: 31 passed
    make release-2.0   SIGNOFF PASS pampanga_rsc_90: 31 passed
    make release-2.1   SIGNOFF PASS pampanga_rsc_90_eco: 31 passed
    make release-2.2   SIGNOFF PASS pampanga_rsc_90_lp: 31 passed

Five sign-offs of this block side by side need more than the machine's 48 GB; two or three fit.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ad9b89d, with an empty home folder, took 13 minutes 48 seconds:
36 steps passed and none failed. Its flow part is now 3.0's (synthesis to the clock tree stage,
function, equivalence, early sign-off, floorplan, pins, utilization, spares, tree-stage clock
budget and the own checks on the placed netlist, each with its bad input), with 2.2's model and
gate mutant checks, the proof of mutant 98 and its bad input (56 and 13 s), and the lock, design
and bench checks of 1.0 to 2.2 side by side.
