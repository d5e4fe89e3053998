R31 Release 3.1 from clean checkouts
====================================

Release 3.1 and the six earlier releases were rebuilt from clean checkouts with empty build
folders. The rows of 3.1's ``--record`` run are committed alone in 3ba4c8b, so 3.1 ran from a
checkout of that commit. The earlier releases ran from a checkout of 9152a85, whose code for 1.0 to
3.0 is that of 3ba4c8b (the commits between add 3.1's path class, its report target and the rows).

Release 3.1 (checkout of 3ba4c8b)
---------------------------------

``make gating-signoff`` built 3.0's layout, then 3.1's from RTL, and gave::

    PASS  frozen       3 of 3 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS pampanga_rsc_gated: 31 passed; not applicable: rebuilt, levels, faults

with every own check passing (scan shift on all eight chains, reset unknowns, the clock check at
three corners, hold cells 0.83%, utilization 60.2%, the 16-lane latency, the model and hand-off SDC
checks with 132 of 132 rows each), the gate enables on the extracted wires, the spare check, 3.0's
floorplan table written again and matched, the floorplan check, the equivalence of the final
netlist (equivalent), the eight unit proofs and their eight narrowed copies (each ending in a
counterexample). ``make release-3.1`` then passed with nothing open (31 passed), and
``make gating-handoff`` wrote every view. The final DEFs of 3.1 and of 3.0 are those of the
working build byte for byte, so the figures of R30 hold. The second placement was not rebuilt in
this checkout.

Releases 1.0 to 3.0 (checkout of 9152a85)
-----------------------------------------

The final DEFs of 1.0, 1.1, 2.0, 2.1 and 2.2 are those of R29 byte for byte, and 3.0's that of
R28 (built in the 3.1 checkout and again in the working build with 3.1's scripts). The sign-off
targets ran two at a time:

::

    make signoff         SIGNOFF PASS pampanga_rsc: 30 passed
    make eco-signoff     SIGNOFF PASS pampanga_rsc_eco: 31 passed
    make grade-signoff   SIGNOFF PASS pampanga_rsc_90: 31 passed
    make metal-signoff   SIGNOFF PASS pampanga_rsc_90_eco: 31 passed
    make lp-signoff      SIGNOFF PASS pampanga_rsc_90_lp: 31 passed

each with every own check passing, the new gate polarity item of the clock check included. Their
``--release`` runs were not repeated: their DEFs, netlists and configurations are those of R29,
where every release run passed with nothing open, and 3.0's ``compact-signoff`` was not run again
beyond 3.0's layout.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 50da3ad, with an empty home folder, took 16 minutes 52 seconds on a
machine that ran two sign-off runs beside it, 41 passed and 0 failed. Step times: synthesis 5 s,
placement 7 s, clock tree stage 40 s, function checks of 3.1 301 s, equivalence 11 s, early
sign-off 58 s, the eight unit proofs side by side 22 s and three narrowed copies 43 s, mutant 98's
proof 61 s and its bad input 14 s, every floorplan, spare, clock budget, gate enable and placed
netlist check under 10 s, and the function checks of the earlier releases in two groups of three
side by side, 186 s and 185 s.
