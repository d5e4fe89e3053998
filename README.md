# Pampanga-RSC

Pampanga-RSC is the Rayleigh-signature correlator of an OFDR fiber shape-sensing interrogator.
For each fiber segment it takes a reference and a measurement spectrum of 256 I/Q bins from the
upstream range-transform engine, stores their amplitudes in a ring of twelve segment pairs,
correlates each pair over 64 lags around the shift that the segment gave last time, and reports
the shift to 1/64 bin with a quality figure. It is one flat block on sky130hd, `pampanga_rsc`,
with 14 multiply-accumulate lanes, about 36,000 cells and eight 512x32 SRAMs. Release 2.0, the speed
grade, runs CK_CORE at 90 MHz with a 45 MHz host clock (CK_HOST) and a 100 MHz asynchronous input
clock (CK_SMP); releases 1.0 and 1.1 run CK_CORE at 75 MHz. Release 2.1 is release 2.0 with a
REVISION register, added from its spare cells by a metal-only change. Release 2.2 is a new layout
of the 2.1 function with a clock gate on each SRAM port, and draws 98.3 mW on the sign-off
workload against 134.9 mW. Release 3.0 is the 2.2 function in a compact 2.5:1 outline of
4.64 mm2 in place of the 6.06 mm2 strip, with its own floorplan, pins, grid and clock tree. Release
3.1 drops into 3.0's place with a clock gate on each rarely loaded register group and on each input
FIFO word, and draws 92.1 mW against 3.0's 97.75 mW. Release 4.0 is the 3.1 function at 100 MHz
(CK_CORE 10.000 ns, CK_HOST 20.000 ns) in 3.1's place, with two faults of the RTL of releases 1.0
to 3.1 mended, and draws 98.6 mW.

![Release 4.0 routed layout](doc/layout_4_0.png)

The first picture is the final database of release 4.0 (R34), drawn by `flow/route_picture.tcl`
(`make speed-picture`), in 3.1's outline and floorplan.

![Release 4.0 register clock gates](doc/layout_4_0_gates.png)

The second picture, drawn by `flow/gating_picture.tcl`, shows 4.0's placement of 3.1's 41 register
gates and the registers behind them. 4.0 adds no pipeline register, so there are none to draw.

![Release 3.1 routed layout](doc/layout_3_1.png)

The next picture is the final database of release 3.1 (R30), drawn by `flow/route_picture.tcl`
(`make gating-picture`), in 3.0's outline and floorplan.

![Release 3.1 register clock gates](doc/layout_3_1_gates.png)

The next picture, drawn by `flow/gating_picture.tcl`, shows 3.1's 41 new gates in the first
highlight colour and the 1,080 registers behind them in the second: the FIFO words and the even bin
in the north corridor, the slot indexes, queue slots and start registers in the band, and the hold
and table registers of the result and register ports in the south corridor.

![Release 3.0 routed layout](doc/layout_3_0.png)

The next picture is the final database of release 3.0 (R28), drawn by `flow/route_picture.tcl`
(`make compact-picture`): the four segment macros that the detector fills from the north channel
form the north row, the table macros either side of the peak unit and the third segment pair form
the south row, and the correlator fills the band between them, with the input port in the north
corridor and the result and register ports in the south one.

![Release 3.0 CK_CORE tree above the leaves](doc/layout_3_0_clock.png)

The next picture is the CK_CORE tree of 3.0 above its leaves, drawn by
`flow/compact_clock_picture.tcl`: the nets into the sixteen macro port gates in the first colour,
the rest of the tree above the leaves in the third, along the trunk in the middle of the band.
`doc/layout_3_0_clock_zoom.png` shows the west end with the taps and drivers of the `u_ref0` and
`u_ref2` gates.

![Release 2.2 macro port clock gates](doc/layout_2_2_gates.png)

The next picture is the final database of release 2.2 (R26), drawn by `flow/gate_picture.tcl`
(`make lp-picture`): the sixteen macro port gates are green, beside the clock pins of the eight
macros, and the drivers that feed them from the CK_CORE tree are yellow. `doc/layout_2_2_gates_zoom.png`
shows `u_ref2` and `u_table0` at four times the scale: each `clk0` gate stands at its macro's west
edge and each `clk1` gate at its south edge.

![Release 2.1 crossing fence with the patch](doc/layout_2_1_fence.png)

The next picture is the crossing fence of release 2.1 (R23), drawn by `flow/metal_picture.tcl`
(`make metal-picture`): the twelve spares that the patch took and its twelve new nets are green,
the free spares yellow. `doc/layout_2_1_spares.png` shows the whole block with the same colours.

![Routed layout of release 2.0](doc/layout_2_0.png)

![Release 2.0 spare cells](doc/layout_2_0_spares.png)

The next pictures are the final database of release 2.0 (R21), drawn by `flow/route_picture.tcl` and
`flow/spare_picture.tcl` (`make grade-picture`, `make grade-spare-picture`). The six segment macros
run along the north edge, the two shift-table macros sit at the south edge either side of the
correlator, and the input port is in the corridor between the macro groups. In the second picture
each cell is a grey outline and the 504 logic spares are green: 280 of the pool's 560 spares stand
within 300 um of the input pins, the rest beside the control logic of the register and result
ports, the peak unit and the segment buffer.

![Routed layout of release 1.0](doc/layout.png)

![Release 1.1 layout](doc/layout_1_1.png)

The next picture is the routed database of release 1.0 (R14), and the last one the release 1.1
database, drawn by `flow/eco_picture.tcl` (`make eco-picture`) with each cell as a grey outline:
the 258 cells of the patch are green and the 31 repair buffers yellow, in the corridor between the
macro groups, most of them in its northern half among the input port and detector cells.

## Releases

