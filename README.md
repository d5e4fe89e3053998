# Pampanga-RSC

Pampanga-RSC is the Rayleigh-signature correlator of an OFDR fiber shape-sensing interrogator.
For each fiber segment it takes a reference and a measurement spectrum of 256 I/Q bins from the
upstream range-transform engine, stores their amplitudes in a ring of twelve segment pairs,
correlates each pair over 64 lags around the shift that the segment gave last time, and reports
the shift to 1/64 bin with a quality figure. It is one flat block on sky130hd, `pampanga_rsc`,
with 14 multiply-accumulate lanes, about 35,000 cells and eight 512x32 SRAMs, clocked at 75 MHz
(CK_CORE) with a 37.5 MHz host clock (CK_HOST) and a 100 MHz asynchronous input clock (CK_SMP).

![Routed layout](doc/layout.png)

The picture is the routed database of R14, drawn by `flow/route_picture.tcl` (`make pnr_picture`);
release 1.1 keeps its placement. The six segment macros run along the north edge, the two
shift-table macros sit at the south edge either side of the correlator, and the input port is in
the corridor between the macro groups.

**Release 1.1: signed off.** Release 1.1 corrects the input port's credit count where a reference
arrives in the place of a measurement, and a one-cycle credit hole at the edge of a grant. It is a
functional ECO on the routed database of release 1.0, with all its figures from commit c01ed8f
(R17): from a clean checkout with an empty build folder, `make signoff` gave SIGNOFF PASS on 1.0
with every own check passing, `make eco-signoff` gave SIGNOFF PASS on 1.1 with every own check
passing, `frozen` and equivalence included, `make eco-handoff` built every view, and
`signoff run signoff/pampanga_rsc_eco.toml --release` passed with nothing open. Tool versions and
which tool runs each step are in `tools/README.rst`.

- Release 1.0 is built by `make gds` and signed off by `make signoff`, from `rtl/`, `tb/` and the
  flow as they were released (commit f4e7cc1, R15); the rebuild gives the same layout, and its
  views are now written as those of 1.1.
- Release 1.1 is built by `make eco-gds`: `eco/` holds the RTL and bench patches, which make
  applies to a copy in `build/eco/source`. The patched copy is synthesized, the changed registers'
  next-state logic (258 cells) is copied into the 1.0 final database, 270 old cells are swept, and
  the new cells are placed in free sites and routed with no 1.0 cell moved (R16). `make
  eco-signoff` runs its own sign-off configuration, `signoff/pampanga_rsc_eco.toml`, with the same
  locked limits and a frozen table, and `make eco-handoff` writes its views.

Closed: every sign-off check and every target below, in both releases; the timing models and the
netlist SDC of the hand-off are no longer optimistic; the clock gates' clock pins have a check.
Open, and listed with their cases in the design review and the run records: the CK_CORE tree above
its leaves is the tree builder's, and the trunk taps' trees set its latest sink and skew;
clock-typed data nets have no check of their own; every figure that touches an SRAM pin rests on
the macro's typical-only timing view and is an estimate; one mutant survives in 1.1 (equivalent)
and two in 1.0.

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

It runs synthesis and the flow through placement, then the sign-off command's function checks
(lock, design, bench, coverage, mutants, and placement and goals on the placed DEF, which measures
the die outline), the 16-lane latency run, equivalence of the placed netlist with the RTL, the
early sign-off run on the placed DEF, the function checks of the release 1.1 configuration (lock,
design, bench) on the patched copy, the floorplan check and the scan-shift, reset-unknowns and
utilization checks, each own check with a run on a deliberately broken input. It takes about ten
minutes.

Other targets: `make synth`, `make place`, `make gds` (through clock tree, routing, ECO rounds and
the GDS merge), `make handoff` (GDS, LEF, Liberty for `func` and `shift` at ss, tt and ff, netlist,
SPEF for each corner, and standalone SDC of both modes for each corner and for the models, in
`build/handoff`), `make bench` (the bench in the simulator), `make signoff` (the whole sign-off on
the final layout, then the project's own checks), `make checks` (the own checks alone), `make
latency16` (the idle bench at 16 lanes), `make clock-levels` (the clock trees stage by stage) and
`make worst-paths` (the three worst setup and hold paths of each mode at ss and ff, after a sign-off
run), `make model-check` and `make sdc-check` (the hand-off views against the flat block), and
`make extremes-lanes` (the window-end case at 12 to 16 lanes). For release 1.1: `make eco-source`,
`make eco-synth`, `make eco-gds`, `make eco-signoff`, `make eco-views` and `make eco-handoff`. `build/` may be a link to a cache folder; every stage rebuilds from committed files.

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, with the sky130A PDK in `$PDK_ROOT`. `tools/install.sh` installs the Debian
packages the build uses and checks that the tools are present.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rsc_pkg.sv` sets `LANES` (release 1.0) |
| `eco/` | RTL and bench patches of release 1.1, applied in name order |
| `tb/` | self-checking top-level bench and its bit-exact reference model |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, final and view stages, and the release 1.1 patch stages |
| `scripts/` | own checks and CI |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the tools, with their versions |
