# Pampanga-RSC

Pampanga-RSC is the Rayleigh-signature correlator of an OFDR fiber shape-sensing interrogator.
For each fiber segment it takes a reference and a measurement spectrum of 256 I/Q bins from the
upstream range-transform engine, stores their amplitudes in a ring of twelve segment pairs,
correlates each pair over 64 lags around the shift that the segment gave last time, and reports
the shift to 1/64 bin with a quality figure. It is one flat block on sky130hd, `pampanga_rsc`,
with 14 multiply-accumulate lanes, about 35,000 cells and eight 512x32 SRAMs, clocked at 75 MHz
(CK_CORE) with a 37.5 MHz host clock (CK_HOST) and a 100 MHz asynchronous input clock (CK_SMP).

![Routed layout](doc/layout.png)

The picture is the routed database of R12, drawn by `flow/route_picture.tcl` (`make pnr_picture`).
The six segment macros run along the north edge, the two shift-table macros sit at the south edge
either side of the correlator, and the input port is in the corridor between the macro groups.

**Status: not signed off.** The full sign-off run R12 passed 28 checks, with setup and hold met in
both modes at every corner, DRC, LVS, antenna, IR drop, power, bench, coverage and mutants, and
failed one: the clock pin slew at tt (241 ps against 150 ps), which stands in `signoff/pending`. The
project's own checks all passed on that database. The RTL is frozen at commit 733af3f.

## Targets

Figures name the run that made them: R-numbers are run records in `runs/`, bench figures come from
the sign-off bench check. Figures that rest on the typical-only SRAM timing view are estimates.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, both modes, ss, tt and ff | slack >= 0 | +0.323 ns worst (estimate where an SRAM path is worst) | R12 | met |
| Hold, both modes, ss, tt and ff | slack >= 0 | +0.088 ns worst | R12 | met |
| Hold buffers and delay cells | < 8% of cell area | 0.53% (crossing 37, macro 0, scan 72, other 252 cells) | R12 | met |
| Clock skew per domain | 0.6 ns | CK_CORE 0.38 ns at ss | R12 | met |
| CK_CORE insertion | 3.5 ns | 3.33 ns at ss | R12 | met |
| CK_HOST insertion | 3.5 ns | 3.14 ns at ss | R12 | met |
| CK_SMP insertion | 3.0 ns | 1.73 ns at ss | R12 | met |
| CK_CORE against CK_HOST at the crossing registers | 0.4 ns | 0.05 / 0.03 / 0.01 ns at ss / tt / ff | R12 | met |
| SRAM pins on the typical view with 0.3 ns setup and 0.15 ns hold margin | in the SDC | 0.4 ns and 0.2 ns held in func | SDC | met |
| SRAM address pin transition | 40 ps (macro view) | within the electrical check with the listed pins | R12 | listed under `[[timing.macro_pin]]` |
| Segment time | 256 x PASSES + 64 | 1,294 cycles at 14 lanes (+14), one index repeated 1,308 (+28) | bench, f9452a2 | met |
| Idle latency at 16 lanes | 1,200 cycles | 1,119 cycles with a 16-lane copy of the package; 1,367 at the chosen 14 lanes (+87 over five passes, 176 allowed) | bench, 7440c54 | met |
| Cells | about 35,000 | 34,778 at 14 lanes (37,173 at 16) | R01 | met |
| Starting utilization | 45% | 45.8% at the floorplan, 46.1% placed | R02 | met |
| Signals on met1 to met4 | met5 for the grid only | router limited to met4 | R08 | met |
| Static IR drop | 3% per rail | 15.4 mV (0.86%) at 113.5 mW | R12 | met |
| DRC, LVS, antenna | clean | clean | R12 | met |
| Clock pin slew at tt | 150 ps | 241 ps, 5,216 of 8,320 pins over | R12 | **open** |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.2% of branches | R12 | met |
| Mutants | sign-off bars | passed, six survivors listed | CI | met |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants, goals),
synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early
sign-off run on the placed DEF, the floorplan check and the scan-shift, reset-unknowns and
utilization checks, each with a run on a deliberately broken input. It takes about ten minutes.

Other targets: `make synth`, `make place`, `make gds` (through clock tree, routing, ECO rounds and
the GDS merge), `make handoff` (GDS, LEF, Liberty for ss, tt and ff, netlist, SPEF for each corner
and the SDC of both modes in `build/handoff`), `make bench` (the bench in the simulator),
`make signoff` (the whole sign-off on the final layout, then the project's own checks), and
`make checks` (the own checks alone). `build/` may be a link to a cache folder; every stage rebuilds
from committed files.

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, with the sky130A PDK in `$PDK_ROOT`. `tools/install.sh` installs the Debian
packages the build uses and checks that the tools are present.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rsc_pkg.sv` sets `LANES` |
| `tb/` | self-checking top-level bench and its bit-exact reference model |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, final and view stages |
| `scripts/` | own checks and CI |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the tools, with their versions |
