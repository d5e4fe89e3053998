==========================
Pampanga-RSC design review
==========================

Before design work the plan of the block was checked case by case, with areas and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each row below is a fault shown with a
concrete failing case, and the fix is now part of *Pampanga-RSC specification*. DR-14 to
DR-18 were found on a second reading of the plan, after the first fixes. DR-19 arose
with the RTL of the result and register ports. DR-20 to DR-25 come from a separate
review of the clock trees of R13 (inverter stages, leaves sized from the slew limit),
worked case by case from the requirements and the specification alone. DR-26 is the
defect that release 1.1 corrects, and DR-27 was found while its bench case was
written. DR-28 to DR-32 come from the review of the plan of release 2.0, the 90 MHz grade,
DR-M1 to DR-M5 from that of release 2.1, the metal-only change that adds REVISION, DR-P1
to DR-P3 from that of release 2.2, the power recovery with gated macro port clocks, DR-C1
to DR-C5 from that of release 3.0, the compact derivative, DR-E1 to DR-E7 from that of
release 3.1, the register clock gates on the compact derivative, and DR-S1 to DR-S9 from that of
release 4.0, the 100 MHz grade of 3.1. DR-S10 and DR-S11 are the two defects of the RTL of
releases 1.0 to 3.1 that release 4.0 mends.