**Release 4.0: signed off.** The function of release 3.1 at 100 MHz, with REVISION at 0x0000_0400,
in 3.1's outline, pins, pin order, macro places and grid, as a new layout from RTL (`speed/`;
specification, "Speed grade of 100 MHz (release 4.0)"). The 3.1 RTL placed at 10 ns with every class
at +0.651 ns or more once synthesis aimed at 90% of the period, so 4.0 adds no stage and keeps every
latency of 3.1 in cycles; the layout keeps 3.1's floorplan and clock rules. 4.0's RTL mends two
faults that releases 1.0 to 3.1 carry and keep (design review, DR-S10 and DR-S11): a reference that
ends at its first or second beat was taken on its credit and never counted bad, so its credit was
lost, and the correlator took the next pair, with its CONTROL bits and its centre, as soon as that
pair was complete, so a host write before the pair ahead's last pass came too late for it
(`speed/04`, `speed/05`). The bench's `short_references` and `early_writes` runs (`speed/06`, `make
speed-mend-bench`) pass at 14 and 16 lanes and fail on the sources without the mend (`make
speed-mend-bad`); they run outside sign-off's bench, whose twelve runs the locked list fills. Gate
proofs on 4.0's own sources (`make proof-speed-gating`) and a proof of every unit that differs from
3.1, with each mend put into 3.1's copy (`make proof-speed-patches`), come with bad copies that
fail. 4.0 was laid out again from RTL with the mend, so no ECO or metal change was made for it, and
its figures come from commit d2d78f2 (R34), whose `--record` run gave SIGNOFF PASS (30 passed) and
whose rows are committed alone in c2f0852. With the rows, `make release-4.0` passed with nothing
open. From a clean checkout of 695398e with an empty build folder the final DEFs of 4.0 and 3.1 are
those of the working build byte for byte, `make speed-signoff` and `make release-4.0` each gave
SIGNOFF PASS (30 passed, with no locked limits beside the checkout to compare) with every own check,
proof and bench passing, and `make speed-handoff` built every view (R34). It draws 98.55 mW on the
workload against the limit of 102 mW; a result comes every 1,294 cycles on the workload, 12.94 us,
against the 13,140 ns of the goal.

**Release 3.1: signed off.** The function of release 3.0, with REVISION at 0x0000_0301, in 3.0's
outline, pins, pin order, macro places and grid, as a new layout from RTL with a clock gate on 41
register groups that load rarely, the eight input FIFO words among them (`gating/`; specification,
"Gated register clocks (release 3.1)"). The groups come from a table of 3.0's load enables
(`make gating-table`), each gate is the block's own in the RTL with the load condition kept behind
it, and a k-induction proof per unit and clock shows that each gated register loads as in 3.0
(`make proof-gating`). The layout keeps 3.0's clock structure; 3.1's settings size the CK_HOST
root chain on the own clock check's figure, keep the new gates out of the builder's span, pad early
gates and cut heavy nets above the leaves. Its layout figures come from commit 9152a85 (R30), whose
`--record` run gave SIGNOFF PASS (30 passed) and whose rows are committed alone in 3ba4c8b. From a
clean checkout of 3ba4c8b with an empty build folder, `make gating-signoff` gave SIGNOFF PASS (31
passed) with every own check, the gate enables, the spare and floorplan checks, the equivalence
check and every unit proof passing, `make release-3.1` passed with nothing open, and
`make gating-handoff` built every view; the final DEFs of 3.1 and 3.0 are those of the working
build byte for byte. The 1.0 to 2.2 sign-offs passed in a clean checkout of 9152a85, and their
final DEFs are those of R29 byte for byte (R31). It draws 92.09 mW on the workload against the limit of 93 mW and
3.0's 97.75 mW; the aim of 92 mW is missed by 0.09 mW. Both placements met the tree-stage budget
for all three clocks before routing, and routed they hold CK_CORE at 3.14 and 3.15 ns.

**Release 3.0: signed off.** The function of release 2.2, with REVISION at 0x0000_0300
(`compact/`), as a new layout from RTL in a 2.5:1 outline of 3,405.4 x 1,362.7 um (4.641 mm2) that
starts at 60% utilization as area recovery, with two rows of four macros, 1.0's pins in 1.0's order
on the same edges (`constraints/pampanga_rsc_compact.pins`), 1.0's grid and 2.0's spare pool
(specification, "Compact derivative (release 3.0)"). The CK_CORE tree keeps 2.2's hybrid for the
registers, and each macro port gate hangs on a tap of its own (`MACRO_GATE_TAPS`), balanced at the
macro pin. Its layout figures come from commit 298148a (R28), whose `--record` run gave SIGNOFF
PASS (29 passed) and whose rows are committed alone in c009f7b. From a clean checkout of c009f7b with an empty
build folder, `make compact-signoff` gave SIGNOFF PASS (30 passed, the record item included) with
every own check, the spare check and the equivalence check passing, `make release-3.0` passed with
nothing open, and `make compact-handoff` built every view; the final DEF is that of the working
build byte for byte (R29). The 2.2, 2.1, 2.0, 1.1 and 1.0 sign-offs passed in a clean checkout of
9f8d575, whose code is that of c009f7b, their final DEFs are those of release 2.2's last commit
byte for byte, and `make release-1.0` to `make release-2.2` passed there with nothing open. It draws 97.75 mW on
the workload against 98.29 mW in 2.2, and none of its settings runs for the other releases.

**Release 2.2: signed off.** The function of release 2.1, with REVISION at 0x0000_0202, on a new
layout from RTL in the outline, pins and pin order of release 1.0, with the macros in their places
and the spare pool of 2.0. Each macro port takes its clock through its own clock gate, enabled by
the port's enable (`power/01_gated_macro_clocks.patch`), and the layout setting
`MACRO_CLOCK_GATES` places the gates beside their pins and builds their part of the CK_CORE tree
(`flow/macro_gates.tcl`). Its figures come from commit ba8523c (R26, R27): from a clean checkout
with an empty build folder, `make lp-signoff` gave SIGNOFF PASS (31 passed, the record item
included) with every own check,
the spare check and the equivalence check passing, `signoff run signoff/pampanga_rsc_90_lp.toml --release`
passed with nothing open, and `make lp-handoff` built every view; the 2.1, 2.0, 1.1 and 1.0
sign-offs passed in a clean checkout of commit d77e423, whose code is that of ba8523c, and their
final DEFs are those of R24 byte for byte. Power on the workload at tt is 98.3 mW against the
goal of 105 mW (134.9 mW in 2.1); 40 mW of it is the specification's 5 mW per SRAM.

**Release 2.1: signed off.** Release 2.0 with the read-only REVISION register at 0x2C (0x0000_0201),
made as a metal-only change on the routed 2.0 database: twelve spares of the crossing fence take
the gates, 29 nets are routed again on met1 to met3, and no cell, clock wire or mask from via3 up
changes, so the base layers of 2.0 are reused. Its figures come from commit 3637b12 (R23, R24):
from a clean checkout with an empty build folder, `make metal-signoff` gave SIGNOFF PASS (31
passed) with every own check, the spare check with the taken list, the wiring check against 2.0,
the patch proof and the equivalence check passing, `signoff run signoff/pampanga_rsc_90_eco.toml --release`
passed with nothing open, and `make metal-handoff` built every view; the 2.0, 1.1 and 1.0
sign-offs passed again in the same checkout, and their final DEFs are those of R22 byte for byte.

**Release 2.0: signed off.** The 90 MHz grade has the function of release 1.1 and drops into its
place: the same outline, pins, pin order and macros. It is a new layout from RTL with spare cells in
its base layer. Its figures come from commit 9db7705 (R21, R22): from a clean checkout with an
empty build folder, `make grade-signoff` gave SIGNOFF PASS (31 passed) with every own check passing,
`signoff run signoff/pampanga_rsc_90.toml --release` passed with nothing open, and
`make grade-handoff` built every view; in the same checkout `make signoff` (1.0) and
`make eco-signoff` (1.1) still gave SIGNOFF PASS with every own check passing. Tool versions and
which tool runs each step are in `tools/README.rst`.

| Release | Built by | Signed off by | Sources | Figures |
|---|---|---|---|---|
| 1.0, 75 MHz | `make gds` | `make signoff`, `signoff/pampanga_rsc.toml` | `rtl/`, `tb/`, the flow as released | commit f4e7cc1 (R15), rebuilt byte for byte in R17 and R22 |
| 1.1, 75 MHz | `make eco-gds`, an ECO on the 1.0 database | `make eco-signoff`, `signoff/pampanga_rsc_eco.toml` | `eco/` patches on a copy in `build/eco/source` | commit c01ed8f (R16, R17), rebuilt in R22 |
| 2.0, 90 MHz | `make grade-gds`, a new layout from RTL | `make grade-signoff`, `signoff/pampanga_rsc_90.toml` | `eco/` and then `grade/` patches on a copy in `build/grade/source` | commit 9db7705 (R21, R22), rebuilt byte for byte in R24 |
| 2.1, 90 MHz | `make metal-gds`, a metal-only change on the 2.0 database | `make metal-signoff`, `signoff/pampanga_rsc_90_eco.toml` | `eco/`, `grade/` and then `eco/metal/` patches on a copy in `build/metal/source` | commit 3637b12 (R23, R24) |
| 2.2, 90 MHz | `make lp-gds`, a new layout from RTL with `MACRO_CLOCK_GATES=1` | `make lp-signoff`, `signoff/pampanga_rsc_90_lp.toml` | `eco/`, `grade/`, `eco/metal/` and then `power/` patches on a copy in `build/lp/source` | commit ba8523c (R26, R27) |
| 3.0, 90 MHz | `make compact-gds`, a new layout from RTL in the 2.5:1 outline with `MACRO_GATE_TAPS=1` | `make compact-signoff`, `signoff/pampanga_rsc_compact.toml`; `make release-3.0` | `eco/`, `grade/`, `eco/metal/`, `power/` and then `compact/` patches on a copy in `build/compact/source` | commit 298148a (R28), rows c009f7b, R29 |
| 3.1, 90 MHz | `make gating-gds`, a new layout from RTL in 3.0's outline with 3.1's clock settings | `make gating-signoff`, `signoff/pampanga_rsc_gated.toml`; `make release-3.1` | `eco/`, `grade/`, `eco/metal/`, `power/`, `compact/` and then `gating/` patches on a copy in `build/gating/source` | commit 9152a85 (R30), rows 3ba4c8b, R31 |
| 4.0, 100 MHz | `make speed-gds`, a new layout from RTL in 3.1's outline with 3.1's clock settings and synthesis at 90% of 10 ns | `make speed-signoff`, `signoff/pampanga_rsc_100.toml`; `make release-4.0` | the patches of 3.1 and then `speed/` (REVISION, clocks, the two mends and their bench runs) on a copy in `build/speed/source` | commit d2d78f2 (R34), rows c2f0852 |

- The grade's sources are the patched copy of 1.1 with the grade's own patches on top, so that each
  patch of `grade/` is the whole of one difference from 1.1, named after the path report that called
  for it (R19): the clocks of `design.json`, split lane accumulators, registered step decodes in the
  peak unit, and one measurement register for each lane group. `rtl/`, `tb/` and `eco/` stay as
  released, which keeps 1.0 and 1.1 rebuildable exactly.
- The grade's synthesis counts the SDC's late derate and aims at 95% of the period, its floorplan
  takes the outline and pins from `constraints/pampanga_rsc.pins` (written from the 1.0 floorplan by
  `scripts/pin_table.py`), its clock gates get drivers of their own once the trees stand, and its
  spare cells are placed after the clock trees by `flow/spares.tcl`. None of these run for 1.0 or
  1.1.
- Release 1.1 corrects the input port's credit count where a reference arrives in the place of a
  measurement, and a one-cycle credit hole at the edge of a grant, as a functional ECO on the routed
  database of release 1.0 (R16).

- Release 2.1 changes the RTL only by the REVISION case of the read multiplexer
  (`eco/metal/01_revision.patch`) and the bench only where REVISION needs it
  (`eco/metal/02_bench_revision.patch`). The patch is one term ORed onto the D nets of read-data
  bits 0 and 9, written and proved by `scripts/metal_patch.py`; the changed nets are routed in a
  scratch session in which every other net is held as it is (`flow/metal_route.tcl`), and their
  wiring is spliced in. Its timing, clocks, power and drop equal those of 2.0 within 13 ps (R23).

- Release 2.2 changes the RTL by a clock gate on each macro port inside `rsc_sram_512x32`, the
  same latch-based gate with a scan enable as the block's other clock gates, and REVISION's minor
  release, and the bench only by REVISION's expected value (`power/03`). Its strict SRAM model,
  written by `make lp-source`, flags a port 0 write and a port 1 read of one word at one edge from
  reset, behind gated clocks (design review, DR-P1). The macro gates stay out of the trunk's middle
  and of the builder's middle tree; each then gets its own driver, which climbs the tree until its
  macro pin lands near the middle's mean latency (DR-P2, R26). The ECO rounds of 2.2 repair hold up
  to 0.05 ns and keep 30% of each capacitance limit. None of this runs for the other releases.

Closed: every sign-off check and every target below in all eight releases; the grade at 90 MHz
with positive setup and hold slack in both modes at ss, tt and ff; its spare pool, placed where the
one ECO so far needed cells. Open, and listed with their cases in the design review and the run
records: the CK_CORE tree above its leaves is the tree builder's, and its insertion at ss is 3.46
ns in 2.0 against the limit of 3.5 ns; clock-typed data nets have no check of their own; every
figure that touches an SRAM pin rests on the macro's typical-only timing view and is an estimate;
the CK_HOST arrival in 2.1 is 12 ps later at ss than in 2.0, from the coupling of the new wires;
in 2.0 and 2.1 three mutants survive the locked bench in sign-off's draw, one in a lane's low half, which
the extra bench `tests/tb_grade_lanes.sv` catches outside a release, and two equivalent ones; one
survives in 1.1 and two in 1.0. In 2.2 mutant 98 (a register of the peak unit without its reset)
survives sign-off's control draw as well, in 2.2 and 3.0, which sign-off proved equivalent on
2.0 and 2.1; a k-induction proof on the peak unit and its mutant now shows it equivalent
(`make proof-mutant-98`), and mutants 95 and 102 have proofs of the same kind
(`make proof-mutant-95`, `make proof-mutant-102`). In 3.0, CK_CORE's margin at ss depends on the
spread of the builder's span: the second placement at a density of 0.55 landed at 3.40 ns against
3.5 ns, and its CK_HOST tree stage missed the tree-stage budget (3.02 against 2.90 ns) while its
routed database passed (R28); 3.1's chain on the check's figure gives 2.58 ns there (R30). In 2.2
the macro gate drivers follow the tree that the builder makes, and a trial showed that a different
placement can leave them outside the skew (R26); 3.0 and 3.1 hang each macro gate on a tap of its
own instead. In 3.1 the builder's tree still decides much of the margin: a netlist change moved the
second placement's tree stage from 2.67 to 2.92 ns before nets above the leaves were cut, and the
release placement's CK_SMP sits at 2.38 ns against its 2.4 ns tree-stage budget (R30). 3.1 misses
its aim of 92 mW by 0.09 mW; the 454 flops whose enables synthesis folded into logic (1.47 mW) are
not gated, and the capture registers beside the outer macros are left out by rule. Survivor 20 of
3.1's and 4.0's draws, which holds slot 0's forward centre gate and its load open, is proved
equivalent (`make proof-mutant-20`) only under three rules of the peak unit's neighbours that the
proof assumes and nothing proves. 3.1's hold cells split as crossing 12, macro 5, scan 429 and
other 265; 134 of the 181 scan cells added against 3.0 stand on chain hops from registers behind
the older gates into ungated ones, which 3.1's tree clocks up to 0.10 ns apart at ff, and only two
between FIFO words (R30, `make speed-hold-hops`). Branch coverage in 3.1 and 4.0 is 96.1% against
3.0's 98.5%: the eleven hold branches behind 3.1's gates are reached by no bench, since each gate
opens only on its load or on `scan_en`, and the unit proofs cover them (R32).

In 4.0 no RTL stage was added: synthesis aimed at 90% of the period placed every class of the 3.1
RTL at +0.651 ns or more, and the lane class moved by 0.5 ns between two aims on the same RTL, so
its margin rests on synthesis's adder forms. The mended RTL keeps the lanes' cells, yet its
placement put the lane products at +0.355 ns, under the +0.6 ns bar at placement; the tree stage
repaired them to +0.719 ns, and they are the worst class at +0.413 ns on sign-off's extraction
(R34). On the router's extraction the detector falls by about 0.9 ns from the tree stage to the
routed database and closes there only by the ECO rounds (+0.251 ns; +0.458 ns on sign-off's
extraction). CK_CORE's insertion margin at ss is 0.31 ns on the release layout, but the second
placement of the mended netlist missed the tree-stage budget (3.18 ns, skew 0.57 ns) and, routed
anyway, reached 3.80 ns against 3.5 ns, where R32's second placement had met it; the builder's tree
decides that margin, and only the release placement is signed off. The detector's clock gate pin
reaches 137 ps at tt against 150 ps (R32: 70 ps worst). 134 of the 377 scan hold cells stand on
chain hops between the capture registers beside the segment macros. The `owed` bad copy of the patch
proofs ends in a counterexample at `slot_free` reached by running the credit count past twelve, not
by the sequence of the design review. The mend's two bench runs are outside sign-off's bench,
coverage and mutants, whose twelve runs the locked list fills. The runs at 9.99 and 10.01 ns are the
project's own, outside sign-off's bench.

## Targets

Figures name the run that made them: R-numbers are run records in `runs/`, bench figures come from
the sign-off bench check. Figures that rest on the typical-only SRAM timing view are estimates.
Clock figures are the own clock check's on the final database with sign-off's extraction rules.
Release 1.1 figures are those of R16 and R17. Release 2.1 meets every target of 2.0 with the 2.0
figures below, except where R23 gives its own: setup +0.383 and hold +0.078 ns, CK_CORE insertion
3.46 ns and skew 0.56 ns at ss, CK_HOST insertion 3.19 ns, crossing gap 0.06 ns, clock pin slew
132.8 ps, hold cells 0.73%, 134.9 mW and 19.2 mV, coverage 99.4% and 98.5%, mutants 30 of 30 and
18 of 20 (locked bench 29 of 30), the model and hand-off SDC checks 132 of 132 rows each (R24).

Release 4.0 meets every sign-off target of the 100 MHz grade with its own figures (R34); of the
project's own stage bars it misses the +0.6 ns at placement (lane products) and, on the second
placement, which is not signed off, the tree-stage budget:

| Target | Limit | Release 4.0 | Release 3.1 |
|---|---|---|---|
| Clocks | CK_CORE 10.000 ns, CK_HOST 20.000 ns, CK_SMP 10.0 ns | as the limits | 11.111, 22.222, 10.0 ns |
| Power on the workload at tt (goal) | <= 102 mW | 98.554 mW (macros 43.197, clock trees 16.531, registers 24.772, logic 14.055) | 92.093 mW at 90 MHz |
| Drop-in: outline, pins, pin order | those of 3.1 | 0 changes each (frozen against 3.1's final DEF); macro places and straps as 3.1's | |
| Setup, both modes, ss, tt and ff | slack >= 0 | +0.414 ns worst (func at ss) | +0.462 ns |
| Hold, both modes, ss, tt and ff | slack >= 0 | +0.106 ns worst at ff | +0.097 ns |
| Path classes at ss, gate enables their own | >= +0.2 ns final; +0.6 placed, +0.3 tree stage | +0.413 ns worst (lane products) on sign-off's extraction; tree stage +0.639 ns; placed +0.355 ns (lane products), under the +0.6 ns bar; register gate enables +1.894 ns | +0.272 ns |
| CK_CORE insertion and skew at ss | 3.5 ns, 0.6 ns | 3.19 ns, 0.46 ns (tt 1.76, 0.22; ff 1.17, 0.14); second placement, not signed off, 3.80 ns, 0.60 ns, over the limit | 3.14 ns, 0.49 ns |
| CK_HOST and CK_SMP insertion at ss | 3.5 ns, 3.0 ns | 2.86 ns, 2.10 ns; second placement 3.16 ns, 2.03 ns | 2.70 ns, 2.55 ns |
| Tree stage, both placements (CI budget) | 2.9 / 2.9 / 2.4 ns, 0.49 ns | release placement CK_CORE 2.81 ns, CK_HOST 2.65 ns, CK_SMP 1.89 ns, skew at most 0.48 ns; the second misses it at CK_CORE 3.18 ns, skew 0.57 ns | 0.53 ns budget |
| CK_CORE against CK_HOST at the crossing registers | 0.4 ns | 0.09 / 0.04 / 0.02 ns; second placement 0.39 ns | 0.20 ns |
| Clock pin slew at tt, gates included | 150 ps | 114.0 ps worst (sign-off); clock gates 137 ps worst of 79 (the detector's), all at true polarity (own check) | 115.5 ps |
| Hold at the macro inputs at ff | slack >= 0 | +0.188 ns worst (`make speed-macro-hold`) | +0.198 ns |
| Segment time (goal) | <= 13,140 ns | 12,940 ns, 1,294 cycles | 14,378 ns |
| Idle latency; at 16 lanes | overhead <= 176 cycles; 1,200 cycles | 1,368 cycles (+88), 13.68 us; 1,120 cycles | 1,368 cycles |
| Hold cells | < 8% of cell area | 0.77% (crossing 2, macro 19, scan 377, other 258 cells) | 0.83% (12, 5, 429, 265) |
| Static IR drop | 3% per rail | 9.7 mV (0.54%) | 8.9 mV |
| Die, utilization | <= 4.7 mm2; 59 to 61% at the floorplan | 4.641 mm2; 60.3% (61.4% final) | 60.2% |
| DRC, LVS, antenna, equivalence | clean | clean, equivalent | clean |
| Coverage | 90% of lines and branches | 99.4%, 96.1% (the same eleven hold branches behind 3.1's gates as 3.1) | 99.4%, 96.1% |
| Mutants | sign-off bars | 29 of 30, 18 of 20 in control logic; survivors 20, 95 and 103, as in 3.1 | the same |
| Gate and patch proofs | every gated unit; every unit that differs from 3.1 | 8 of 8 against ungated copies of 4.0, 8 narrowed copies fail; the register port, input port, segment buffer and correlator against 3.1 with 4.0's mends, the `owed` copy and each copy with a mend taken out fail | 8 of 8 against 3.0 |
| Model and hand-off SDC | within 20 ps | 132 of 132 rows each | 132 of 132 |

Release 3.1 meets every target of the grade with its own figures (R30):

| Target | Limit | Release 3.1 | Release 3.0 |
|---|---|---|---|
| Power on the workload at tt (goal) | <= 93 mW, aim 92 mW | 92.093 mW (macros 42.897, clock trees 14.852, registers 22.132, logic 12.212) | 97.750 mW |
| Drop-in: outline, pins, pin order | those of 3.0 | 0 changes each (frozen); macro places and straps as 3.0's | |
| Setup, both modes, ss, tt and ff | slack >= 0 | +0.462 ns worst (shift at ss), func +0.527 ns | +0.404 ns |
| Hold, both modes, ss, tt and ff | slack >= 0 | +0.097 ns worst at ff | +0.061 ns |
| Path classes at ss, gate enables their own | >= +0.2 ns | +0.272 ns worst (detector); new gate enables +2.762 ns, required time at least 90% of the period | +0.404 ns |
| CK_CORE insertion and skew at ss | 3.5 ns, 0.6 ns | 3.14 ns, 0.49 ns (tt 1.76, 0.30; ff 1.19, 0.20); second placement 3.15 ns, 0.43 ns | 3.17 ns, 0.36 ns |
| CK_HOST and CK_SMP insertion at ss | 3.5 ns, 3.0 ns | 2.70 ns, 2.55 ns; second placement 2.88 ns, 2.38 ns | 2.81 ns, 1.65 ns |
| Tree stage, both placements (CI budget) | 2.9 / 2.9 / 2.4 ns, 0.53 ns | CK_CORE 2.64 and 2.85 ns, CK_HOST 2.45 and 2.70 ns, CK_SMP 2.38 and 2.16 ns; skew at most 0.43 ns | 2.71 ns, 0.32 ns |
| CK_CORE against CK_HOST at the crossing registers | 0.4 ns | 0.20 / 0.10 / 0.07 ns; second placement 0.14 ns | 0.16 ns |
| Clock pin slew at tt, gates included | 150 ps | 115.5 ps worst (sign-off); clock gates 127 ps worst of 79, all at true polarity (own check) | 121.6 ps |
| Hold at the macro inputs at ff | slack >= 0 | +0.198 ns worst (`make gating-macro-hold`) | +0.190 ns |
| Segment time (goal) | <= 14,600 ns | 14,378 ns, 1,294 cycles | the same |
| Hold cells | < 8% of cell area | 0.83% (711 cells: crossing 12, macro 5, scan 429, other 265 by the own hold check of R31) | 0.63% (4, 7, 248, 265 by the same check) |
| Static IR drop | 3% per rail | 8.9 mV (0.49%) | 9.5 mV |
| Die, utilization | <= 4.7 mm2; 59 to 61% at the floorplan | 4.641 mm2; 60.2% | the same |
| DRC, LVS, antenna, equivalence | clean | clean, equivalent | clean |
| Coverage | 90% of lines and branches | 99.4%, 96.1% | 99.4%, 98.5% |
| Mutants | sign-off bars | 29 of 30, 18 of 20 in control logic; survivors 20 (an opened gate), 95 and 103 (3.0's 102), all equivalent | 30 of 30, 17 of 20 |
| Gate proofs | every gated unit and clock | 8 of 8 by k-induction; 8 narrowed copies fail | |
| Model and hand-off SDC | within 20 ps | 132 of 132 rows each | 132 of 132 |

Release 3.0 meets every target of the grade with its own figures (R28):

| Target | Limit | Release 3.0 | Release 2.2 |
|---|---|---|---|
| Die (goal) | <= 4,700,000 um2, 2.5:1 | 4,640,579 um2, 3,405.4 x 1,362.7 um, 2.499:1 | 6,062,902 um2, 4.43:1 |
| Utilization at the floorplan | 59 to 61% (3.0's own) | 60.2%, 61.0% final | 46.1% |
| Power on the workload at tt (goal) | <= 105 mW | 97.750 mW (macros 42.903, clock trees 16.420, registers 26.903, logic 11.525) | 98.293 mW |
| Setup, both modes, ss, tt and ff | slack >= 0 | +0.404 ns worst (func at ss) | +0.242 ns |
| Hold, both modes, ss, tt and ff | slack >= 0 | +0.061 ns worst, shift at ff | +0.071 ns |
| Far macro read path at ss | slack >= 0 | +1.156 ns worst of the class (`u_table0` `dout1`); segment macros +2.08 to +2.99 ns | +1.676 ns |
| CK_CORE insertion and skew at ss | 3.5 ns, 0.6 ns | 3.17 ns, 0.36 ns (tt 1.74, 0.19; ff 1.17, 0.14) | 3.31 ns, 0.41 ns |
| CK_CORE at the tree stage (CI budget) | 2.9 ns, 0.53 ns | 2.71 ns, 0.32 ns | |
| CK_HOST and CK_SMP insertion at ss | 3.5 ns, 3.0 ns | 2.81 ns, 1.65 ns | 3.22 ns, 1.61 ns |
| CK_CORE against CK_HOST at the crossing registers | 0.4 ns | 0.16 / 0.09 / 0.05 ns | 0.01 ns |
| Clock pin slew at tt, macro gates included | 150 ps | 121.6 ps worst (sign-off); clock gates 73 ps (own check) | 121.2 ps |
| Hold at the macro inputs at ff | slack >= 0 | +0.190 ns worst (`make compact-macro-hold`) | +0.12 ns |
| Segment time (goal) | <= 14,600 ns | 14,378 ns, 1,294 cycles | the same |
| Hold cells | < 8% of cell area | 0.63% (crossing 4, macro 7, scan 246, other 189 cells) | 0.73% |
| Static IR drop | 3% per rail | 9.5 mV (0.53%) | 15.7 mV |
| DRC, LVS, antenna, equivalence | clean | clean, equivalent | clean |
| Coverage | 90% of lines and branches | 99.4%, 98.5% | 99.4%, 98.5% |
| Mutants | sign-off bars | 30 of 30, 17 of 20 in control logic; survivors 95, 98 (proved equivalent) and 102 | the same |
| Model and hand-off SDC | within 20 ps | 132 of 132 rows each | 132 of 132 |
| Wire length | | 2.035 m | 2.196 m |

Release 2.2 meets every target of the grade with its own figures (R26, R27):

| Target | Limit | Release 2.2 | Release 2.1 |
|---|---|---|---|
| Power on the workload at tt (goal) | <= 105 mW | 98.293 mW (macros 42.890, clock trees 15.924, registers 27.231, logic 12.248) | 134.902 mW |
| Setup, both modes, ss, tt and ff | slack >= 0 | +0.242 ns worst (shift at ss), func +0.300 ns at ss | +0.383 ns |
| Hold, both modes, ss, tt and ff | slack >= 0 | +0.071 ns worst, shift at ff | +0.078 ns |
| Macro gate enables, setup at ss | slack >= 0 | +5.758 ns worst (path class of its own) | none |
| CK_CORE insertion and skew at ss | 3.5 ns, 0.6 ns | 3.31 ns, 0.41 ns (tt 1.86, 0.26; ff 1.26, 0.19) | 3.46 ns, 0.56 ns |
| CK_HOST and CK_SMP insertion at ss | 3.5 ns, 3.0 ns | 3.22 ns, 1.61 ns | 3.19 ns, 1.51 ns |
| CK_CORE against CK_HOST at the crossing registers | 0.4 ns | 0.01 / 0.02 / 0.01 ns | 0.06 ns |
| Clock pin slew at tt, macro gates included | 150 ps | 121.2 ps worst (sign-off, a spare flop); clock gates 129 ps worst of 38 (own check) | 132.8 ps; gates 91 ps |
| Hold at the macro inputs at ff | slack >= 0 | +0.12 ns worst, with the SDC's 0.2 ns at the macro clock pins | |
| Segment time (goal) | <= 14,600 ns | 14,378 ns, 1,294 cycles | the same |
| Idle and same-index cycles (goals) | overhead <= 176 and <= 64 | 1,367 (+87), 1,309 (+29) as the same_index run's mean | 1,368, 1,308 |
| Hold cells | < 8% of cell area | 0.73% (crossing 20, macro 0, scan 322, other 287 cells) | 0.73% |
| Static IR drop | 3% per rail | 15.7 mV (0.87%) at 98.3 mW | 19.2 mV |
| DRC, LVS, antenna, equivalence | clean | clean, equivalent | clean |
| Coverage | 90% of lines and branches | 99.4%, 98.5% | 99.4%, 98.5% |
| Mutants | sign-off bars | 30 of 30 (locked bench 29 of 30), 17 of 20 in control logic; survivors 95, 98 and 102, all equivalent | 30 of 30, 18 of 20 |
| Drop-in: outline, pins, pin order | those of 1.0 | 0 changes each | 0 |

| Target (specification) | Limit | Measured, release 2.0 (90 MHz) | Release 1.1 (75 MHz) | Source | State |
|---|---|---|---|---|---|
| Setup, both modes, ss, tt and ff | slack >= 0 | +0.383 ns worst, func at ss | +0.328 ns | R21 | met |
| Hold, both modes, ss, tt and ff | slack >= 0 | +0.078 ns worst, shift at ff | +0.065 ns | R21 | met |
| Placed setup slack at ss | >= +0.2 ns | +0.637 ns (1.1 RTL at 90 MHz: +0.131 ns) | | R18, R19 | met |
| Hold buffers and delay cells | < 8% of cell area | 0.73% (crossing 10, macro 0, scan 328, other 240 cells) | 0.74% | R21 | met |
| Segment time (goal) | <= 14,600 ns | 14,378 ns, 1,294 cycles | 17,253 ns | bench, R21 | met |
| Segment time | 256 x PASSES + 64 | 1,294 cycles at 14 lanes (+14) | 1,294 | bench, R21 | met |
| Same-index segment time (goal) | overhead <= 64 cycles | 1,308 cycles, +28, as the same_index run's mean, which also holds a dark pair and a pair of another index | 1,308 | bench, R21 | met |
| Idle latency at 14 lanes (goal) | overhead <= 176 cycles | 1,368 cycles, +88 | 1,367 | bench, R21 | met |
| Idle latency at 16 lanes | 1,200 cycles | 1,121 cycles (`make latency16` on the grade's RTL) | 1,119 | own check, R21 | met |
| Timing models against the flat block | at most 20 ps more slack | 132 of 132 rows, worst +1 ps | 132 of 132 | R21 | met |
| Netlist SDC against the flat block | at most 20 ps more slack | 132 of 132 rows, never optimistic | 132 of 132 | R21 | met |
| CK_CORE insertion | 3.5 ns | 3.46 / 1.95 / 1.31 ns at ss / tt / ff | 3.28 at ss | R21 | met |
| CK_HOST insertion | 3.5 ns | 3.18 / 1.77 / 1.20 ns | 2.87 at ss | R21 | met |
| CK_SMP insertion | 3.0 ns | 1.51 / 0.87 / 0.60 ns | 1.62 at ss | R21 | met |
| CK_CORE skew | 0.6 ns | 0.56 / 0.32 / 0.22 ns | 0.50 at ss | R21 | met |
| CK_HOST and CK_SMP skew | 0.6 ns | 0.01 and 0.11 ns at ss | 0.01, 0.13 | R21 | met |
| CK_CORE against CK_HOST at the crossing registers | 0.4 ns | 0.07 / 0.06 / 0.04 ns | 0.10 at ss | R21 | met |
| Clock pin slew at tt | 150 ps | 132.8 ps worst (sign-off, all clock pins, a spare flop); clock gates 91 ps (own check) | 120, gates 136 | R21 | met |
| SRAM margin of 0.3 ns setup and 0.15 ns hold, both ends of each macro path | in the SDC | 0.334 ns and 0.15 ns beyond CK_CORE's own, at the macro clock pins and at the registers that capture read data | 0.4, 0.15 | SDC | met |
| SRAM address pin transition | 40 ps (macro view) | 56 ps at ss, 35 at tt, 27 at ff; held to the SDC's load limit | 57 at ss | R21 | listed under `[[timing.macro_pin]]` |
| Spare cells | about 1.5%, at least 250 within 300 um of the input port | 560 and 56 ties, 4,869.7 um2; 280 at the input port | none | R20, R21 | met |
| Drop-in: outline, pins, pin order | those of 1.0 | 0 changes each (sign-off's frozen check) | 0 | R21 | met |
| Cells | about 37,500 planned | 35,697 after synthesis | 34,741 | R21 | met |
| Utilization | 45% start, at most 47% at the floorplan | 46.1% at the floorplan, 46.7% final | 45.9% | R19, R21 | met |
| Die outline (goal) | <= 6,200,000 um2 | 6,062,902 um2 (5,183.7 x 1,169.6 um) | the same | R21, and CI | met |
| Signals on met1 to met4 | met5 for the grid only | router limited to met4 | the same | R21 | met |
| Static IR drop | 3% per rail | 19.2 mV (1.07%) at 134.9 mW, 15.7 mW of it in the clock trees | 15.9 mV (0.88%) at 116.4 mW | R21 | met |
| DRC, LVS, antenna | clean | clean | clean | R21 | met |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.5% of branches | 99.3%, 98.5% | R21 | met |
| Mutants | sign-off bars | 29 of 30 and 18 of 20 in control logic (one more proved equivalent); survivors 5, 95 (equivalent) and 102 (equivalent) | 30 of 30, 19 of 20 | R21 | met |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs two parts side by side. The first is release 4.0's synthesis and flow through placement
and the clock tree stage, with the sign-off command's lock, design, bench, coverage and mutants
checks on 4.0 running from synthesis on beside the layout steps and its placement check on the
placed DEF, which measures the die (the goals, which include the power on the workload, are judged
by the whole sign-off on the final layout); then the equivalence of the placed netlist with its RTL,
the early sign-off run on its placed DEF, the eight gate proofs on 4.0's own sources side by side
with two of their narrowed copies, the proof of each unit that differs from 3.1, the mend's bench
runs at 14 and 16 lanes and on the sources without the mend, the floorplan check
against the macro places and straps of 3.0 and 3.1, pin table, utilization and spare pool checks,
4.0's tree-stage clock budget of all three clocks, the gate enable check on the tree stage, and the
scan-shift, reset-unknowns and 16-lane latency checks on the placed netlist, each own check with a
run on a deliberately broken input. The second, which reads none of 4.0's files, is the function
checks (lock, design, bench) of the 1.0 to 3.1 configurations three at a time, 3.1's gate proofs
against 3.0 with three narrowed copies, the proof of survivor 20 with its bad input, 2.2's strict
model bench and gate mutants, and the proof of mutant 98 with its bad input. The layouts of 1.0 to
3.1 are rebuilt by their sign-off targets at each release. Each step's time on a clean clone is in
R34.

Release 4.0: `make speed-source` (the patched copy and 2.2's strict SRAM model), `make speed-synth`,
`make speed-place`, `make speed-cts`, `make speed-gds`, `make speed-bench` (the locked bench at
10.0 ns, or at `SPEED_BENCH_PERIOD`), `make speed-bench-off-period` (at 9.99 and 10.01 ns with the
phase that each run covers) and `make speed-phase-range` with `-bad`, `make speed-equivalence`,
`make speed-early`, `make speed-signoff` (the whole sign-off on the final layout, then every own
check with 3.0's targets, the gate enables on the extracted wires, the spare check, the floorplan
check, the equivalence of the final netlist, the gate proofs and patch proofs with their bad copies,
the benches at 9.99 and 10.01 ns, and the mend's bench runs with their bad input),
`make speed-mend-bench` (the `short_references` and `early_writes` runs at 14 and 16 lanes),
`make speed-mend-bad` (both on the sources without `speed/04` and `speed/05`), `make speed-views`, `make speed-handoff` (views in
`build/speed/handoff`), `make speed-picture`, `make speed-classes` (path classes at ss on the stage
that `SPEED_CLASS_STAGE` names), `make speed-clock-budget`, `make speed-floorplan-check` and
`make speed-enable-check` with their `-bad` inputs, `make speed-utilization-check`,
`make speed-reference-check`, `make speed-stages`, `make speed-macro-hold`, `make speed-savings`,
`make speed-unit-area` with `-bad`, `make speed-hold-hops` and `make speed-coverage-branches`
(reports), `make speed-second-cts` and `make speed-second-clock` (the second placement at a density
of 0.55 through 4.0's tree-stage budget, then routed with its clock check), `make proof-speed-gating`,
`make proof-speed-gating-bad`, `make proof-speed-gating-ci-bad`, `make proof-speed-patches` and
`make proof-speed-patches-bad`, and `make speed-final-CHECK` or `make speed-placed-CHECK` for one
own check. `make proof-mutant-20` and `make proof-mutant-20-bad` run the proof of 3.1's survivor 20,
and `make proof-speed-lag-quiet` with `-bad` its quiet-lag rule on 4.0's correlator.

Release 3.1: `make gating-source` (the patched copy and 2.2's strict SRAM model), `make gating-synth`,
`make gating-place`, `make gating-cts`, `make gating-gds`, `make gating-bench`,
`make gating-equivalence`, `make gating-early`, `make gating-signoff` (the whole sign-off on the
final layout, then every own check with 3.0's targets, the gate enables on the extracted wires, the
spare check, the floorplan check against 3.0's table, the equivalence of the final netlist and every
unit proof with its bad copies), `make gating-views`, `make gating-handoff` (views in
`build/gating/handoff`), `make gating-picture`, `make gating-table` (3.0's load enable groups) with
`-bad`, `make gating-floorplan-check`, `make gating-clock-budget`, `make gating-enable-check` with
their `-bad` inputs, `make gating-reference-check` (3.0's floorplan table written again from 3.0's
final DEF), `make gating-stages` and `make gating-path-classes` (reports), `make gating-macro-hold`,
`make gating-second-cts` and `make gating-second-clock` (the second placement at a density of 0.55
through its tree-stage budget, then routed with its clock check), `make proof-gating`,
`make proof-gating-bad` and `make proof-gating-ci-bad`, and `make gating-final-CHECK` or
`make gating-placed-CHECK` for one own check. `make proof-mutant-95`, `proof-mutant-102` and their
`-bad` inputs run the proofs of mutants 95 and 102.

Release 3.0: `make compact-source` (the patched copy and 2.2's strict SRAM model), `make compact-synth`,
`make compact-place`, `make compact-cts`, `make compact-gds`, `make compact-bench`,
`make compact-equivalence`, `make compact-early`, `make compact-signoff` (the whole sign-off on the
final layout, then every own check with 3.0's targets, the spare check and the equivalence of the
final netlist), `make compact-views`, `make compact-handoff` (views in `build/compact/handoff`),
`make compact-picture`, `make compact-floorplan-check`, `make compact-utilization-check` and
`make compact-clock-budget` with their `-bad` inputs, `make compact-macro-hold` (hold at the macro
inputs at ff after a sign-off run), `make compact-second-clock` (the second placement at a density
of 0.55, routed, and its clock check), and `make compact-final-CHECK` or `make compact-placed-CHECK`
for one own check. `make proof-mutant-98` and `make proof-mutant-98-bad` run the proof of mutant 98.

Release runs: `make release-1.0`, `release-1.1`, `release-2.0`, `release-2.1`, `release-2.2`,
`release-3.0`, `release-3.1` and `release-4.0` each make every file that the release's configuration reads and then run
`signoff run ... --release` into `build/signoff/NAME_release`. The record item of a release run
compares it with rows of `runs/signoff.csv` that only a `--record` run writes, so the rows are
committed alone and the release runs from a checkout that holds them.

Release 2.2: `make lp-source` (the patched copy and 2.2's strict SRAM model), `make lp-synth`,
`make lp-place`, `make lp-cts`, `make lp-gds`, `make lp-bench`, `make lp-equivalence`, `make lp-early`,
`make lp-signoff` (the whole sign-off on the final layout, then every own check, the spare check and
the equivalence of the final netlist), `make lp-views`, `make lp-handoff` (views in
`build/lp/handoff`), `make lp-picture`, `make lp-model-check` and `make lp-model-check-bad`,
`make lp-mutant-table-race`, `make lp-mutant-gate-shut`, `make lp-mutant-gate-open`, and
`make lp-final-CHECK` or `make lp-placed-CHECK` for one own check. `make power-report` gives a
sign-off run's power by class, unit and macro port (`POWER_RUN`, `POWER_LIMITS`), and
`make power-report-bad` its bad inputs.

Release 2.0: `make grade-source`, `make grade-synth`, `make grade-place`, `make grade-gds`,
`make grade-bench` (the locked bench on the grade's sources at 11.111 ns), `make grade-equivalence`,
`make grade-early`, `make grade-signoff` (the whole sign-off on the final layout, then every own
check and the spare check), `make grade-views`, `make grade-handoff` (views in
`build/grade/handoff`), `make spares-list` and `make spares-check` (the free spare cells by type and
place, and their check), `make grade-picture` and `make grade-spare-picture`, and
`make grade-final-CHECK` or `make grade-placed-CHECK` for one own check on the grade's final or
placed stage.

Release 2.1: `make metal-source`, `make metal-synth`, `make metal-bench`, `make metal-patch` (the
patch and its proofs, `build/metal/patch/patch.txt`), `make metal-gds`, `make metal-signoff` (the
whole sign-off, then every own check, `metal-spares-check`, `metal-wiring-check`, the proof of the
patched database and `metal-equivalence`), `make metal-views`, `make metal-handoff` (views in
`build/metal/handoff`), `make metal-picture`, `make metal-spares-list` (taken and free spares),
`make metal-wiring-check-bad`, and `make spares-check-taken-bad` with `SPARES_DEF`, `SPARES_PLAN`
and `SPARES_TAKEN` of the 2.1 folder. `SPARES_TAKEN` is empty by default, and `spares-check`
then checks the whole pool as in 2.0.

Releases 1.0 and 1.1: `make synth`, `make place`, `make gds` (through clock tree, routing, ECO rounds
and the GDS merge), `make handoff` (GDS, LEF, Liberty for `func` and `shift` at ss, tt and ff,
netlist, SPEF for each corner, and standalone SDC of both modes for each corner and for the models,
in `build/handoff`), `make bench` (the bench in the simulator), `make signoff` (the whole sign-off on
the final layout, then the project's own checks), `make checks` (the own checks alone), `make
latency16` (the idle bench at 16 lanes), `make clock-levels` (the clock trees stage by stage) and
`make worst-paths` (the three worst setup and hold paths of each mode at ss and ff, after a sign-off
run), `make model-check` and `make sdc-check` (the hand-off views against the flat block), and
`make extremes-lanes` (the window-end case at 12 to 16 lanes). For release 1.1: `make eco-source`,
`make eco-synth`, `make eco-gds`, `make eco-signoff`, `make eco-views`, `make eco-handoff` and
`make eco-picture`. `build/` may be a link to a cache folder; every stage rebuilds from committed
files.

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, with the sky130A PDK in `$PDK_ROOT`. `tools/install.sh` installs the Debian
packages the build uses, the SMT solver of the 1.1 patch proof among them, and checks that the tools
are present.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rsc_pkg.sv` sets `LANES` (release 1.0) |
| `eco/` | RTL and bench patches of release 1.1, applied in name order |
| `grade/` | patches of release 2.0 on the patched copy of 1.1, applied in name order |
| `eco/metal/` | RTL and bench patches of release 2.1, applied after those of `eco/` and `grade/` |
| `power/` | RTL and bench patches of release 2.2, applied after those of `eco/metal/` |
| `compact/` | REVISION patches of release 3.0 (RTL and bench), applied after those of `power/` |
| `gating/` | RTL and bench patches of release 3.1 (REVISION and the register clock gates), applied after those of `compact/` |
| `speed/` | patches of release 4.0 (REVISION, the bench's REVISION, the 100 MHz clocks of `design.json`, the mends of the input port, segment buffer and correlator, and the bench runs of those mends), applied after those of `gating/` |
| `tb/` | self-checking top-level bench and its bit-exact reference model (locked) |
| `tests/` | the extra bench of the grade's lanes (locked), the bench of 2.2's strict SRAM model, the proofs of mutants 20, 95, 98 and 102, the unit proofs of 3.1's gates, and the gate and patch proofs of 4.0 |
| `constraints/` | SDC for the functional and scan shift modes, the functional SDCs of the 90 and 100 MHz grades, the pin tables of the strip and of 3.0, and 3.0's macro places and straps (generated) |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, final and view stages, the release 1.1 patch stages, the spare cells of release 2.0, the metal-only change of release 2.1, the macro port gates of release 2.2, the floorplan of release 3.0, the clock settings of release 3.1, and the pictures |
| `scripts/` | own checks, the power report, the strict SRAM model of 2.2, and CI |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the tools, with their versions |
