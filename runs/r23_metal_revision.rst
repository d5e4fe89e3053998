R23 Release 2.1: REVISION as a metal-only change
================================================

We added the REVISION register (0x2C, 0x0000_0201) to the routed database of release 2.0 from its
spare cells, with no cell added, removed, moved or resized, and routed only the nets that the
patch changes. The figures come from the working build at commit 7b82701, whose ``--record`` run
gave SIGNOFF PASS, 30 passed (recorded in 57683ae), after ``make metal-signoff`` had passed every
own check; R24 repeated them from a clean checkout.

Patch
-----

``scripts/metal_patch.py`` compared the grade's synthesized netlist with that of the patched RTL:
8,855 D ends by random patterns, the 229 in ``u_regs`` by the SMT solver. Only
``u_regs.read_data_xing[0]`` and ``[9]`` change, and the solver proved that each new D function is
the old one ORed with a plain read at 0x2C (``reg_req``, not ``reg_ack``, not
``table_request_xing``, not ``reg_write``, ``reg_addr`` 0x2C), twelve literals. The term is a tree
of six nor2 and four nand2, whose two last outputs feed an a21o on each bit, with the old D net as
its B1. The ports are tapped after their input buffers. After the patch stage the same step proved
the patched database's netlist equal to the patched RTL's at every D end in ``u_regs`` and by
patterns elsewhere, and the equivalence checker and sign-off's ``equiv`` and ``rtl`` proved the final netlist.

Each gate took the free spare of its type in the crossing fence nearest the mean of its pins
(``flow/metal_patch.tcl``, two passes, and-or gates first). Distances are from the spare to the
mean of its nets' other pins and to the farthest of them.

.. list-table::
   :header-rows: 1
   :widths: 18 24 22 18 18

   * - Gate
     - Spare
     - Place (um)
     - To the mean
     - Farthest pin
   * - nor2 address 7, 6
     - spare_crossing_nor2_1
     - 2531.15, 77.52
     - 46.5 um
     - 74.1 um
   * - nor2 address 4, 1
     - spare_crossing_nor2_0
     - 2524.71, 74.80
     - 44.5 um
     - 74.0 um
   * - nor2 address 0, write
     - spare_crossing_nor2_5
     - 2555.53, 91.12
     - 26.5 um
     - 79.9 um
   * - nor2 ack, table request
     - spare_crossing_nor2_6
     - 2579.91, 85.68
     - 13.8 um
     - 70.8 um
   * - nand2 address 5, 3
     - spare_crossing_nand2_1
     - 2538.51, 74.80
     - 24.1 um
     - 64.6 um
   * - nand2 address 2, request
     - spare_crossing_nand2_4
     - 2559.67, 88.40
     - 26.2 um
     - 78.4 um
   * - nor2 of the two nand2
     - spare_crossing_nor2_4
     - 2551.85, 91.12
     - 7.6 um
     - 21.1 um
   * - nand2, first pair
     - spare_crossing_nand2_0
     - 2532.07, 72.08
     - 17.4 um
     - 56.7 um
   * - nand2, second pair
     - spare_crossing_nand2_5
     - 2565.65, 88.40
     - 8.3 um
     - 20.7 um
   * - nor2, last level
     - spare_crossing_nor2_7
     - 2586.35, 88.40
     - 36.5 um
     - 56.7 um
   * - a21o, bit 0
     - spare_crossing_a21o_1
     - 2565.65, 93.84
     - 17.2 um
     - 62.9 um
   * - a21o, bit 9
     - spare_crossing_a21o_0
     - 2537.59, 77.52
     - 4.1 um
     - 56.2 um

The twelve spares come from three clusters (ties ``spare_crossing_low_0``, ``_2`` and ``_3``);
``dont_touch`` was cleared on them and their tie nets only, and set again on every other spare and
tie from the list that the patch stage writes, since DEF keeps none. ``build/metal/flow/
metal_spares.txt`` lists the taken spares with their new nets; ``make metal-spares-check`` passes
with it (12 taken, 548 free), fails without it, and ``spares-check-taken-bad`` fails on its two bad
inputs.

Nets and masks
--------------

The scratch session (``flow/metal_route.tcl``) read the patched DEF, made each of the 41,349 other
nets special with its 755,202 shapes, and routed the 29 changed nets on met1 to met3 in about four
seconds with no router violation and no antenna fault. ``scripts/metal_splice.py`` put their
wiring into the patched DEF, and the final stage built the database from it.

