Runs
====

Each run that decided something has its own record. Timing figures are at ss in ``func`` unless
the cell says otherwise, and the hold figure is the worst over the corners and modes that the run
measured. From R04 on they come from extraction with the sign-off rules, R07 and R08 from
sign-off's slack check. Every figure that touches an SRAM pin rests on the macro's typical model
and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 13 19 13 9 14 9 8 14

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Cells or cell area
   * - R01
     - 3628dd8, 1eeef5f
     - synthesis
     - +0.05 ns at 10 ns, synthesis estimate
     - not measured
     - not measured
     - not measured
     - not measured
     - 34,778 cells at 14 lanes
   * - R02
     - c497f74
     - placement
     - +0.39 ns, ideal clocks
     - 0
     - not measured
     - not measured
     - not measured
     - 2,782,810 um2 with the macros
   * - R03
     - 5417c91
     - early sign-off on placement
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - R04
     - before 2b7336d
     - clock tree
     - not measured
     - not measured
     - -1.306 ns before repair
     - not measured
     - not measured
     - 465,620 um2
   * - R05
     - before 2b7336d
     - routing, extraction
     - -0.938 ns
     - -28.6 ns
     - +0.087 ns (ff)
     - none
     - 0
     - 463,869 um2
   * - R06
     - before 2b7336d
     - routing, extraction
     - +0.104 ns
     - 0
     - +0.105 ns (ff)
     - none
     - 0
     - 467,192 um2
   * - R07
     - before 2b7336d
     - routing, sign-off slack, electrical, clocks
     - +0.559 ns
     - 0
     - -0.101 ns (shift, tt)
     - none
     - 0
     - 469,200 um2
   * - R08
     - flow of 2b7336d
     - final database, sign-off slack, electrical, clocks
     - +0.464 ns
     - 0
     - +0.067 ns (shift, ff)
     - none
     - 0
     - 474,982 um2
   * - R09
     - before 8472073
     - final database, sign-off slack, electrical, clocks
     - +0.547 ns
     - 0
     - +0.070 ns
     - none
     - 0
     - not measured
   * - R10
     - 7440c54, database of R08
     - full sign-off
     - +0.464 ns
     - 0
     - +0.067 ns (shift, ff)
     - none
     - 0, and 102 npc.2 markers in the kit's DRC
     - 475,022 um2
   * - R11
     - flow of 0f0f68a
     - final database, own clock check, sign-off clocks
     - not recorded
     - not recorded
     - not recorded
     - none
     - not recorded
     - not recorded
   * - R12
     - fea1d29
     - full sign-off
     - +0.323 ns (sign-off, worst)
     - 0
     - +0.088 ns (sign-off, worst)
     - none
     - 0
     - 462,601 um2
   * - R13
     - 4eb5ba1
     - full sign-off, PASS, not kept (leaf split on data nets)
     - +0.349 ns (sign-off, worst)
     - 0
     - +0.066 ns (shift, ff)
     - none
     - 0
     - 472,647 um2
   * - R14
     - 270e261, flow of 24d18b5
     - full sign-off from an empty build folder
     - +0.329 ns (sign-off, worst)
     - 0
     - +0.065 ns (shift, ff)
     - none
     - 0
     - 476,572 um2
   * - R15
     - f4e7cc1
     - release: clean checkout, sign-off, hand-off, release run
     - +0.329 ns (sign-off, worst)
     - 0
     - +0.065 ns (shift, ff)
     - none
     - 0
     - 476,572 um2
   * - R16
     - d1954cd, ECO of release 1.1
     - functional ECO on the R15 database, full sign-off of the ECO configuration
     - +0.328 ns (sign-off, worst)
     - 0
     - +0.065 ns (shift, ff)
     - 7 at the patch's first global route pass, then none
     - 0
     - 477,020 um2
   * - R17
     - c01ed8f
     - release 1.1: clean checkout, both sign-offs, ECO hand-off, release run
     - +0.328 ns (sign-off, worst)
     - 0
     - +0.065 ns (shift, ff)
     - as R16
     - 0
     - 477,020 um2
   * - R18
     - db26693
     - release 2.0: 1.1 RTL at 11.111 ns, synthesis and placement
     - +0.131 ns at 11.111 ns, ideal clocks
     - not measured
     - not measured
     - not measured
     - not measured
     - 440,970 um2 at the floorplan
   * - R19
     - db26693
     - release 2.0: closure steps to placement
     - +0.637 ns, ideal clocks
     - 0
     - not measured
     - not measured
     - not measured
     - 454,944 um2 at the floorplan
   * - R20
     - d257b67 to ddf4157
     - release 2.0: layouts, spare cells, clock tree tries
     - +0.137 ns (flow's extraction, try g)
     - 0
     - +0.113 ns (flow's extraction, ff)
     - not measured
     - 0
     - 494,425 um2 (try g)
   * - R21
     - 79ed25a, 9db7705
     - release 2.0: full sign-off and own checks, figures recorded
     - +0.383 ns (sign-off, worst)
     - 0
     - +0.078 ns (shift, ff)
     - not measured
     - 0
     - 494,425 um2
   * - R22
     - 9db7705
     - releases 1.0, 1.1 and 2.0: clean checkout, all three sign-offs, grade release run and
       hand-off
     - as R21
     - 0
     - as R21
     - not measured
     - 0
     - as R21
   * - R23
     - 7b82701
     - release 2.1: metal-only change on the 2.0 database, sign-off with its record
     - +0.383 ns
     - 0
     - +0.078 ns, shift at ff
     - 0 (scratch route of 29 nets)
     - 0
     - 494,425 um2, no cell added or changed
   * - R24
     - 3637b12
     - releases 1.0, 1.1, 2.0 and 2.1: clean checkout, all four sign-offs, 2.1 release run and
       hand-off
     - as R23
     - 0
     - as R23
     - not measured
     - 0
     - as R23
   * - R25
     - 7b82701
     - release 2.1: power by class, unit and macro port, read from its sign-off run
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - as R23
   * - R26
     - d77e423, ba8523c
     - release 2.2: gated macro port clocks, layout from RTL, sign-off with its record
     - +0.242 ns, recovery in shift; func +0.300 ns
     - 0
     - +0.071 ns, shift at ff
     - not measured
     - 0
     - 497,492 um2
   * - R27
     - ba8523c, d77e423
     - releases 1.0 to 2.2: clean checkouts, all five sign-offs, 2.2 release run and hand-off
     - as R26
     - 0
     - as R26
     - not measured
     - 0
     - as R26
   * - R28
     - 298148a, c009f7b
     - release 3.0: compact outline, layout from RTL, three leaf limits, second placement, sign-off
       with its record
     - +0.404 ns
     - 0
     - +0.061 ns, shift at ff
     - 0 over the real capacity (39 edges over the adjusted)
     - 0
     - 494,274 um2
   * - R29
     - c009f7b
     - releases 1.0 to 3.0: clean checkouts, all six sign-offs, 3.0 release run and hand-off
     - as R28
     - 0
     - as R28
     - as R28
     - 0
     - as R28
   * - R30
     - 9152a85, 3ba4c8b
     - release 3.1: CK_HOST chain on the check's figure, 41 register gates, tree stage of two
       placements, second placement routed, sign-off with its record
     - +0.462 ns, shift at ss
     - 0
     - +0.097 ns at ff
     - 0 over the real capacity (28 edges over the adjusted)
     - 0
     - 503,781 um2
   * - R32
     - 498bd0e, 4fcc04c
     - release 4.0: the 3.1 RTL placed at 10 ns at two synthesis aims, tree stage of two
       placements, second placement routed, sign-off with its record
     - +0.473 ns, func at ss
     - 0
     - +0.100 ns at ff
     - 0 over the real capacity (21 edges over the adjusted)
     - 0
     - 502,215 um2
   * - R34
     - d2d78f2, c2f0852
     - release 4.0 with the mended RTL: placed, tree stage of two placements, second placement
       routed, sign-off with its record, clean checkout of d2d78f2
     - +0.414 ns, func at ss
     - 0
     - +0.106 ns at ff
     - 0 over the real capacity (14 edges over the adjusted)
     - 0
     - 509,794 um2

Cell areas from R04 on are standard cells without the macros. R08 gives the second of its two runs.
R11 rebuilt the layout with the trunk and leaf clusters of 40 sinks over 120 um: its clock pin
slew passed at tt, and the own clock check failed CK_CORE insertion at 4.13 ns and CK_HOST at
3.97 ns (ss). Its record is the left column of the table in the R12 record; its slack and area
were not written down.
R12 failed only the clock pin slew at tt. R13 passed on trees whose leaf split had also copied
data-path drivers, and R14, on the corrected flow, is the closing run. R15 rebuilt it from a clean
checkout for release 1.0. R16 is the ECO of release 1.1 on that database, with the same locked
limits and its own frozen table, and R17 rebuilt both releases from a clean checkout.
R18 to R22 are release 2.0, the 90 MHz grade: R18 placed the 1.1 RTL at 11.111 ns, R19 closed
timing at placement by RTL patches and synthesis figures, R20 built the layouts with the spare
pool and tried seven clock tree variants, R21 is the grade's sign-off, and R22 rebuilt all three
releases from a clean checkout.
R23 and R24 are release 2.1: R23 is the metal-only change that adds REVISION from the spare
cells, with its sign-off, and R24 rebuilt all four releases from a clean checkout.
R25 to R27 are release 2.2: R25 read the power of 2.1 before the fixes, R26 is the layout with
gated macro port clocks and its sign-off, and R27 rebuilt all five releases from clean checkouts.
R28 and R29 are release 3.0: R28 is the compact layout with its clock trees, second placement and
sign-off, and R29 rebuilt all six releases from clean checkouts.
R30 and R31 are release 3.1: R30 is the layout with gated register clocks, its two placements and
sign-off, and R31 rebuilt all seven releases from clean checkouts.
R32 and R33 are release 4.0: R32 is the 100 MHz layout with its class reports, two placements and
sign-off, and R33 rebuilt release 4.0 and the earlier layouts from clean checkouts. R34 is 4.0
laid out again with the mends of short references and of the next pair's take, with its sign-off
and clean checkout.
