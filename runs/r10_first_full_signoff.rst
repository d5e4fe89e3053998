R10 First full sign-off
=======================

``make THREADS=12 signoff`` at commit 7440c54 on the database of R08, 29 minutes, about 13 GB. It
ran every check in both modes at the three corners, and then the project's own checks on the final
database. The verdict was SIGNOFF FAIL with 22 checks passed::

  PASS  equiv        6 of 6 items passed, 139 s
  FAIL  bench        14 of 15 items passed, 145 s
  FAIL  crossings    2 of 4 items passed, 170 s
  FAIL  antenna      0 of 1 items passed, 201 s
  PASS  electrical   19 of 19 items passed, 211 s
  PASS  slack        45 of 45 items passed, 224 s
  PASS  gatesim      20 of 20 items passed, 371 s
  PASS  ir           2 of 2 items passed, 442 s
  PASS  rtl          7 of 7 items passed, 746 s
  FAIL  lvs          8 of 9 items passed, 790 s
  FAIL  drc          3 of 4 items passed, 1706 s
  SIGNOFF FAIL pampanga_rsc (not signed off): 22 passed; failed: bench, coverage, mutants,
  crossings, antenna, drc, lvs, record

Each failure, its cause and the fix:

- bench, coverage and mutants. The bench's ``registers`` run failed on a STATUS read. The bench
  was being edited in the work tree while the run read it, so this run says nothing about a
  committed bench. The next full run repeats these checks.
- crossings. No ``[[crossing]]`` entry was listed yet. The configuration now lists the Gray
  pointers and counts and the clear levels as synchronizers, the FIFO words as qualified, each reset
  pin into its own synchronizer, and, in shift, the reset pins that ``test_mode`` passes straight
  through.
- antenna. Two nets broke the met4 side-area ratio (3,966 and 2,992 against 2,952). Both carry an
  antenna diode. The flow read the kit's cell LEF, which gives the diode a gate area and so lowers
  the ratio, while sign-off reads the platform's LEF, which does not. The flow now reads the
  platform's views.
- drc. 102 npc.2 markers, each beside an ``and2_0``. Synthesis and repair no longer use that cell.
- lvs. The SRAM macro in the GDS differed from the kit's layout: the GDS merge had streamed the
  macro's LEF abstract, since its LEF names no FOREIGN cell. The merge now takes every master from
  the layout files, and the merged macro equals the kit's cell shape for shape.
- record. ``runs/signoff.csv`` did not exist yet.

Passed and worth noting: setup and hold in both modes at ss, tt and ff (setup +0.464 ns at ss in
func, hold +0.067 ns in shift at ff), the electrical check with the 144 listed address pins, the
clock check (mean CK_CORE arrival 3.467 ns, skew 0.333 ns), static IR drop of 16.0 mV (0.89%)
on the worse rail at 116 mW of the workload, fed at the 42 strap ends of each rail, gate simulation of every bench run on both netlists, and the rtl check, where 541 of
25,503 compare points rest on 20,000 random cycles.

The own checks on the final database then failed the clock targets at ss: CK_CORE insertion
3.78 ns and CK_HOST 3.60 ns against 3.5 ns. The trunk of R09 addresses both.
