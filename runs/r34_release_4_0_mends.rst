R34 Release 4.0: short references and the take of the next pair
================================================================

Two faults of the RTL, shared by releases 1.0 to 3.1, were mended in 4.0's sources, and 4.0 was
laid out again from RTL and signed off. The figures come from the working build at commit
d2d78f2 and the ``--record`` run on it (rows committed alone in c2f0852).

Faults and mends
----------------

A reference that ended at its first or second beat was taken on its credit (``taken`` grew by
one), but the input port writes a FIFO word only every second beat, so such a reference wrote only
its marker, and the marker's first tag was masked. The segment buffer acts on a marker only while a
pair fills, and a pair starts filling only on a first data word, so the marker was dropped: no bad
pair, no slot freed, nothing owed, and the credit manager's ``announced`` count stayed one below
``taken``. After twelve such references the block took no pair until a reset. ``speed/04`` tags
the marker of such a reference first, and the segment buffer counts a first-tagged marker that
meets no filling pair as a bad pair and owes one announcement for it.

The correlator requested the centre and took the next pair as soon as that pair was complete, the
enable was set and the peak unit had a free slot, which it has for most of the running pair. The
centre service samples ``centre_previous`` and reads the table at that request, so a host that
turned enable off, or changed the mode or the table before the next pair, let one more pair
through with the old settings. ``speed/05`` lets the correlator leave ``NEXT_NONE`` only while it is
idle or in the last pass of the running pair.

Tests and proofs
----------------

``speed/06`` adds two runs to the bench file. ``short_references`` sends twelve references on a
credit each, one and two beats in turn, a first beat every ten CK_SMP cycles, and checks that all
twelve credits come back, that BAD_PAIRS reads 12 and EVENTS[0] is set, and that a good pair after
them gives its result. ``early_writes`` sends pair A of index 10 and pair B of index 20 (table entry
40 x 64) back to back, and ``BINS * (PASSES - 1) - 150`` CK_CORE cycles after A's last beat (874 at
14 lanes, 618 at 16), with B complete, writes CONTROL 0x3 to 0x2, 0x1 to 0x3, or entry 20 to
-20 x 64. B must be held until enable is 1 again, centred on 40, or centred on -20. Sign-off's
bench takes twelve runs at most and the locked list has twelve, so a first ``--record`` run with
the two runs added to ``design.json`` failed its design item (``bench/runs: 14 runs (at most
12)``) and was stopped; the two run in ``make speed-mend-bench`` instead.

.. list-table:: The new runs in the simulator at 10.0 ns, seed 1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Mended, 14 and 16 lanes
     - Without the mend, 14 lanes
     - Without the mend, 16 lanes
   * - short_references
     - BENCH PASS
     - BENCH FAIL
     - BENCH FAIL
   * - early_writes, enable
     - BENCH PASS
     - BENCH FAIL
     - BENCH FAIL
   * - early_writes, centre
     - BENCH PASS
     - BENCH FAIL
     - BENCH FAIL
   * - early_writes, table
     - BENCH PASS
     - BENCH FAIL
     - BENCH FAIL

Without the mend the runs print, among others::

    upstream holds 0 credits, expected 12
    BAD_PAIRS reads 0 after 12 references of one or two beats
    EVENTS reads 00000000 after references of one or two beats, bad pair bit clear
    pair B gave its result with CONTROL enable 0
    pair B centred on 0 after the centre write, expected 40
    pair B centred on 40 after the table write, expected -20

``make speed-mend-bad`` builds the sources without ``speed/04`` and ``speed/05`` and requires each
of the four cases to fail with its own line at 14 and 16 lanes. With the mend every credit is back
14.5 CK_CORE cycles after the last reference's beat. The two runs also passed at 9.99, 10.01 and
13.333 ns, at seeds 2 to 5, early_writes at 12 and 15 lanes, and in Verilator 5.046 at 14 lanes;
the twelve locked runs pass with the patch at 10.0, 9.99 and 10.01 ns.

The quiet-lag rule on which the proof of survivor 20 rests, no lag in the 24 cycles after lag 63,
was proved on 3.1's correlator; it holds by the same proof on 4.0's (``make
proof-speed-lag-quiet``), and the short-pass copy of 4.0's correlator ends in a counterexample
(``make proof-speed-lag-quiet-bad``), both run on the working build after the record run.

In the patch proofs against 3.1 (``make proof-speed-patches``) the input port, segment buffer and
correlator now differ from 3.1, and each entry puts its mend into 3.1's copy, written apart from the
patch. All five proofs (four units, the register port on both clocks) held by k-induction in 17 s
or less. Three new bad copies take each mend back
out of 4.0's copy (``short-marker-untagged``, ``short-marker-ignored``, ``take-in-any-pass``), and
each ends in a counterexample from reset, the correlator's within 30 steps in 80 s.

Segment times
-------------

