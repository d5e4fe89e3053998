R16 Release 1.1, the credit fix as an ECO
=========================================

Release 1.1 corrects the credit of a reference that arrives in the place of a measurement
(*Pampanga-RSC design review*, DR-26) and a one-cycle credit hole found while its bench case
was written (DR-27). The change is an ECO on the routed database of release 1.0. The RTL,
bench and flow of 1.0 stay as they are, and ``make gds`` still rebuilds the 1.0 database
byte for byte (same DEF in the R17 clone). The RTL and bench changes are the patches in
``eco/``, which ``make eco-source`` applies to a copy.

Cause and fix
-------------

In 1.0 a first beat with ``in_type`` 0 where a measurement is due was taken as that
measurement, spent no credit, and sent the next measurement to the protocol error count. An
upstream that counts one credit a reference then held one credit fewer than the block
counted. In 1.1 every first beat with ``in_type`` 0 spends a held credit. In the place of a
measurement it ends the waiting pair bad and starts a dropped pair, whose credit comes back at
once since it takes no slot. A new state marks the place of a dropped pair's measurement, so
a reference there is seen too. The second fix makes a beat that arrives at the edge that
raises ``in_credit`` find the credit count less that pulse (``held > in_credit``).

The bench's new run ``lost_measurement`` was run on the 1.0 RTL first, where it must fail::

  BENCH FAIL at 183955.9 ns in lost_measurement: upstream holds 5 credits, expected 12
  BENCH FAIL at 184356.9 ns in lost_measurement: register 1c reads 00000000, expected 00000008 (mask 0000ffff)
  BENCH FAIL at 184436.9 ns in lost_measurement: register 20 reads 00000006, expected 00000000 (mask 0000ffff)

The credit-edge case, one-beat references without a credit in every cycle across four grants,
failed on the patched RTL without the second fix and passes with it::

  BENCH FAIL at 570241.8 ns in lost_measurement: upstream holds 1 credits, expected 0
  BENCH FAIL at 570322.8 ns in lost_measurement: credits held 1 + occupied slots 12 exceed 12
  BENCH FAIL at 802449.7 ns in lost_measurement: upstream holds 13 credits

The errors run's measurement with ``in_type`` 0 now counts a dropped pair, which takes the
lone measurement after it, so that measurement no longer counts as a protocol error.

The patch
---------

Synthesis of the patched copy with the released script gave 34,639 logic cells (1.0: 34,786),
944 of them in ``u_input``. Synthesis optimises across the units, so half of the block's
register ends differ in structure between the two netlists though few differ in function.
``scripts/eco_patch.py`` compares every end (register and macro input pins, outputs) of the
two netlists. The 1,958 ends of ``u_input`` are decided by the SMT solver, the rest by random
patterns, and a change outside ``u_input`` stops the patch.

- 703 register pins changed function: ``state``, ``position``, ``pair_index``, ``held``,
  ``taken``, the dropped-pair count, and the input FIFO's write pointer and the enables of
  its eight words of 78 bits, since a one-beat reference at the credit edge now writes no
  marker.
- Their fan-in cones, 258 cells over 80 register outputs, were copied from the patched
  netlist. Registers keep their names. The 270 cells of the old cones were swept.
- No spare cells exist in 1.0, so this is an all-layer ECO. The new cells took free sites
  near the mean of their pins, with every 1.0 cell locked. Repair then added 31 buffers,
  chiefly for the eight word enables, while every 1.0 cell was kept from resizing.

The first version of the patch found its changed ends by random patterns alone. Before the
credit-edge fix it found 23 ends and copied 155 cells, and the sign-off's equivalence check
passed. After that fix the patterns missed some bits of ``pair_index``, ``taken`` and two
words' enables, which change only when a count is at one during a credit pulse, so the ends
of the patched unit are now proved. The first placement put each new cell at the mean of
its 1.0 neighbours alone. A nor3_1 then drove 0.12 pF across the port (setup -2.1 ns at ss
before repair). The cells now also follow each other for twenty rounds, and repair repeats on
its own extraction while a path misses:

::

  after the patch   ss_100C_1v60 setup WNS -27.191 TNS -15026.022, hold WNS 0.464
  before round 2    ss_100C_1v60 setup WNS 0.095 TNS 0.000, hold WNS 0.464
  5_3_eco_shift     nothing to repair in round 1

Sign-off of the ECO
-------------------

``signoff run signoff/pampanga_rsc_eco.toml -j 12 --record`` on the ECO's final database,
with all three patches::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       6 of 6 items passed
  PASS  goals        9 of 9 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 99 (control): rsc_peak_unit.sv:246: 'finish_step == 5'd0' inverted ...
  SIGNOFF PASS pampanga_rsc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table keeps placement, clock trees, pins, pin order and outline of the 1.0 final
database, with the 270 swept cells under ``except``. Its figures are the ECO's targets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (R14)
     - Release 1.1 (R16)
     - Target
   * - cells added, removed, moved, resized
     - --
     - 289, 270, 0, 0
     - at most 289, 270, 0, 0
   * - nets rerouted
     - --
     - 716
     - counted, at most 716
   * - setup, ``func``, ss / ff
     - +0.329 / +4.445 ns
     - +0.328 / +4.403 ns
     - >= 0
   * - setup, ``shift``, ss / ff
     - +4.334 / +7.973 ns
     - +4.331 / +7.972 ns
     - >= 0
   * - hold, ``func``, ss / ff
     - +0.441 / +0.095 ns
     - +0.441 / +0.095 ns
     - >= 0
   * - hold, ``shift``, ss / ff
     - +0.361 / +0.065 ns
     - +0.361 / +0.065 ns
     - >= 0
   * - hold cells by cause, flow's count
     - crossing 4, macro 0, scan 351, other 140
     - the same cells
     - < 8% of cell area
   * - standard-cell area
     - 476,572 um2
     - 477,020 um2
     - --
   * - power, workload at tt
     - 116.3 mW
     - 116.4 mW
     - --
   * - static drop, worst rail
     - 15.9 mV (0.88%)
     - 15.9 mV (0.88%)
     - 3%
   * - DRC, LVS, antenna
     - clean
     - clean
     - clean

The 716 rerouted nets include neighbours of the new wires that global routing moved where it
met overflow (7 at the first pass, none after it). The 1.0 hold cells all stand, since no swept
cone held one. The mutants check caught mutant 28 of the 1.0 survivors with the new table
sweep and the strict SRAM model (*Pampanga-RSC design review*, section "Surviving mutants").

Other work of the release
-------------------------

- Timing models and the hand-off SDC were optimistic against the flat block. Both are now
  compared per port group with ``make model-check`` and ``make sdc-check``, which pass on the
  1.0 and the 1.1 databases (*Pampanga-RSC integration notes*, section "Hand-off views").
- The own clock check judges the clock gates' clock pins: 0.136 ns worst at tt of 22 pins.
- ``make extremes-lanes`` ran the window-end case at 12, 14, 15 and 16 lanes: all pass, in
  about 0.6 s each. An RTL copy with the DR-10 fix undone fails at 12, 14 and 15 lanes.

What went unchecked
-------------------

- The patch generator decides ends outside ``u_input`` by random patterns only. The sign-off's
  equivalence check proves every end of the ECO netlist against the patched netlist.
- The credit-edge case depends on re-grant periods of three cycles with the fix and two without,
  read from the RTL. It covers every phase of both with four stream ends.
- Sign-off reads the ECO's layout flat, as for 1.0. The weaknesses of the R14 record stand.
