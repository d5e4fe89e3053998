# Pampanga-RSC

Pampanga-RSC is the Rayleigh-signature correlator of an OFDR fiber shape-sensing interrogator.
For each fiber segment it takes a reference and a measurement spectrum of 256 I/Q bins from the
upstream range-transform engine, stores their amplitudes in a ring of twelve segment pairs,
correlates each pair over 64 lags around the shift that the segment gave last time, and reports
the shift to 1/64 bin with a quality figure. It is one flat block on sky130hd, `pampanga_rsc`,
with 14 multiply-accumulate lanes, about 36,000 cells and eight 512x32 SRAMs. Release 2.0, the speed
grade, runs CK_CORE at 90 MHz with a 45 MHz host clock (CK_HOST) and a 100 MHz asynchronous input
clock (CK_SMP); releases 1.0 and 1.1 run CK_CORE at 75 MHz.

![Routed layout of release 2.0](doc/layout_2_0.png)

![Release 2.0 spare cells](doc/layout_2_0_spares.png)

The pictures are the final database of release 2.0 (R21), drawn by `flow/route_picture.tcl` and
`flow/spare_picture.tcl` (`make grade-picture`, `make grade-spare-picture`). The six segment macros
run along the north edge, the two shift-table macros sit at the south edge either side of the
correlator, and the input port is in the corridor between the macro groups. In the second picture
each cell is a grey outline and the 504 logic spares are green: 280 of the pool's 560 spares stand
within 300 um of the input pins, the rest beside the control logic of the register and result
ports, the peak unit and the segment buffer.

![Routed layout of release 1.0](doc/layout.png)

![Release 1.1 layout](doc/layout_1_1.png)

The third picture is the routed database of release 1.0 (R14). The fourth is the release 1.1
database, drawn by `flow/eco_picture.tcl` (`make eco-picture`) with each cell as a grey outline:
the 258 cells of the patch are green and the 31 repair buffers yellow, in the corridor between the
macro groups, most of them in its northern half among the input port and detector cells.

## Releases

**Release 2.0: signed off.** The 90 MHz grade has the function of release 1.1 and drops into its
place: the same outline, pins, pin order and macros. It is a new layout from RTL with spare cells in
its base layer. Its figures come from commit RELEASE_COMMIT (R22): from a clean checkout with an
empty build folder, `make grade-signoff` gave SIGNOFF PASS with every own check passing,
`signoff run signoff/pampanga_rsc_90.toml --release` passed with nothing open, and
`make grade-handoff` built every view; in the same checkout `make signoff` (1.0) and
`make eco-signoff` (1.1) still gave SIGNOFF PASS with every own check passing. Tool versions and
which tool runs each step are in `tools/README.rst`.

| Release | Built by | Signed off by | Sources | Figures |
|---|---|---|---|---|
| 1.0, 75 MHz | `make gds` | `make signoff`, `signoff/pampanga_rsc.toml` | `rtl/`, `tb/`, the flow as released | commit f4e7cc1 (R15), rebuilt byte for byte in R17 and R22 |
| 1.1, 75 MHz | `make eco-gds`, an ECO on the 1.0 database | `make eco-signoff`, `signoff/pampanga_rsc_eco.toml` | `eco/` patches on a copy in `build/eco/source` | commit c01ed8f (R16, R17), rebuilt in R22 |
| 2.0, 90 MHz | `make grade-gds`, a new layout from RTL | `make grade-signoff`, `signoff/pampanga_rsc_90.toml` | `eco/` and then `grade/` patches on a copy in `build/grade/source` | R21, R22 |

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

Closed: every sign-off check and every target below in all three releases; the grade at 90 MHz
with positive setup and hold slack in both modes at ss, tt and ff; its spare pool, placed where the
one ECO so far needed cells. Open, and listed with their cases in the design review and the run
records: the CK_CORE tree above its leaves is the tree builder's, and its insertion at ss is 3.46
ns in 2.0 against the limit of 3.5 ns; clock-typed data nets have no check of their own; every
figure that touches an SRAM pin rests on the macro's typical-only timing view and is an estimate;
in 2.0 three mutants survive sign-off's draw (one in a lane's low half, one in a lane group's clock
enable, and the equivalent one of 1.1), one in 1.1 and two in 1.0.

## Targets

Figures name the run that made them: R-numbers are run records in `runs/`, bench figures come from
the sign-off bench check. Figures that rest on the typical-only SRAM timing view are estimates.
Clock figures are the own clock check's on the final database with sign-off's extraction rules;
the 1.1 ECO keeps the 1.0 clock trees.