A scratch copy of the bench (not committed) measured the CK_CORE cycles between results of nine
pairs back to back, on the sources with and without the mend:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pairs
     - 14 lanes
     - 16 lanes
   * - distinct indices, mended
     - 1,280 each
     - 1,024 each
   * - one index, not dark, mended and without the mend
     - 1,316 to 1,318
     - 1,070 to 1,072

The workload, idle and same_index runs give 1,294, 1,366 and 1,308 cycles in the simulator, as
before the mend. With the mend the next pair's take comes 6 cycles after the last pass of the pair
ahead begins, and that last pass begins 302 or 303 CK_CORE cycles before ``res_valid`` rises with
the pair ahead's result at 14 lanes and 310 or 311 at 16 lanes, with the result queue empty.
Without the mend, pair B in early_writes was taken 535 cycles after A's last beat, 832 cycles
before A's result.

The same scratch copy read the TABLE_DATA acknowledge, counted as for the other registers: with the
core running a write acknowledges in the 5th CK_HOST cycle after the edge that samples ``reg_req``
and a read in the 6th (65 writes and 15 reads of the table_race run, 11 reads and 4 writes of the
registers run), and of 400 accesses with ``reg_req`` held high, pairs running, every one after the
first took the 6th (writes) or the 7th (reads).

Layout
------

Synthesis of the mended RTL at the 90% aim gave 36,653 cells (R32: 36,514), with the lanes' 17,024
cells unchanged. The flow is that of R32. The placed lane products fell to +0.355 ns, under the
+0.6 ns that the plan set at placement, although the lanes' cells are the same: the unmended
sources placed again in a folder of their own gave R32's +0.651 ns, so the placer, moved by the
changed control logic, not synthesis, took the margin. The tree stage repairs them to +0.719 ns.

.. list-table:: Worst setup slack by class at ss (``make speed-classes``)
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Class
     - Placed
     - Tree stage
     - Routed, before ECO
     - Final (router)
     - Final (sign-off)
   * - lane products
     - +0.355 ns
     - +0.719 ns
     - +0.269 ns
     - +0.267 ns
     - +0.413 ns
   * - lane accumulators
     - +0.610 ns
     - +0.694 ns
     - +0.535 ns
     - +0.558 ns
     - +0.712 ns
   * - detector
     - +0.535 ns
     - +0.751 ns
     - -0.170 ns
     - +0.251 ns
     - +0.458 ns
   * - peak unit
     - +0.517 ns
     - +0.639 ns
     - +0.218 ns
     - +0.300 ns
     - +0.553 ns
   * - correlator control
     - +1.368 ns
     - +0.988 ns
     - +1.412 ns
     - +1.412 ns
     - +1.527 ns
   * - segment buffer, other
     - +0.584, +0.923 ns
     - +1.444, +0.892 ns
     - +0.765, +0.236 ns
     - +0.765, +0.257 ns
     - +1.102, +0.413 ns

Clock trees
-----------

.. list-table:: Insertion and skew at ss (``make speed-clock-budget`` at the tree stage, the own clock check after routing)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Placement and stage
     - CK_CORE
     - CK_HOST
     - CK_SMP
   * - release, tree stage (2.9 / 2.9 / 2.4, 0.49 ns)
     - 2.81, 0.48 ns
     - 2.65, 0.02 ns
     - 1.89, 0.20 ns
   * - release, final
     - 3.19, 0.46 ns
     - 2.86, 0.03 ns
     - 2.10, 0.12 ns
   * - second (density 0.55), tree stage
     - 3.18, 0.57 ns, fails
     - 2.89, 0.02 ns
     - 1.86, 0.16 ns
   * - second, routed
     - 3.80, 0.60 ns, fails
     - 3.16, 0.05 ns
     - 2.03, 0.13 ns

The release placement keeps 0.31 ns of CK_CORE insertion margin at ss (R32: 0.23 ns), with tt
1.76 / 0.22 ns and ff 1.17 / 0.14 ns, and a crossing gap of 0.09, 0.04 and 0.02 ns at ss, tt and
ff. Its worst clock gate pin is the detector's gate at 137 ps at tt (R32: 70 ps), under 150 ps.
The second placement of the same netlist missed the tree-stage budget, and routed anyway it ended
at 3.80 ns against the limit of 3.5 ns, with its registers' mean arrival 0.26 ns later than the
release placement's at the tree stage (2.87 against 2.61 ns) and the macro pins up to 0.31 ns
after that mean. In R32 the second placement of the unmended netlist met the budget with an
insertion of 2.87 ns. The builder's tree, not the change, decides this margin; the second placement
was not signed off.

Sign-off
--------