The last column names the testbench runs (workload, idle, same_index, reset_smp,
reset_core, reset_host, errors, registers, table_race, extremes) and the flow runs
(R01 to R14 in ``runs/``) that cover each case. Every bench run checks each result
bit for bit against the reference model, and ends by checking the counters and that
every credit has come back. What has not been run is named as such. The full
sign-off R14 passed on the final database. Rows that name only an earlier run keep that
run's figures, and the sign-off checks behind them passed again in R14.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-01
     - A CK_SMP reset with seven pairs queued clears one end of the freed-slot count
       while the other holds 13, so the credit manager sees too many free slots and
       the ring overflows. The FIFO pointers jump by two bits and stale words can be
       read. A core reset alone can add three credits.
     - high
     - Both ends of each crossing are cleared on a reset of either domain (see
       DR-14). The credit manager counts the credits held upstream, reset by
       ``RST_SMP_N`` only, and grants only for free slots that no held credit covers.
     - reset_smp and reset_core, each with a reset in mid-traffic. The bench fails
       when the upstream holds more than twelve credits and checks the exact credit
       count once the block is idle. The occupied slots are not visible to it.
   * - DR-02
     - A core reset during the first 100 bins of a reference leaves the other 156
       stored as a short reference with stale words, and its credit is granted
       twice. A credit or a result can also pass in the synchronizer window after a
       reset asserts.
     - high
     - A pair is dropped whole once its first beat is dropped. Every credit granted
       is counted in the held count, which a core reset keeps. The result queue sits
       on the CK_HOST side and is reset only with CK_HOST.
     - reset_core, with the reset inside a measurement and a result handshake under
       way, and reset_host, with the reset just after a handshake
   * - DR-03
     - Two consecutive pairs of one index, with the entry at 0 and true shifts of
       +30 and then +40. The second pair reads the table before the first has
       written it, centres on 0 and reports +31 at the window end instead of +40.
     - high
     - On an index match with the pair ahead, the peak unit waits for its final
       maximum and forwards the centre.
     - same_index, with back-to-back pairs on one index and steps of 40 and -35
       bins
   * - DR-04
     - Under sustained load a freed slot is refilled about 21 cycles later, while its
       old pair still needs its index and energies for about 45 cycles. The old pair
       is reported under the new index with quality 0xFFFF.
     - high
     - The index and both energies are copied into the correlator and peak unit
       when the pair starts.
     - workload, with an upstream that sends on every credit at once and 12 pairs
       over random and repeated indices
   * - DR-05
     - The macros' address and mask pins allow 40 ps of transition. At ss a buf_8 to
       buf_16 gives 43 to 46 ps and a delay cell 152 ps, so slew repair and hold
       buffers at the pin fail the electrical check.
     - high
     - ``wmask0`` is tied high. Each address pin has its own ``clkinv_8`` placed
       against it, with hold delay upstream. A pin that still misses is listed with
       its figure.
     - sign-off electrical check on the routed database, R07 (0.266 ns), R08
       (56 ps at ss) and R14 (57 ps at ss, 36 and 27 ps at tt and ff). The pins are
       listed under ``[[timing.macro_pin]]``, and the check passes with the listing
       in the full sign-off R14.
   * - DR-06
     - A dark segment ties every lag, so lag -32 wins, the quality 0/0 reads 0xFFFF,
       and the table moves by -32 with each dark frame.
     - medium
     - A dark pair gives quality 0 and shift ``64 * c``, and it leaves the table as
       it was.
     - extremes, with a zero reference, a zero measurement and both
   * - DR-07
     - A 258-bin reference in slot 7 writes word 128, which wraps onto slot 4 while
       it may be read. A 200-bin spectrum leaves 28 stale words and lets C(L)
       squared exceed the energy product.
     - medium
     - The input port counts bins and never writes past bin 255. A pair whose
       ``in_last`` is not on beat 256 is bad. It frees its slot, returns its credit,
       gives no result and is counted.
     - errors, with 200, 257 and 258 bins in references and measurements, three of
       them in slots 3, 7 and 11
   * - DR-08
     - After a core reset the host writes entry 1,000 and the table clear zeroes it
       about 500 cycles later. A host write and a lookup of one word in one cycle
       are undefined in silicon.
     - medium
     - Port 0 serves write-back, host access and clear in that order. A lookup of the
       word written in the same cycle is held one cycle. The host's table access is
       acknowledged only after the clear. The interface states each outcome.
     - registers, with a host write during the clear after a core reset.
       table_race, with a host write swept across the lookup in steps of 8 and then
       2 cycles, and a host write near the write-back. The macro model's warning on
       one word read and written at once is printed, not counted as a failure.
   * - DR-09
     - The mirrored table macros put port 1 against the south core boundary, where
       ``dout1`` may drive only 27.6 fF. The macros at the row ends have side pins
       facing the boundary, and ``addr1[8:7]`` land in the north channel.
     - medium
     - A 40 um channel below the table macros, row-end channels of at least 60 um,
       and the floorplan rule written face by face.
     - R02 and CI, placement with the floorplan check. R05 to R08, global routing
       without overflow. R08, sign-off's capacitance check, whose worst macro output
       is a ``dout1`` at 23.7 fF (tt) against 27.6 fF.
   * - DR-10
     - With 12 to 15 lanes the passes cover 65 to 75 lags, so a peak at +35 is
       reported although the 64-lag window ends at +31.
     - medium
     - The peak unit ignores lanes beyond k = 63 and takes k = 63 as the window end.
     - extremes at 14 lanes, with steps of +33, +35 and +37, where the last pass
       has six lanes beyond k = 63. ``make extremes-lanes`` runs it at 12, 14, 15 and
       16 lanes, outside CI (R16): all pass, and an RTL copy with the fix undone fails
       at 12, 14 and 15 lanes. At 16 lanes no lane lies beyond k = 63.
   * - DR-11
     - With ``scan_en`` held constant in both modes its buffer tree is never timed,
       and an inserted enable that keeps one value in every mode fails the
       constrained check.
     - medium
     - ``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` holds only
       ``test_mode`` at 1 and times ``scan_en`` at 25 MHz. No reset pin is held.
     - R03, early sign-off in both modes. R07, which found hold misses in
       ``shift`` on the routed database, and R14, where slack and the constrained
       check pass in both modes on the routed database.
   * - DR-12
     - A CK_HOST root delay of ``dlygate4sd3`` cells matched at tt leaves 0.72 ns
       between the trees at ss, since such cells slow by 1.99 from tt to ss against
       about 1.54 for the trunk's clock buffers.
     - medium
     - The root delay is built from the trunk's own clock buffers, and the match is
       checked at ss, tt and ff.
     - the flow's clock report at each corner after routing: R06 (0.579 ns at ss,
       failed), R07 (0.192 ns), R08 (0.009, 0.008 and 0.011 ns at ss, tt, ff) and
       R14, own clock check (0.09, 0.05 and 0.03 ns)
   * - DR-13
     - The dropped-pair and error counts of the CK_SMP input side had no path to the
       host.
     - low
     - They cross to CK_CORE as Gray counts and are read there as DROPPED_PAIRS and
       PROTOCOL_ERRORS.
     - errors and registers, reading the counters after each case
   * - DR-14
     - A foreign reset that clears a crossing end asynchronously corrupts the
       running domain. A credit can be counted without its pulse or the reverse, and
       the FIFO read end can be cleared under a running detector.
     - high
     - The foreign reset passes a synchronizer, and the running end is cleared
       synchronously once the crossing is blocked. The core end leaves its clear
       only after the CK_SMP end has left its own.
     - reset_smp, reset_core and reset_host, each reset alone in mid-traffic with
       an access in the first cycle after it
   * - DR-15
     - The forwarded centre disagrees with the table after a dark pair, whose tied
       lags would forward c - 31 while the table keeps c. It also disagrees at a
       window end, where a tie would forward L + 1 while the table's d64 = 0 gives L.
     - medium
     - A dark pair forwards its own c, and a maximum at k = 0 or k = 63 forwards L.
       d64 is truncated toward zero, so only a tie gives d64 = 32 and L + 1.
     - same_index, with a dark pair ahead and with steps that put maxima at both
       window ends
   * - DR-16
     - A pair that is arriving during a core reset carries on afterwards and is
       stored as good with a cut reference.
     - high
     - The input side drops the arriving pair through its last measurement beat and
       counts it.
     - reset_core, with the reset inside a measurement and a pair that arrives
       during the table clear. A reset inside a reference not run.
   * - DR-17
     - After a CK_SMP reset alone the credit manager grants twelve credits although
       complete pairs still wait in the ring, so new pairs overwrite them.
     - high
     - After every clear of the crossing the segment buffer announces each free
       slot, and the manager grants only for announced slots.
     - reset_smp, with the ring partly full
   * - DR-18
     - Consecutive pairs of one index take more than ``256 * PASSES + 64`` cycles,
       because the wait for the forwarded centre comes on top of the preload.
     - medium
     - The preload starts straight from the forwarded centre, so the next first
       product comes at most 64 cycles after the last product.
     - same_index, 1,308 cycles a segment as the run's mean, which also holds a dark pair
       and a pair of another index, against the bound of 1,344 (the bench's same_index
       run at commit f9452a2). Non-dark pairs of one index back to back take 1,316 to
       1,318 cycles each in release 4.0 (R34).
   * - none
     - Normalizing each lag by the energy of its overlap before the maximum was
       proposed.
     - none
     - Not adopted. The segment energies are the same for every lag, so the maximum
       does not move. The centred window and the clamp at plus or minus 96 bound the
       change of overlap.
     - workload, every result checked against the model
   * - DR-19
     - An asynchronous reset of one of CK_CORE and CK_HOST clears flops that the
       other domain samples on its synchronous paths, between that domain's edges.
       Several flops that sample one such level can then see different values, and
       a handshake can lose or repeat a transfer.
     - high
     - Each handshake level from the other domain is sampled by one flop, so all its
       readers see one value.
     - reset_host and reset_core, functionally only. Metastability is not simulated.
   * - DR-20
     - The leaf split of R13 took every net driven by a clkbuf or clkinv cell, and
       synthesis and repair use those cells on data paths. Of its 96 remaining
       copies, 94 sat on data nets (one a clkinv_8 with 1,820 um of address wire),
       and only 2 on clock leaves.
     - high
     - The split takes only nets reached from the clock ports through tree cells and
       gates, and counts gate clock pins as sinks.
     - R14 stage log: 6 drivers added, all on clock leaves; two leaves stay over
       0.10 pF, each with a single sink. No check counts clock-typed data nets.
   * - DR-21
     - The trunk taps' trees, not the middle, now set insertion and skew. Tap 7
       ends 0.31 ns after the middle's mean at ss, and the balance step can only
       add delay, so the spread runs from tap 3's earliest sink to tap 7's latest.
     - medium
     - None in this build. The own clock check holds insertion and skew at ss, tt
       and ff on the final database.
     - R14 own clock check (table in the R14 record).
   * - DR-22
     - A clkinv_16 leaf's output slew follows its input slew, so the 0.10 pF leaf
       limit does not bound it: a clkbuf_16 parent driving 11 clkinv_16 leaves
       (0.038 pF each) carries 0.52 pF, and each leaf then gives about 0.155 ns at
       tt while meeting the load rule.
     - medium
     - None. No parent net of the built trees is that heavy; the largest are 0.24
       to 0.28 pF.
     - R14 sign-off clocks check, slew at tt on every register and macro clock pin.
   * - DR-23
     - A leaf split after the builder has balanced the tree leaves the two halves
       about 0.05 to 0.1 ns earlier than their siblings, and only the taps are
       balanced again afterwards.
     - low
     - None. With six splits in R14 the effect is small against the 0.6 ns skew
       limit.
     - R14 own clock check, skew at ss, tt and ff.
   * - DR-24
     - Clock gate clock pins had no leaf rule and sign-off's slew item covers only
       register and macro pins. One leaf drove four gates and two buffers over about
       800 um, some 0.17 ns at tt by the leaf formula.
     - medium
     - Gate clock pins count as sinks in the split. A leaf whose only sink is one
       gate cannot be split and stays as built.
     - Own clock check, gate clock pin item (0.136 ns at tt on the 1.0 database, 22
       pins; ss and ff reported), and its bad input, a clkbuf_1 in front of one gate
       (0.564 ns, fails).
   * - DR-25
     - Nothing guarded the polarity of the inverter trees. A sink behind an odd
       number of inverters would take the port's falling edge; above a latch-based
       gate it would shift the gated clock by half a cycle.
     - low
     - The own clock check counts the inverters from the port to every sink, gates
       and macros included, and fails any odd count. A database with one inverter
       before a register must fail it.
     - R14 own clock check (0 odd sinks in each clock) and its bad input.
   * - DR-26
     - An upstream sends pair A's reference on a credit, loses A's measurement and
       sends pair B's reference on its next credit. Release 1.0 takes B's first beat
       as A's measurement, spends no credit on it and counts B's measurement as a
       protocol error. ``held`` then stays one above the upstream's count, and after
       twelve such cases the input port grants no credit until ``RST_SMP_N``.
     - high
     - Release 1.1 (ECO): every first beat with ``in_type`` 0 spends a held
       credit. In the place of a measurement it ends the waiting pair bad and starts
       a pair that is dropped, whose credit is granted again at once, or at the end
       of a clear. The port keeps a state for the place of a dropped pair's
       measurement, so a reference there is seen too.
     - lost_measurement (twelve such cases among good pairs, chains of two, a core
       reset while A waits, then a full ring and every credit back) fails on the 1.0
       RTL (upstream holds 5 credits, expected 12) and passes on 1.1; errors, with its
       measurement of ``in_type`` 0 at the new rule (R16).
   * - DR-27
     - A first beat sampled at the CK_SMP edge that raises ``in_credit`` finds the
       new credit already counted. A reference sent without a credit one cycle before
       a grant is then taken, and the upstream holds one credit more than the block
       counts, so credits, pairs in flight and occupied slots can reach thirteen.
     - medium
     - Release 1.1 (ECO): a beat counts a credit only from the cycle after its
       pulse (``held > in_credit``).
     - The credit-edge case of the bench (one-beat references without a credit in
       every cycle across a grant) fails on the RTL without the fix and passes on
       1.1 (R16).
   * - DR-28
     - The grade's cell ceiling of 75,000 lets the size check pass far above the plan,
       while the outline is fixed, so area binds first: at 47% of the core the cells may
       grow by about 65,000 um2 over 1.1 before the floorplan check fails.
     - medium
     - The area is a budget, counted at the first synthesis against 47% at the
       floorplan.
     - The own utilization check on the grade's floorplan: 45.8% for the 1.1 RTL (R18),
       46.1% with the pipeline registers (R19), in CI with a bad input.
   * - DR-29
     - The locked bench checks some latencies edge by edge (STATUS[0] 7 and STATUS[2]
       516 CK_CORE edges after the reset, the table lookup race from -24 to +32 cycles,
       the CK_SMP counts in 32 cycles), so a stage added in the reset, table or
       register paths fails it.
     - high
     - Those latencies are fixed in the specification, and stages go only into the
       lanes, their broadcast and the peak datapath.
     - All twelve locked runs pass on the grade's sources at 11.111 ns after every
       patch (R19), and in sign-off (R21).
   * - DR-30
     - A placed gate of "within 5% of the period", or one triage threshold of 2.2 ns,
       passes paths that the tree's skew and routing then fail at 11.111 ns, or stops
       on classes that had time to spare.
     - medium
     - Placed setup slack of at least +0.2 ns at ss with OCV and uncertainty, and the
       paths read by class, each against its own loss from 1.x.
     - The path class report at each closure step (R18, R19); +0.637 ns placed, +0.137 ns
       after the ECO rounds (R20).
   * - DR-31
     - A uniform pool of 1% puts about 40 spares near the input port, against the 258
       cells that the one fix so far needed there.
     - medium
     - A weighted pool: 280 spares within 300 um of the input port, the rest at the
       control logic of the other units.
     - ``make spares-check`` on the final layout and, in CI, on the tree stage, with
       three bad inputs (R20, R21).
   * - DR-32
     - CI on the frozen releases alone lets a grade netlist that differs from its RTL,
       or an unconstrained register of the grade, land.
     - high
     - CI takes the grade's synthesis and flow to the clock tree, the equivalence of its
       placed netlist, and sign-off's early run on its placed DEF.
     - CI's grade steps (R22).
   * - DR-M1
     - Patches of release 2.1 in ``eco/`` would match the pattern that 1.1 and 2.0 apply.
       The 1.1 patch generator then stops on ends outside ``u_input``, and 2.0 is
       synthesized again with REVISION, so its layout changes.
     - high
     - The 2.1 patches stand in ``eco/metal/``, which only ``make metal-source``
       applies, after those of ``eco/`` and ``grade/``.
     - The 1.1 and 2.0 final DEFs are the same byte for byte as those of R22 at the
       release (R24).
   * - DR-M2
     - The 1.1 generator copies the whole fan-in cone of each changed end, 36 leaves and
       about 70 cells for two read-data bits, against about 90 logic spares in the fence,
       and leaves the old cones dead, which a metal-only change cannot sweep.
     - medium
     - One term ORed onto the old D nets of read-data bits 0 and 9: a plain read at 0x2C
       from twelve literals, in six nor2, four nand2 and two a21o.
     - The generator's SMT step on the grade's netlist and on the patched database,
       sign-off's ``equiv`` and ``rtl`` and the equivalence checker on the final netlist, and the gate
       count in the record (R23).
   * - DR-M3
     - A route on the routed database moves neighbouring and clock wires, and
       ``[frozen]`` ``clock_tree`` and ``layers`` would not see a moved clock wire on
       met1 to met3, with 40 ps of CK_CORE insertion left.
     - medium
     - The changed nets are routed in a scratch session in which every other net is a
       special net with its wiring, and their wiring is spliced into the patched design.
     - The wiring check against 2.0 (``make metal-wiring-check``, with two bad inputs):
       0 of 742 clock nets differ. The clock figures measured again on the final
       database (R23).
   * - DR-M4
     - The spare check fails on every taken spare and needs every planned spare free.
     - medium
     - The ECO writes the list of spares that it took, and the check reads it through
       ``SPARES_TAKEN``, empty by default.
     - The check on 2.1 with the list and on 2.0 without it, and
       ``spares-check-taken-bad`` and ``spares-check-bad`` (R23, R24).
   * - DR-M5
     - REVISION as the first access after a reset would displace the checks of the
       TABLE_DATA request as the core leaves reset and of the CONTROL read after a host
       reset.
     - medium
     - The bench reads REVISION as the second access after each reset.
     - The reset runs of the patched bench (reset_core, reset_host) in sign-off (R23,
       R24).
   * - DR-P1
     - The strict SRAM model of 1.1 to 2.1 arms only after ``clk1`` has risen once with
       ``csb1`` high and compares the ports with port 0's registers of its last edge. Behind a
       gate on ``en1``, ``clk1`` never rises with ``csb1`` high: the check never arms and
       mutant 28 (the lookup conflict stuck at 0) survives. A gate held open would arm it with
       stale port 0 registers and flag a read of a word long after its write.
     - high
     - 2.2's own strict model (``scripts/sram_model_lp.py``, written by ``make lp-source`` into
       ``build/lp/sim``), which keeps each port's last enabled edge and flags a port 0 write
       and a port 1 read of one word at one edge, from reset. The model of 1.1 to 2.1 is
       unchanged.
     - ``make lp-mutant-table-race`` (mutant 28 on the gated RTL fails table_race with the
       model's error, while the bench's own checks pass), ``make lp-model-check-bad`` (a
       same-edge write and read of word 77 behind gates raises the error; the old model
       only warns), ``make lp-model-check`` (word 301 read 100 cycles after its write, and
       reads every cycle from reset, pass), and sign-off's mutants on 2.2 (R26).
   * - DR-P2
     - ``flow/trunk.tcl`` takes the strip's middle as the span of every register behind a
       clock gate. Gates at the macro clock pins stretch it over the whole row, leave no far
       sinks and no taps, and add a stage of 0.3 to 0.4 ns at ss to branches with 0.04 ns
       left under the insertion and skew limits.
     - high
     - The setting ``MACRO_CLOCK_GATES``, which only the 2.2 rules give: the gates are
       placed beside their pins, the middle is the span without them, the builder builds
       the middle's tree without them, each middle gate then joins the nearest leaf with a
       driver of its own that climbs the tree while that brings its macro pin nearer the
       middle's mean, and a tap that holds only gates drives them without a tap tree.
     - The tree stage's lines of the middle span (x 1,391 to 3,676 um, 283 sinks beyond)
       and of each macro gate, the own clock check at ss on the final database (R26), and
       the 1.0 and 2.0 final DEFs byte for byte at the release (R27).
   * - DR-P3
     - The lock held neither the 2.1 bench patch, nor the grade's extra bench, nor 2.2's
       limits, so the bench that binds 2.2 could change with the power work.
     - medium
     - All three are locked; 2.2's bench is ``tb/`` with ``eco/02``, ``eco/03``,
       ``eco/metal/02`` and ``power/03``, which changes only REVISION's expected value.
     - ``signoff run signoff/pampanga_rsc_90_lp.toml --only lock,design,bench`` in CI
       (step ``lp_lock``).
   * - DR-C1
     - At 4.7 mm2 and 2.5:1 the core is about 4.6 mm2, so 3.0's floorplan starts near 60%
       utilization, and the utilization check (45 +/- 2%) and the floorplan check (45 +/- 6%)
       fail it from the first placement; 45% would need about 6.2 mm2 of die.
     - high
     - 3.0's own target of 59 to 61% at the floorplan, in the specification with its reason,
       given to both checks only by 3.0's rules (``UTILIZATION_TARGET``, ``--plan compact``);
       1.0 to 2.2 keep 45%.
     - CI steps ``compact_utilization`` and ``compact_floorplan`` on 3.0's floorplan and placed
       DEFs (60.2% and 60.4%), and their bad inputs: half the rows dropped (120%), the
       northmost 2% of rows dropped (61.4%), ``u_ref2`` turned to FS and a pin moved one track
       (R28).
   * - DR-C2
     - Designed taps over every sink with the builder only below each tap is the full trunk of
       R04 and R09, 4.2 to 4.5 ns at ss, since a gated branch needs nine or ten stages; the
       smaller die removes one trunk cell at most.
     - high
     - 2.2's hybrid for the registers, derived again for the outline (the builder's tree over
       the gated span, trunk taps for the 287 sinks beyond), with the stage count at ss in the
       specification.
     - The stage table of the specification against the tree stage's own clock check
       (``make compact-clock-budget``: 2.71 ns, 0.32 ns) and the own clock check on the final
       database (R28).
   * - DR-C3
     - A macro port gate hung on a tap as a plain sink puts its macro clock pin one gate delay
       (0.29 to 0.31 ns at ss) late, about 0.55 ns of skew, and cuts the macro input hold at ff
       from +0.12 ns to about +0.02 ns.
     - high
     - Each gate on a tap of its own (``MACRO_GATE_TAPS``), the gate in the place of the tap
       tree's stage, balanced at the macro clock pin; no driver climbs the builder's tree.
     - The own clock check at ss, tt and ff naming the earliest and latest macro clock pins,
       and ``make compact-macro-hold`` at ff on the final database (R28).
   * - DR-C4
     - A second placement judged at the tree stage against the final limits would pass at
       3.4 ns and 0.58 ns and land near 3.9 ns and 0.65 ns, since insertion grew 0.46 to
       0.60 ns and skew up to 0.07 ns from the tree stage to the final database.
     - medium
     - The second placement routed and extracted and held to the final limits there
       (``make compact-second-clock``), and a tree-stage budget of 2.9 ns and 0.53 ns that CI
       holds 3.0 to.
     - The routed second placement's clock check (R28) and CI step ``compact_clock_budget``.
   * - DR-C5
     - A release run's record item compares rows that only a ``--record`` run writes, and the
       first 2.2 release run stopped on a model file that only ``make lp-source`` writes.
     - medium
     - Record rows in a commit of their own, the release runs from a clean checkout of it, and
       a make target per release (``make release-1.0`` to ``make release-3.0``) that makes
       what its release run reads and then runs it.
     - ``make release-3.0`` and the earlier release targets from a clean checkout of the
       rows' commit (R29).
   * - DR-E1
     - 3.0's second placement reached CK_CORE 2.89 ns at the tree stage and 3.40 ns routed, with
       CK_HOST at 3.02 ns against 2.9 ns there. A netlist change alone had moved the builder's
       middle 0.17 ns later in R26, which gives 3.57 ns, and a gate with a driver of its own costs
       0.06 to 0.61 ns more than the stage that it replaces.
     - high
     - The CK_HOST root chain sized on the own clock check's figure (``HOST_CHAIN_REFERENCE``),
       which on 3.0's second placement gives 2.58 ns; groups added in order of saving while both
       placements hold the tree-stage budget for all three clocks; a pad in front of a gate whose
       registers come out early, new gates on a leaf without a driver of their own, and nets above
       the leaves cut in two over 0.25 pF.
     - ``make gating-clock-budget`` on both placements before routing, and the own clock check on
       the routed second placement and the final database (R30).
   * - DR-E2
     - The trunk takes the builder's span from every register behind a gate, so a gate on the
       capture registers beside ``u_ref2`` or ``u_meas2`` (32 flops each, duty 0.034 and 0.037)
       stretches the span to about x 72 to 3,334 um and empties the taps, the failure of DR-P2.
     - high
     - Under 3.1's rules the new gates do not set the span (``SPAN_GATES_LEFT_OUT``), and the six
       capture register groups beyond or across it get no gate.
     - The tree stage's span line in both placements' logs (R30).
   * - DR-E3
     - A gate in place of a stage under one clkinv_16 sees the inverted clock, closes its latch at
       the falling edge and leaves its enable 5.56 ns; the detector, peak unit and segment buffer
       classes at +0.44 to +0.54 ns over a full period would fail by about 5 ns.
     - medium
     - Gates only at true polarity: the builder hangs each new gate as a sink, where every sink
       has true polarity, and the flow adds only buffer pads in front of a gate.
     - The own clock check's gate polarity item, which fails on a copy with a gate between two
       inverters (``make check-clock-bad``), and the gate enable check with required times of at
       least 90% of the period (``make gating-enable-check``, with its bad copy).
   * - DR-E4
     - The tree-stage check holds each clock 0.6 ns under its own limit, so CK_SMP's budget is
       2.4 ns, not 2.9 ns; a FIFO word of 78 flops needs its gate and at least one stage below
       it, 1.9 to 2.8 ns from 1.48 ns.
     - medium
     - CK_SMP held to 2.4 ns and 0.53 ns at the tree stage, with a FIFO word and an ungated CK_SMP
       register in the specification's stage table.
     - The CK_SMP lines of CI's tree-stage check, and ``make gating-stages`` (R30).
   * - DR-E5
     - With the load conditions kept behind each gate, dropping an AND term from a gate's enable
       only widens it, so a bad input of that kind passes any check, and a bench assertion would
       break the rule that 3.1's bench patch changes only REVISION.
     - medium
     - Next-state equality with 3.0 by a k-induction proof for each gated unit and clock
       (``tests/gating``), and bad copies that narrow an enable.
     - ``make proof-gating`` (eight proofs) and ``make proof-gating-bad`` (eight narrowed copies,
       each ending in a counterexample from reset), in CI with three of the bad copies.
   * - DR-E6
     - Sign-off's frozen check keeps pins, pin order and outline, not the grid or the macro
       places, and its placement item would fail every cell of a new layout.
     - medium
     - The frozen table of 2.0 and 2.2 against 3.0's final DEF, and the floorplan check against
       3.0's macro origins, orientations and strap sets (``constraints/pampanga_rsc_compact.floorplan``,
       written from 3.0's final DEF).
     - Sign-off's frozen item (R30); ``make gating-floorplan-check`` and its bad copies (one macro
       a site west, one met4 strap a site east), and ``make gating-reference-check``.
   * - DR-E7
     - Eight unit proofs in sequence at the 56 s and 13 s of mutant 98's proof would take about
       9 minutes, which with 3.0's 13 min 48 s passes CI's 20 minutes.
     - medium
     - Proofs side by side, each one solver, with boxed submodules; CI runs every proof and three
       bad copies, ``gating-signoff`` the rest.
     - The CI run's step times (R31).
   * - DR-S1
     - A class closed at +0.3 ns at placement ends under +0.2 ns at sign-off with 2.0's loss of
       0.25 ns from placement to sign-off (R19, R21) or 3.0's 0.17 ns (R28); 2.0's detector class
       reached the ECO stage at +0.067 ns (R20).
     - high
     - Every class at +0.6 ns at placement with ideal clocks, read from a placed report of the 3.1
       RTL at 10 ns, and at +0.3 ns at the tree stage with propagated clocks before routing.
     - ``make speed-classes`` at placement (+0.651 ns worst, lane products), at the tree stage
       (+0.648 ns) and on the final database (+0.473 ns on sign-off's extraction, peak unit), in
       R32. On the router's own extraction the detector lost 0.77 ns from the tree stage to the
       routed database, more than the plan allowed; the ECO rounds closed it there at +0.240 ns.
       The mended RTL placed its lane products at +0.355 ns, the tree stage repaired them to
       +0.719 ns, and the final database stands at +0.413 ns on sign-off's extraction (R34).
   * - DR-S2
     - A speed fix that adds no port cycle can change a unit's function where no bench case looks:
       ``owed`` loaded from the registered ``occupied`` at a clear loses the credit of a slot freed
       in the clear's last cycle.
     - high
     - Each unit whose source differs from 3.1 proved against 3.1's unit at every output and macro
       pin from reset with free inputs, clears and resets included, with a bad copy.
     - ``make proof-speed-patches`` (the register port by REVISION, and the input port,
       segment buffer and correlator by the mends of DR-S10 and DR-S11, each mend put into
       3.1's copy) and ``make proof-speed-patches-bad``, where the ``owed`` copy and each copy
       with a mend taken out end in counterexamples (R32, R34).
   * - DR-S3
     - 3.1's gate proofs pair every register with 3.0's and stop when a shared or boxed file
       differs, so any new register would stop the proof of gates that did not move.
     - high
     - Gates proved on 4.0's own sources against an ungated copy of the same unit, with 3.1's
       eight narrowed-enable bad copies moved to 4.0, in ``speed-signoff`` and CI.
     - ``make proof-speed-gating`` (eight proofs) and ``make proof-speed-gating-bad`` (eight copies,
       each a counterexample), CI with two of them (R32, R33).
   * - DR-S4
     - A power goal of 105 mW passes a 4.0 that lost 3.1's register gates (3.0's 97.75 mW scales
       to about 104 mW at 100 MHz).
     - medium
     - At most 102 mW: 3.1's 93 mW with all but the SRAMs' 40 mW scaled (98.9 mW) and about 3 mW
       for pipeline registers.
     - Sign-off's power goal, 97.58 mW (R32) and 98.55 mW with the mended RTL (R34), and each
       gated group against 3.0 and 3.1
       (``make speed-savings``, 4.73 mW of flop power saved against 3.0 in R32).
   * - DR-S5
     - The tree-stage skew budget of 0.53 ns assumes 0.07 ns of growth, but 3.1's release
       placement grew 0.11 ns (0.38 to 0.49 ns).
     - medium
     - 0.49 ns at the tree stage on both placements, derived in the specification.
     - ``make speed-clock-budget`` on both placements (0.45 and 0.38 ns) and both routed clock
       checks (0.47 and 0.38 ns), R32; CI's tree-stage step. With the mended netlist the release
       placement passes (0.48 ns, routed 0.46 ns) and the second misses the budget (3.18 ns,
       0.57 ns), which caught it before routing (R34).
   * - DR-S6
     - CI took 16 min 52 s with 3.1's flow part (R31); 3.1's function checks joining the earlier
       groups add about 185 s before 4.0's netlist, proofs and off-period benches.
     - medium
     - A time per step, the earlier releases' function groups beside 4.0's flow, and the 9.99
       and 10.01 ns benches in ``speed-signoff`` only.
     - The timed clean-clone CI run with its step times (R33).
   * - DR-S7
     - An area budget counted against 3.1's final 503,781 um2 at 61.2% puts every 4.0 netlist
       outside the 59 to 61% floorplan band before anything is added.
     - medium
     - The count against 60.2% at the floorplan (about 456,600 um2), and a band of 4.0's own only
       if the first synthesis moves it past 61%.
     - ``make speed-utilization-check``: 60.3% at the floorplan, inside 3.0's band (R32).
   * - DR-S8
     - The plan froze every latency that the specification lists as fixed, the detector's and the
       centre lookup's among them, where the bench checks only four edge by edge.
     - low
     - Only the four stay; the others may take a stage, with the ``table_race`` transition inside
       -24 to +32 cycles.
     - No stage was needed (specification, "Speed grade of 100 MHz (release 4.0)"); the four
       cases and the ``table_race`` printout pass in sign-off's bench and at 9.99, 10.0 and
       10.01 ns (R32).
   * - DR-S9
     - A segment-time goal of 13,150 ns allows 1,315 cycles where 2.0's 14,600 ns allows 1,314.
     - low
     - 13,140 ns in the locked limits.
     - Sign-off's goal item: 12,940 ns (R32).
   * - DR-S10
     - A reference that ends at its first or second beat writes only its marker, whose first tag
       is masked, and the segment buffer acts on a marker only while a pair fills. The pair has
       spent its credit, but it is never counted bad and no announcement is owed for it, so after
       twelve such references the block takes no pair until a reset.
     - high
     - The input port tags such a marker first (``speed/04``), and the segment buffer counts a
       first-tagged marker that meets no filling pair as a bad pair and owes one announcement.
     - short_references (twelve references of one and two beats, BAD_PAIRS 12, EVENTS[0], every
       credit back, a good pair after) at 14 and 16 lanes (``make speed-mend-bench``), failing on
       the sources without the mend (``make speed-mend-bad``), R34.
   * - DR-S11
     - The correlator takes the next pair, with its CONTROL bits and its centre, as soon as the
       pair is complete and the peak unit has a free slot, up to a whole pair before the boundary.
       A host that turns enable off, or changes the mode or the table, before the next pair lets
       one more pair through with the old settings.
     - high
     - The next pair is taken only while the correlator is idle or in the last pass of the pair
       ahead (``speed/05``), where the preload already starts; segment times stay as they were.
     - early_writes (enable off, centre_previous on and a table write while the pair ahead is in
       an early pass) at 14 and 16 lanes, failing on the sources without the mend, and the segment
       times of the workload, same_index and one-index runs (R34). Sign-off's bench takes twelve
       runs, which the locked list fills, so both tests run in the project's own targets.

The CK_CORE insertion at the far west macro, about 3.6 mm of path from a south-centre
root, was estimated at 2.7 to 3.5 ns against the limit of 3.5 ns, and the first clock
tree run was to decide it. The designed trunk failed to balance (R04), and the tree
builder's own tree left the latest CK_CORE registers at 3.595 ns at ss (R08). The
hybrid tree of R12, the builder's tree in the middle and a trunk for the far sinks,
brought the latest sink to 3.33 ns at ss, but its clock pin slew at tt was 241 ps
against 150 ps. With inverter stages and leaves sized from the slew limit (R13, R14)
the latest sink is at 3.27 ns at ss and the worst clock pin slew at tt is 120 ps.

Surviving mutants
=================

The sign-off's mutants check passes its bars in every release, but a few mutants have
survived a draw. Release 2.0 changes the RTL, so its draw numbers its mutants anew: its
survivor 102 is 99 of 1.1. Each is listed with why no test at the ports sees it. Each is one of the
check's own mutants, which it draws and applies to the RTL as Yosys reads it before it
repeats the bench's runs, and its number is its place in that draw: 28 and 99 come from
the default draw and 32 from the draw with seed 2. The records do not say how the runs
with a mutant in place that the last column names were made, such as those of mutant 28
at seeds 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 10 26 36 28

   * - Mutant
     - Module and change
     - Why no test sees it
     - Better test
   * - 28, default draw
     - ``rsc_peak_unit``, ``lookup_conflict`` stuck at 0 in the condition of
       ``lookup_start``, so a table lookup starts in the cycle in which a host write
       reaches the same word, where it should wait one cycle.
     - No run of release 1.0 made the two meet in one CK_CORE cycle (the wait was
       taken 0 times). Where they meet, the kit's SRAM model returns the old entry
       and only prints a warning, and the interface allows the old or the new entry
       for a host write in nearby cycles.
     - Release 1.1 bench: table_race sweeps the host write in one-cycle steps
       against 36 lookups, and the macros are simulated with a model that raises an
       error on a write and a read of one word at one edge. The mutant fails at
       seeds 1 to 3 and is caught in the 1.1 sign-off draw (R16). Release 1.0 keeps
       its bench, so the survivor stands there.
   * - 99, default draw, control
     - ``rsc_peak_unit``, the condition ``finish_step == 5'd0`` inverted for the load
       of ``fraction_negative`` alone, so the sign of C(L-1) - C(L+1) is loaded in
       finish steps 1 to 23 instead of step 0.
     - Equivalent in every reachable state. The register's input moves only with a
       lag, and the next pair's first lag comes at least 256 - LANES cycles after a
       pair's last one, while the finish takes 24 cycles and uses the sign at step 24
       only. In all 146 finishes of the bench the neighbours of the maximum were
       unchanged from step 0 to step 23 (at 12, 14 and 16 lanes). The proof from
       zeros needs over 240 cycles of depth and did not finish.
     - None can be written, since no input brings a lag into the finish. It survives
       in both releases.
   * - 32, seed 2
     - ``rsc_register_port``, ``table_done_seen_xing`` loses its reset on
       ``RST_HOST_N``.
     - Its reset value is masked. In the first CK_HOST cycle after the reset,
       ``table_busy_seen_xing`` is 1 from its own reset, so no table access can
       start, and ``table_request_xing`` is 0, so none can finish. From the first edge
       on the register copies the core's ``table_done_xing`` in both designs.
     - None can tell it apart. The case that comes nearest, host resets 0 to 13
       CK_CORE cycles into a TABLE_DATA write with a read in the first cycle after, is
       in the 1.1 reset_host run, and it passes with and without the mutation.
   * - 5, release 2.0, default draw
     - ``rsc_mac_lane``, lane 3's ``low_hold[12]`` stuck at 0, the held low half of the
       split accumulator.
     - Not equivalent. Bit 12 of a lane's sum reaches a result only where a peak's sum
       lies under 2^28, through the quality's 16-bit mantissa, and the locked runs'
       sums lie near 2^33 to 2^38.
     - The extra bench ``tests/tb_grade_lanes.sv`` (lane_bits: peaks on every lane with
       sums of 16 to 31 bits, each bit seen set and clear) fails on it in all three of its
       runs and catches it in sign-off's draw (R21). At a release only the locked bench
       counts, so the survivor stands there.
   * - 95, release 2.0, default draw, control
     - ``rsc_lag_correlator``, a lane group's clock enable loses the term of the
       accumulate stage (group 1).
     - Equivalent. The step valids are one pulse of ``run_active`` delayed, and that pulse
       is never one cycle long, so whenever the accumulate stage is valid the stage before
       or after it is too, and its term adds nothing. Sign-off's draws on 3.0 and 3.1 number
       the same change 95 again. A k-induction proof on 3.0's correlator and its mutant side by
       side holds at depth 8 (``make proof-mutant-95``, ``tests/mutants``); besides the outputs
       it compares each register and each lane group's enable with its twin in every cycle.
       With the operand stage's term taken out instead, the same proof fails 25 cycles after
       reset, at the first run's operand stage (``make proof-mutant-95-bad``).
     - None can be written. The enable terms that are not redundant are caught: the
       first stage's by the locked bench, and the new last stage's of each group only by
       the extra bench's busy_edges run, which ends busy periods on the first and last
       bins.
   * - 102, release 2.0, default draw, control
     - 99 of 1.1, the same change.
     - Equivalent as in 1.1. Every dump and lag moves one cycle later together in 2.0,
       and the new step decodes drive neither the register nor the finish gate. Over 219
       finishes of the locked runs and 210 of the extra bench no lag came in steps 0 to
       23. A k-induction proof on 3.0's peak unit and its mutant side by side holds at depth
       32 (``make proof-mutant-102``, ``tests/mutants``). It holds scan_en low and assumes no
       lag in the 23 cycles after lag 63, which a k-induction proof of the correlator shows at
       depth 40; without that assumption it fails four cycles after reset. With the sign
       loaded in every cycle it fails one cycle after reset, and the correlator's proof fails
       127 cycles after reset on a copy with passes of 16 cycles (``make proof-mutant-102-bad``).
     - None can be written. It survives in 1.1 and in 2.0 to 3.1.
   * - 98, release 2.2, default draw, control
     - ``rsc_peak_unit``, ``quality_step`` loses its reset.
     - Equivalent. The register loads its next value on every CK_CORE edge, from
       ``finish_step``, which is reset, so one edge inside the reset gives it its reset
       value, 0; the interface holds each reset for at least 16 CK_CORE cycles with the
       clock running. Its one reader, the quality divider, is cleared by ``step_zero``,
       which keeps its reset, ahead of the step. Sign-off's draw on 2.0 and 2.1 numbered the
       same change 98 and proved it equivalent itself; on 2.2, whose macro ports sit behind
       clock gates, it left it as a survivor (R26), and on 3.0 as well (R28). A k-induction
       proof on the peak unit and its mutant side by side holds at depth 2
       (``make proof-mutant-98``, ``tests/mutant98``). It assumes one cycle of reset and leaves
       every other input and the table macros' read data free, and besides the outputs and
       macro pins it compares each register but ``quality_step`` with its twin in every cycle,
       so it asks for more than equal outputs. With ``quality_step`` stuck at 1 instead, the
       same proof fails four cycles after reset in the quality divider's quotient
       (``make proof-mutant-98-bad``).
     - None can be written.
   * - 20, release 3.1, default draw
     - ``rsc_peak_unit``, the term ``finish_busy && finish_step == 5'd0`` of slot 0's
       ``forward_load`` stuck at 1, so both the forward centre gate and the load condition kept
       behind it hold whenever ``finish_slot`` is 0, and slot 0's centre is loaded in every such
       cycle, not only at finish step 0.
     - Equivalent under the peak unit's neighbour rules. The centre that is loaded again is the
       same as long as no lag arrives and no other finish runs, so a forward request sees the
       centre of step 0. A k-induction proof on 3.1's peak unit and its mutant side by side holds
       at depth 2 (``make proof-mutant-20``, ``tests/speed``), with scan_en low and no lag in the 24
       cycles after lag 63, which a k-induction proof of 3.1's correlator shows; a request taken at
       finish step 24 is answered from the reloaded centre, so this needs one quiet cycle more
       than mutant 102. It also assumes three rules of the unit's own checks that no proof shows:
       a pair starts only into a free slot, no last lag comes while a finish runs, and lags come
       only for a started pair whose last lag has not come, which is stronger than the unit's own
       check (the slot in use). With the centre loaded at finish step 1 the proof fails three
       cycles after reset, and the correlator's proof fails 127 cycles after reset with passes of
       16 cycles (``make proof-mutant-20-bad``). 4.0 keeps the peak unit byte for byte, and its
       draw leaves the same survivor (R32, R34). The quiet lags hold on 4.0's correlator, whose
       take of the next pair differs, by the same proof (``make proof-speed-lag-quiet``, R34).
     - None can be written at the ports. It is listed as proved under the three assumed rules.