- Nets changed, 29 as derived from the patch before routing: 12 new, 12 tapped literal nets, 2 old
  D nets and 3 tie nets. Sign-off's ``nets_rerouted`` is 29, its goal 29.
- Clock nets whose wiring differs from 2.0: 0 of 742 (``make metal-wiring-check``; its two bad
  inputs, a moved point of a CK_HOST leaf and a met4 segment on a patch net, fail it).
- Masks changed: li1 and mcon (the via pads at the cell pins), met1, via, met2, via2 and met3.
  Held: via3, met4, via4 and met5, which sign-off's ``[frozen]`` ``layers`` found unchanged, with
  ``base_layers`` and ``clock_tree`` at 0 changes. Wire length grew by 746 um and vias by 132.

Timing against 2.0
------------------

Sign-off's figures, 2.0 (R21) and 2.1, in ns:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - Setup 2.0
     - Setup 2.1
     - Hold 2.0
     - Hold 2.1
   * - func ss
     - +0.3833
     - +0.3833
     - +0.4409
     - +0.4409
   * - func tt
     - +3.1081
     - +3.1082
     - +0.2295
     - +0.2295
   * - func ff
     - +3.6321
     - +3.6319
     - +0.1098
     - +0.1098
   * - shift ss
     - +4.7742
     - +4.7617
     - +0.3982
     - +0.3982
   * - shift tt
     - +7.1535
     - +7.1483
     - +0.1606
     - +0.1606
   * - shift ff
     - +8.1452
     - +8.1424
     - +0.0781
     - +0.0781

New paths, from the flow's extraction with the sign-off rules (``func``): setup through the term
+8.24 ns at ss (``reg_addr[4]`` to ``read_data_xing[9]``), hold +1.08, +0.51 and +0.30 ns at ss,
tt and ff (``reg_addr[5]`` and ``reg_req`` to ``read_data_xing[0]``). The old paths through the a21o
lost 0.68 ns of setup at ss (+6.06 to +5.38 ns) and gained 0.06 ns of hold at ff (+0.30 to +0.37
ns). No hold or slew fix was needed.

Clocks, measured again on the final database (own clock check, sign-off's rules): CK_CORE insertion
3.46 / 1.95 ns at ss / tt and skew 0.56 ns, as in 2.0; CK_HOST insertion 3.19 ns at ss (3.18 in 2.0)
and crossing gap 0.06 ns (0.07). Sign-off's mean CK_HOST arrival rose by 12 ps at ss, 7 at tt and 4
at ff: no clock wire moved, but the new wires beside the CK_HOST leaves add coupling. The clock pin
slew at tt stays 132.8 ps; hold cells 0.73% by the own hold check (crossing 10, macro 0, scan 328,
other 240), power 134.9 mW and static drop 19.2 mV (1.07%), all as in 2.0.

Function
--------

The bench patch keeps the twelve runs and every first access after a reset. The changed
expectations: every run reads REVISION as the second access after the power-up reset; in
registers the read of 0x2C gives 0x0000_0201, the unlisted address read and write move to 0x30,
a write to 0x2C is acknowledged with 0 on ``reg_rdata`` and leaves REVISION, and 0x2D, 0x2E, 0x3C,
0x6C and 0xAC read 0; REVISION is read each pass while RESULTS counts, second after the table write
of a core reset and after the STATUS read of both release phases; reset_smp, reset_core and
reset_host read it during and second after each reset, after the first-cycle TABLE_DATA or CONTROL
access; lost_measurement reads it after its STATUS watch. Coverage 99.4% of lines and 98.5% of
branches; mutants 30 of 30 and 18 of 20 in control logic (one more proved equivalent), the locked
bench alone 29 of 30; the one mutant drawn in the new decode (8, a bit of the value inverted) is
caught by registers. The bench figures moved by a cycle with the extra reads: idle latency overhead
87 (88 in 2.0), same-index overhead 29 (28).

What failed on the way
----------------------

- The scratch session first stopped writing its DEF: the held nets' patch shapes cannot be written
  as special wires (ODB-0465). The session now writes only the routed nets' wiring.
- The wiring check's held-layer bad input first passed, since a new net was not counted by layer.
- The first release pass from a clean checkout (R24) lost the 2.1 sign-off to two make runs that
  wrote one content stamp at once; stamps now use a temporary file for each make.

Excerpt of ``make metal-signoff``::

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        10 of 10 items passed
  SIGNOFF PASS pampanga_rsc_90_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  spare check PASS
  wiring check PASS
  patched database equals the patched RTL's netlist at every compared end
