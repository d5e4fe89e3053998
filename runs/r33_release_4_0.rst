R33 Release 4.0 from clean checkouts
====================================

Release 4.0 and the seven earlier releases were rebuilt from clean checkouts with empty build
folders. The rows of 4.0's ``--record`` run are committed alone in 4fcc04c, so 4.0 ran from a
checkout of that commit. The earlier releases ran from a checkout of 38730c0, whose code for 1.0 to
3.1 is that of 4fcc04c (the commits between add 4.0's make rules, scripts, proofs, documents and
CI, and change 3.1's proof script only by moving its top-level code into a function).

Release 4.0 (checkout of 4fcc04c)
---------------------------------

``make speed-source gating-gds speed-gds speed-views`` built 3.1's layout, then 4.0's from RTL, in
7 min 14 s. The final DEFs of 4.0 and 3.1 are those of the working build byte for byte (SHA-256
1257bb73 and 9d3beba2 in their first eight digits), so the figures of R32 hold. Then
``make speed-signoff`` and ``make release-4.0`` ran side by side and gave::

    PASS  frozen       3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS pampanga_rsc_100: 31 passed; not applicable: rebuilt, levels, faults

each, the release run in 44 min 50 s and with nothing open. ``make speed-signoff`` went on with
every own check passing (scan shift on all eight chains, reset unknowns, the clock check at three
corners, hold cells 0.72%, utilization 60.3%, the 16-lane latency of 1,120 cycles, the model and
hand-off SDC checks with 132 of 132 rows each), the 41 register gate enables on the extracted wires
(+1.162 ns worst), the spare check, the floorplan table of 3.0 written again from 3.1's final DEF and
matched, the floorplan check, the equivalence of the final netlist (equivalent), the eight gate
proofs and their eight narrowed copies, the patch proofs of the register port and the ``owed`` copy,
and the locked bench at 9.99 and 10.01 ns, every case passing, each run covering CK_CORE's phase
against CK_SMP from 0 to 9.99 ns. It ended after 53 min 24 s, and ``make speed-handoff`` wrote every
view (GDS, netlist, LEF, Liberty, SPEF and SDC by mode and corner, and the model SDCs). The second
placement was not rebuilt in this checkout.

Releases 1.0 to 3.1 (checkout of 38730c0)
-----------------------------------------

``make gds eco-gds grade-gds metal-gds lp-gds compact-gds gating-gds`` took 20 min 48 s, and the
final DEFs of 1.0, 1.1, 2.0, 2.1, 2.2, 3.0 and 3.1 are those of R31 byte for byte (SHA-256
ab0fbb2a, 1fe87f31, 9a1c02bb, c4df177d, 71d772f9, 9f6dd708 and 9d3beba2 in their first eight
digits); 3.1's is also the one that the 4.0 checkout built for 4.0's frozen check.

The sign-off targets of 3.1, 3.0, 2.2 and 2.1 ran in this checkout, each with its own checks::

    make gating-signoff    SIGNOFF PASS pampanga_rsc_gated: 31 passed
    make compact-signoff   SIGNOFF PASS pampanga_rsc_compact: 30 passed
    make lp-signoff        SIGNOFF PASS pampanga_rsc_90_lp: 31 passed
    make metal-signoff     SIGNOFF PASS pampanga_rsc_90_eco: 31 passed

3.1's with the gate enables, spare, floorplan and equivalence checks and its eight unit proofs with
their narrowed copies. A first pass of the 3.0, 2.2 and 2.1 runs stopped when the machine's disk
filled up (write errors in their LVS, frozen and placement items, not findings about the design);
they were run again once space was freed, and the results above are those runs. The sign-offs of
2.0, 1.1 and 1.0 were not repeated: their DEFs, netlists and configurations are those of R31,
where they passed, and their function checks (lock, design, bench) pass in CI. No ``--release``
run of 1.0 to 3.1 was repeated, for the same reason.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 89718ac, with an empty home folder, took 12 minutes 9 seconds (728 s
in ``scripts/ci.sh``) on a machine that ran two sign-off runs beside it, 40 passed and 0 failed.
4.0's part: source 1 s, synthesis 9 s, placement 21 s, clock tree stage 50 s, outline 12 s,
equivalence 15 s, early sign-off 67 s, the eight gate proofs side by side 22 s and two narrowed
copies 4 s, the patch proofs 3 s, every floorplan, spare, clock budget, gate enable and placed
netlist check 2 to 15 s, and the function items of 4.0's sign-off (lock, design, bench, coverage,
mutants) 620 s from synthesis on beside the rest. The earlier releases' part beside it: the six
patched copies 1 s each, then three groups of three side by side, 150 to 216 s, 238 to 259 s, and
153 to 247 s (3.1's function checks, 3.1's gate proofs with three narrowed copies and the proof of
survivor 20, 2.2's model checks and gate mutants with mutant 98's proof). The first CI run, on
498bd0e, had the 4.0 function items after the clock tree stage at 4 threads: 990 s of a 1,287 s run
(38 passed, 0 failed), which the second run's order and 8 threads cut to 620 s.