| Target (specification) | Limit | Measured, release 1.1 | Source | State |
|---|---|---|---|---|
| Setup, both modes, ss, tt and ff | slack >= 0 | +0.328 ns worst, func at ss (1.0: +0.329) | R16, R17 | met |
| Hold, both modes, ss, tt and ff | slack >= 0 | +0.065 ns worst, shift at ff (1.0: the same) | R16, R17 | met |
| Hold buffers and delay cells | < 8% of cell area | 0.74% (crossing 4, macro 0, scan 350, other 228 cells; 1.0 the same) | R17 | met |
| ECO cells added, removed, moved, resized | what the patched cone needs | 289 (258 copied, 31 repair buffers), 270, 0, 0 | R16, R17 | met |
| ECO nets rerouted | counted | 716 | R16, R17 | stated |
| Credits after twelve references in the place of a measurement | every credit back | 12 of 12 (lost_measurement; 1.0 RTL: 5) | bench, R16 | met |
| Timing models against the flat block | at most 20 ps more slack | 132 of 132 rows, worst +0.9 ps on a port | R17 | met |
| Netlist SDC against the flat block | at most 20 ps more slack | 132 of 132 rows, never optimistic | R17 | met |
| CK_CORE insertion | 3.5 ns | 3.28 / 1.85 / 1.25 ns at ss / tt / ff (1.0: 3.27 at ss) | R17 | met |
| CK_HOST insertion | 3.5 ns | 2.87 / 1.61 / 1.09 ns | R17 | met |
| CK_SMP insertion | 3.0 ns | 1.62 / 0.93 / 0.64 ns (1.0: 1.61 at ss) | R17 | met |
| CK_CORE skew | 0.6 ns | 0.50 / 0.32 / 0.23 ns (1.0: 0.49 at ss) | R17 | met |
| CK_HOST skew | 0.6 ns | 0.01 / 0.01 / 0.01 ns | R17 | met |
| CK_SMP skew | 0.6 ns | 0.13 / 0.08 / 0.06 ns | R17 | met |
| CK_CORE against CK_HOST at the crossing registers | 0.4 ns | 0.10 / 0.05 / 0.03 ns (1.0: 0.09 at ss) | R17 | met |
| Clock pin slew at tt | 150 ps | 120 ps worst (sign-off, all register and macro clock pins); clock gates 136 ps (own check) | R17 | met |
| SRAM margin of 0.3 ns setup and 0.15 ns hold, both ends of each macro path | in the SDC | 0.4 ns and 0.15 ns beyond CK_CORE's own, at the macro clock pins and at the 235 registers that capture read data | SDC | met |
| SRAM address pin transition | 40 ps (macro view) | 57 ps at ss, 36 at tt, 27 at ff; the pins are held to the SDC's load limit | R14 | listed under `[[timing.macro_pin]]` |
| Segment time | 256 x PASSES + 64 | 1,294 cycles at 14 lanes (+14) | bench, R16 | met |
| Same-index segment time (goal) | overhead <= 64 cycles | 1,308 cycles, +28 | bench, R16 | met |
| Idle latency at 16 lanes | 1,200 cycles | 1,119 cycles (`make latency16` on the patched RTL); 1,367 at the chosen 14 lanes (+87 over five passes) | own check, R17 | met |
| Window end at 12 to 16 lanes | peak within the 64-lag window | extremes passes at 12, 14, 15 and 16 lanes (`make extremes-lanes`) | R16 | met |
| Cells | about 35,000 | 34,639 logic cells after synthesis of the patched RTL (1.0: 34,786) | R16 | met |
| Starting utilization | 45% | 45.9% at the floorplan | R14 | met |
| Die outline (goal) | <= 6,200,000 um2 | 6,062,902 um2 (5,183.7 x 1,169.6 um), frozen in 1.1 | R14, R16, and CI | met |
| Signals on met1 to met4 | met5 for the grid only | router limited to met4 | R08 | met |
| Static IR drop | 3% per rail | 15.9 mV (0.88%) at 116.4 mW, 11.8 mW of it in the clock trees | R16 | met |
| DRC, LVS, antenna | clean | clean | R16, R17 | met |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches (1.0: 99.1%, 98.2%) | R17 | met |
| Mutants | sign-off bars | 30 of 30 and 19 of 20 in control logic; survivor 99 (equivalent) | R17 | met |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the grade's synthesis and flow through placement and the clock tree stage, then the
sign-off command's function checks on the grade (lock, design, bench, coverage, mutants, and
placement and goals on the placed DEF, which measures the die outline), the equivalence of the
grade's placed netlist with its RTL, the early sign-off run on its placed DEF, the floorplan and pin
table check, the spare pool check on the tree stage, the scan-shift, reset-unknowns, utilization and
16-lane latency checks on the placed netlist, each own check with a run on a deliberately broken
input, and the function checks (lock, design, bench) of the 1.0 and 1.1 configurations. The layouts
of 1.0 and 1.1 are rebuilt by their sign-off targets at each release. It takes about fifteen
minutes.

Release 2.0: `make grade-source`, `make grade-synth`, `make grade-place`, `make grade-gds`,
`make grade-bench` (the locked bench on the grade's sources at 11.111 ns), `make grade-equivalence`,
`make grade-early`, `make grade-signoff` (the whole sign-off on the final layout, then every own
check and the spare check), `make grade-views`, `make grade-handoff` (views in
`build/grade/handoff`), `make spares-list` and `make spares-check` (the free spare cells by type and
place, and their check), `make grade-picture` and `make grade-spare-picture`, and
`make grade-final-CHECK` or `make grade-placed-CHECK` for one own check on the grade's final or
placed stage.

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
| `tb/` | self-checking top-level bench and its bit-exact reference model |
| `constraints/` | SDC for the functional and scan shift modes, the grade's functional SDC, and the pin table of the outline and pins (generated) |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, final and view stages, and the release 1.1 patch stages |
| `scripts/` | own checks and CI |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the tools, with their versions |