The ``--record`` run gave SIGNOFF PASS, 30 passed, in 45 min 35 s with the own checks. Excerpt::

  PASS  design       14 of 14 items passed
  PASS  frozen       3 of 3 items passed
  PASS  slack        45 of 45 items passed
  PASS  bench        17 of 17 items passed
  PASS  power        5 of 5 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 20 (all): ... 'finish_busy && finish_step == 5'd0' stuck at 1, in the logic of u_peak.gen_forward[0].forward_load
        note: survivor 95 (control): ... 'int'(pass) * LANES + group * GROUP_LANES <= LAGS - 1' stuck at 0 ...
        note: survivor 103 (control): ... 'finish_step == 5'd0' inverted as the condition of 'if (finish_step == 5'd0) begin' ...
  PASS  goals        6 of 6 items passed
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pampanga_rsc_100: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Against R32
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R34
     - R32
   * - setup, worst (func at ss)
     - +0.414 ns, lane products
     - +0.473 ns, peak unit
   * - hold, worst (ff)
     - +0.106 ns
     - +0.100 ns
   * - setup at tt and ff; shift at ss
     - +2.531, +3.130; +3.005 ns
     - +2.777, +3.298 ns
   * - power on the workload at tt
     - 98.554 mW (macros 43.197, clock trees 16.531, registers 24.772, logic 14.055)
     - 97.575 mW
   * - standard cell area, final
     - 509,794 um2
     - 502,215 um2
   * - hold cells (crossing, macro, scan, other)
     - 2, 19, 377, 258 cells, 0.77%
     - 39, 1, 321, 241 cells, 0.72%
   * - static drop, clock pin slew at tt
     - 9.7 mV (0.54%), 114.0 ps
     - 9.6 mV, 110.8 ps
   * - macro input hold at ff
     - +0.188 ns, ``u_ref1`` ``csb0``
     - +0.178 ns
   * - utilization at the floorplan
     - 60.3% (459,697 um2)
     - 60.3% (459,413 um2)
   * - wire length
     - 2.074 m
     - 2.078 m
   * - coverage, lines and branches
     - 99.4%, 96.1%
     - 99.4%, 96.1%
   * - mutants
     - 29 of 30, 18 of 20; survivors 20, 95, 103
     - the same
   * - register gate enables
     - +1.894 ns (router's extraction)
     - +1.162 ns

The 41 register gate enables, the spare pool (560, 280 at the input pins), the floorplan table and
check, the model and hand-off SDC checks (132 of 132 rows each), the 16-lane idle latency (1,120
cycles), scan shift on all eight chains, the reset unknowns and the equivalence of the final netlist
passed in the same target, with the gate proofs and their eight narrowed copies, the patch proofs
and their four bad copies, the locked bench at 9.99 and 10.01 ns covering the whole CK_SMP period,
and the mend's tests and their bad input. Power is 0.98 mW above R32, in the logic (+0.45 mW), the
clock trees (+0.34 mW) and the registers (+0.19 mW), with 1.5% more standard-cell area on the
final database from the same floorplan area; the limit is 102 mW.

With the rows committed, ``make release-4.0`` on the working build gave SIGNOFF PASS, 31 passed,
the record item's 23 figures among them, with nothing open (35 min 37 s).

Clean checkout
--------------

From a clean checkout of d2d78f2 with an empty build folder, ``make speed-source gating-gds
speed-gds speed-views`` built 3.1's and 4.0's layouts, and the final DEFs are those of the working
build byte for byte (SHA-256 aa4dce52 for 4.0 and 9d3beba2 for 3.1 in their first eight digits).
``make speed-signoff`` then passed every own check, proof and bench of the target, and sign-off gave
29 passed with the record item failing::

  FAIL  record       22 of 23 items passed
        fail excepted_endpoints: 3160, recorded as 3164 (within 0.02)
  SIGNOFF FAIL pampanga_rsc_100 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

That checkout held R32's rows, which the record item compares; every figure of its run equals the
``--record`` run's (setup +0.41362 ns, hold +0.10637 ns, 98.554 mW). The lock item had no locked
limits beside the clone to compare.

A second clean checkout, of 695398e, which holds the rows and the quiet-lag proof, built both
layouts in 298 s with the same DEFs byte for byte. ``make speed-signoff`` and ``make release-4.0``
then ran side by side and gave::

    SIGNOFF PASS pampanga_rsc_100: 30 passed; not applicable: lock, rebuilt, levels, faults

each, the record item's 23 figures passing and the release run with nothing open (39 min 19 s).
``make speed-signoff`` went on with every own check, proof, bad copy and bench of the target
passing (36 min 27 s in all), and ``make speed-handoff`` wrote every view.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 695398e, with an empty home folder, took 10 min 19 s (618 s in
``scripts/ci.sh``), 42 passed and 0 failed, beside a ``--release`` run on the working build. The
two new steps took 2 s (the mend's runs at 14 and 16 lanes) and 4 s (the eight runs on the sources
without the mend); the patch proofs with the three mended units 19 s; the function items of 4.0's
sign-off 611 s from synthesis on, beside the rest.

What was not run
----------------

The two new runs are not in sign-off's bench, coverage or mutants, whose list of twelve runs is
full. The scratch measurements above come from a copy of the bench with monitors added, which is
not committed. The releases 1.0 to 3.1 stay as built and carry both faults.
