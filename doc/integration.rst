==============================
Pampanga-RSC integration notes
==============================

Pampanga-RSC is a flat hard block, a strip of 4.5:1 that sits between the
range-transform engine to the north and the host subsystem to the south. Its die is
5,183.7 x 1,169.6 um, as derived in *Pampanga-RSC specification*, section
"Floorplan". These notes give what the chip must provide around it and what it
receives. The ports, protocols and registers are given in *Pampanga-RSC
interface*. Figures marked with a run, such as R14, come from that run's record in
``runs/``.

Release 4.0, the 100 MHz grade of release 3.1, drops into the place of release 3.1 and is
described first, in "Release 4.0". Release 3.1, the compact derivative with gated register clocks,
drops into the place of release 3.0 and follows in "Release 3.1". Release 3.0, the compact derivative, has an outline and
pin map of its own and follows in "Release 3.0". Release 2.2, the power recovery, follows in "Release 2.2". Release 2.1, release 2.0
with a revision register added, follows in "Release 2.1". Release 2.0, the 90 MHz grade, follows in "Release 2.0". It takes the place of
release 1.1 with the same outline, pins, sides, ports, protocols, scan chains and power sources,
and the sections after it hold for 2.0 where that section does not replace them.

These notes are for release 1.1, a functional ECO on the routed database of release 1.0
(R16). It corrects the credit of a reference that arrives in the place of a measurement
(*Pampanga-RSC interface*, section "Changes from release 1.0"). Placement, clock trees,
pins and outline are those of 1.0, so the pins, clocks, insertion, scan and power figures
of 1.0 (R14) hold for 1.1, and the sign-off of 1.1 (R16, R17) repeats them. The views
below are taken from the 1.1 database. What stays open is listed at the end.

Release 4.0
===========

Release 4.0 has the function, ports, protocols, registers and scan chains of release 3.1 with
CK_CORE at 100 MHz (10.000 ns) and CK_HOST at 50 MHz (20.000 ns), and reads 0x0000_0400 at
REVISION. It drops into 3.1's place: the same outline, pins, pin order, macro places and grid,
which sign-off's frozen check holds against 3.1's final DEF and the floorplan check against the
macro places and straps of 3.0 and 3.1. Its RTL is 3.1's but for REVISION and two mends, and every
latency in cycles is 3.1's (*Pampanga-RSC specification*, section "Speed grade of 100 MHz (release
4.0)").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.0 (R34)
     - Release 3.1 (R30)
   * - CK_CORE, CK_HOST, CK_SMP
     - 10.000, 20.000, 10.0 ns
     - 11.111, 22.222, 10.0 ns
   * - power on the workload at tt, the specification's 5 mW per SRAM included
     - 98.6 mW
     - 92.1 mW
   * - static drop on each rail
     - 9.7 mV (0.54%)
     - 8.9 mV (0.49%)
   * - CK_CORE insertion and skew at ss
     - 3.19 ns, 0.46 ns
     - 3.14 ns, 0.49 ns
   * - CK_HOST and CK_SMP insertion at ss
     - 2.86 ns, 2.10 ns
     - 2.70 ns, 2.55 ns
   * - CK_CORE against CK_HOST at the crossing registers, ss
     - 0.09 ns
     - 0.20 ns
   * - hold cells (crossing, macro, scan, other)
     - 2, 19, 377, 258 cells, 0.77%
     - 12, 5, 429, 265 cells, 0.83%
   * - a result under sustained load
     - every 1,294 CK_CORE cycles on average on the workload, 12.94 us
     - every 1,294 cycles on average, 14.38 us

- Clocks: the chip's clock unit gives CK_CORE at 10.000 ns and CK_HOST at exactly twice that, with
  rising edges aligned at the ports, and CK_SMP at 100 MHz from its own source. CK_SMP's insertion
  is 2.10 ns at ss on 4.0 against 2.55 ns on 3.1, so the chip's CK_SMP tree must allow for 4.0's
  figure, not 3.1's; CK_CORE's is 0.05 ns longer than 3.1's.
- Resets: each reset pin stays low for at least 16 CK_CORE cycles, 160 ns.
- Scan: the eight chains of 3.1 by clock, ordered by 4.0's placement; shift stays at 25 MHz.
- The hand-off views of 4.0 come from its own database (``make speed-handoff``, in
  ``build/speed/handoff``). The views, SDC and timing models of 3.1 do not apply, and the
  functional SDC is ``constraints/pampanga_rsc_100.func.sdc``.
- A host tells 4.0 from 3.1 by REVISION alone (0x0000_0400 against 0x0000_0301).
- Host software: a CONTROL or TABLE_DATA write applies to each pair that the correlator takes
  after it, which behind a running pair is no earlier than the start of that pair's last pass
  (*Pampanga-RSC interface*, section "Register map"). To change the mode or the table before the
  next pair, write enable 0 before that pass begins, make the changes, and write enable 1. On 3.1
  and earlier releases the next pair can be taken up to a whole pair earlier.
- Upstream: a reference cut at its first or second beat is a bad pair on 4.0 and returns its
  credit. On 1.0 to 3.1 it loses its credit until a reset, so an upstream that feeds those
  releases must not send references shorter than three beats.

Release 3.1
===========

Release 3.1 has the function, clocks, ports, protocols, registers and scan chains of release 3.0
and reads 0x0000_0301 at REVISION. It drops into 3.0's place: the same outline, pins, pin order,
macro places and grid, which sign-off's frozen check holds against 3.0's final DEF and the
floorplan check against 3.0's macro places and straps. Its registers that load rarely and the
input FIFO's words take their clock through gates in the RTL, which no port shows (*Pampanga-RSC
specification*, section "Gated register clocks (release 3.1)").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.1 (R30)
     - Release 3.0 (R28)
   * - die, core
     - as 3.0
     - 3,405.38 x 1,362.72 um; 10.12, 10.88 to 3,395.26, 1,351.84 um
   * - power on the workload at tt, the specification's 5 mW per SRAM included
     - 92.1 mW
     - 97.8 mW
   * - static drop on each rail
     - 8.9 mV (0.49%)
     - 9.5 mV (0.53%)
   * - CK_CORE insertion and skew at ss
     - 3.14 ns, 0.49 ns
     - 3.17 ns, 0.36 ns
   * - CK_HOST and CK_SMP insertion at ss
     - 2.70 ns, 2.55 ns
     - 2.81 ns, 1.65 ns
   * - CK_CORE against CK_HOST at the crossing registers, ss
     - 0.20 ns
     - 0.16 ns
   * - hold cells (crossing, macro, scan, other)
     - 12, 5, 429, 265 cells, 0.83% (own hold check, R31)
     - 4, 7, 248, 265 cells, 0.63% (the same check)

- Pins, supply and sides are those of 3.0 above; ``constraints/pampanga_rsc_compact.pins`` and the
  hand-off LEF give every pin's box.
- Clocks: CK_SMP reaches the FIFO words 0.9 ns later than in 3.0, through a gate and its own
  branch, and the chip's CK_SMP tree must allow for the insertion above. CK_CORE and CK_HOST are as
  for 3.0.
- Scan: ``scan_en`` opens every gate, so shift reaches every flop as in 3.0, on the same eight
  chains by clock.
- The hand-off views of 3.1 come from its own database (``make gating-handoff``, in
  ``build/gating/handoff``). The views, SDC and timing models of 3.0 do not apply.
- A host tells 3.1 from 3.0 by REVISION alone (0x0000_0301 against 0x0000_0300).

Release 3.0
===========

Release 3.0 has the function, clocks, ports, protocols, registers and scan chains of release 2.2
and reads 0x0000_0300 at REVISION. It does not drop into the place of 1.0 to 2.2: it is a new
layout in a 2.5:1 outline for a chip that gives the block such a place (*Pampanga-RSC
specification*, section "Compact derivative (release 3.0)").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0 (R28)
     - Release 2.2 (R26)
   * - die
     - 3,405.38 x 1,362.72 um, 4.641 mm2
     - 5,183.74 x 1,169.60 um, 6.063 mm2
   * - core, from the die's lower left corner
     - 10.12, 10.88 to 3,395.26, 1,351.84 um
     - 10.12, 10.88 to 5,173.62, 1,158.72 um
   * - power on the workload at tt, the specification's 5 mW per SRAM included
     - 97.8 mW
     - 98.3 mW
   * - static drop on each rail
     - 9.5 mV (0.53%)
     - 15.7 mV (0.87%)
   * - CK_CORE insertion and skew at ss
     - 3.17 ns, 0.36 ns
     - 3.31 ns, 0.41 ns
   * - CK_HOST and CK_SMP insertion at ss
     - 2.81 ns, 1.65 ns
     - 3.22 ns, 1.61 ns
   * - CK_CORE against CK_HOST at the crossing registers, ss
     - 0.16 ns
     - 0.01 ns

- Pins: the same sides and layers as 1.0 (met2), in the same order along each edge. The north edge
  carries the input port, ``in_credit``, ``CK_SMP``, ``RST_SMP_N``, ``scan_in[0]`` and
  ``scan_out[0]``, the 48 interface pins between x 1,624 and 1,815 um. The south edge carries the
  result and register ports, ``CK_CORE``, ``CK_HOST``, their resets, ``scan_en``, ``test_mode``,
  ``scan_in[1]`` and ``scan_out[1]`` between x 1,518 and 1,901 um, and ``scan_in[7:2]`` and ``scan_out[7:2]`` spread
  from x 147 to 3,259 um. ``CK_CORE`` and ``CK_SMP`` sit at x 1,702.6 um. Every pin's box is in
  ``constraints/pampanga_rsc_compact.pins`` and in the hand-off LEF.
- Supply: met5 straps across the die every 54.4 um, VDD from y 51.7 um and VSS from y 24.5 um,
  with pins at both ends on the west and east die edges, where the chip grid must join them, as in
  1.0. Signals use met1 to met4 only.
- Clocks: the chip's clock tree must reach the block's pins the insertion above ahead of the
  chip's flops, as for 2.2. CK_HOST lands 0.16 ns before CK_CORE at the crossing registers at ss,
  within the specification's 0.4 ns.
- The hand-off views of 3.0 come from its own database (``make compact-handoff``, in
  ``build/compact/handoff``). The views, SDC and timing models of 2.2 do not apply.
- A host tells 3.0 from 2.2 by REVISION alone (0x0000_0300 against 0x0000_0202).

Release 2.2
===========

Release 2.2 has the function of release 2.1, reads 0x0000_0202 at REVISION, and drops into the
same place: the outline, pins, pin order, sides, ports, protocols, scan chains and power sources
of 1.0, and the clocks of 2.0. It is a new layout from RTL whose SRAM ports are clocked only on
the edges where they are enabled (*Pampanga-RSC specification*, section "Gated macro port clocks
(release 2.2)"). Nothing at the ports shows the gates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2
     - Release 2.1
   * - power on the workload at tt, the specification's 5 mW per SRAM included (R26)
     - 98.3 mW
     - 134.9 mW
   * - static drop on each rail
     - 15.7 mV (0.87%)
     - 19.2 mV (1.07%)
   * - CK_CORE insertion and skew at ss
     - 3.31 ns, 0.41 ns
     - 3.46 ns, 0.56 ns
   * - CK_HOST and CK_SMP insertion at ss
     - 3.22 ns, 1.61 ns
     - 3.19 ns, 1.51 ns

- The chip's grid and its supply budget may take 98.3 mW for the block on the workload. A
  workload that reads the segment memories on more cycles draws more: each enabled port-cycle of
  a macro costs 27.6 pJ, 2.49 mW for a port enabled on every cycle at 90 MHz.
- In shift, ``scan_en`` opens every macro port gate, as it opens the block's other clock gates,
  so the macros are clocked on every shift edge, as in 2.1.
- The hand-off views of 2.2 come from its own database and replace those of 2.0 and 2.1; the
  port budgets and arrivals of the hand-off SDC are written from it (``make lp-handoff``).
- A host tells 2.2 from 2.1 by REVISION alone (0x0000_0202 against 0x0000_0201).

Release 2.1
===========

Release 2.1 adds the read-only REVISION register at 0x2C to release 2.0, as a metal-only ECO on
the routed 2.0 database. Its outline, pins, clocks, ports and protocols are those of 2.0, and
every register and behaviour but REVISION is as in 2.0 (*Pampanga-RSC interface*, section
"Release 2.1").

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Release
     - 0x2C reads
     - ID reads
     - credit rule
     - CK_CORE
   * - 1.0
     - 0
     - 0x5253_430E
     - 1.0
     - 75 MHz
   * - 1.1
     - 0
     - 0x5253_430E
     - 1.1
     - 75 MHz
   * - 2.0
     - 0
     - 0x5253_430E
     - 1.1
     - 90 MHz
   * - 2.1
     - 0x0000_0201
     - 0x5253_430E
     - 1.1
     - 90 MHz
   * - 2.2
     - 0x0000_0202
     - 0x5253_430E
     - 1.1
     - 90 MHz

What the host can learn from the block itself is therefore limited:

- A block that reads 0x0000_0201 at 0x2C is release 2.1, and one that reads 0x0000_0202 is
  release 2.2, both with the clocks of 2.0 and the credit rule of 1.1.
- A block that reads 0 at 0x2C is release 1.0, 1.1 or 2.0. ID is the same in all of them, so
  only the chip's own identification tells them apart.
- Releases 1.1, 2.0 and 2.1 count the credit of a reference in the place of a measurement by
  the rule of 1.1, and 1.0 does not (*Pampanga-RSC interface*, section "Changes from release
  1.0"). Software that depends on that rule or on the clock grade takes it from the chip's
  identification whenever 0x2C reads 0.

Release 2.0
===========

Release 2.0 is a new layout of the 1.1 function, signed off at CK_CORE 90 MHz (R21). The chip
changes only its clocks to fit it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.0
     - Release 1.1
   * - ``CK_CORE``, functional
     - 11.111 ns, 90 MHz, setup uncertainty 0.333 ns
     - 13.333 ns, 75 MHz, 0.4 ns
   * - ``CK_HOST``, functional
     - 22.222 ns, CK_CORE divided by two, 0.667 ns
     - 26.667 ns, 0.8 ns
   * - ``CK_SMP`` and scan shift
     - 10.0 ns and 40 ns, as in 1.1
     - 10.0 ns and 40 ns
   * - port budgets
     - as in 1.1, in ns
     - see "Port budgets"
   * - outline, pins, layers, pin order
     - those of 1.0, checked by sign-off's frozen table
     - those of 1.0
   * - CK_CORE insertion at ss, tt, ff
     - 3.46, 1.95, 1.31 ns
     - 3.28, 1.85, 1.25 ns
   * - CK_HOST insertion at ss, tt, ff
     - 3.18, 1.77, 1.20 ns
     - 2.87, 1.61, 1.09 ns
   * - CK_SMP insertion at ss, tt, ff
     - 1.51, 0.87, 0.60 ns
     - 1.62, 0.93, 0.64 ns
   * - CK_CORE against CK_HOST at the crossing registers, ss
     - 0.07 ns
     - 0.10 ns
   * - segment time under sustained load
     - 1,294 cycles, 14,378 ns
     - 1,294 cycles, 17,253 ns
   * - idle latency
     - 1,368 cycles, 15.20 us
     - 1,367 cycles, 18.23 us
   * - power, workload at tt
     - 134.9 mW
     - 116.4 mW

The chip's clock tree must reach the block's clock pins the insertion ahead of the chip's
registers that talk to it, as in 1.1, with the figures above. The hand-off views of 2.0 are
written by ``make grade-handoff`` into ``build/grade/handoff``, with the content of "Hand-off
views" and the convention of "Timing convention".

Timing, power and hold cells of 2.0
-----------------------------------

Sign-off's slack check on the 2.0 database (R21), with extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst slack
     - ss
     - tt
     - ff
   * - setup, ``func``
     - +0.383 ns
     - +3.108 ns
     - +3.632 ns
   * - setup, ``shift``
     - +6.453 ns
     - +8.392 ns
     - +9.104 ns
   * - hold, ``func``
     - +0.574 ns
     - +0.229 ns
     - +0.110 ns
   * - hold, ``shift``
     - +0.398 ns
     - +0.161 ns
     - +0.078 ns

The 2.0 database draws 134.9 mW on the workload at tt, 15.7 mW of it in the clock trees and
79.9 mW in the macros, and its worst static drop is 18.9 mV (1.05%) on VDD and 19.2 mV (1.07%)
on VSS (R21). Hold repair added 578 cells, 3,633.5 um2 or 0.73% of the 494,425 um2 of standard
cells: 10 at the CK_CORE and CK_HOST crossing, none at the macros, 328 on scan paths and 240
elsewhere.

Spare cells
-----------

The base layer of 2.0 holds 560 spare cells and 56 tie cells for a later metal-only ECO, 4,869.7
um2 in all, placed after the clock trees by ``flow/spares.tcl`` (R20). Each spare's inputs are on
the low output of its cluster's tie cell, its output is open, and it is in no scan chain. The
logic spares and the ties are dont_touch. Each spare flop's clock pin is on the leaf net of the
nearest ungated register of its region, so its load is in that leaf and in the block's skew, and
a metal-only ECO that uses it leaves the tree as it was balanced.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Region
     - Spares
     - Where
   * - input port and its credit logic
     - 280
     - within 300 um of the ``in_*`` pins, among the cells of ``u_input``
   * - register and result ports
     - 100
     - in the crossing fence at the south centre
   * - peak unit
     - 100
     - beside its control logic
   * - segment buffer
     - 80
     - beside its control logic

Each region has 20% inverters, 10% buffers, 20% two-input NAND, 20% two-input NOR, 5% a21o, 5%
a22o, 10% mux2 and 10% dfrtp flops with reset. ``make spares-list SPARES_DEF=build/grade/flow/6_final.def``
lists the free spares by type, cell and place in um, and ``make spares-check`` checks the pool
against the plan that the flow wrote beside the database (``spare_plan.txt``).

Pins and sides
==============

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Pins
     - Count
   * - north
     - ``in_bin[31:0]``, ``in_valid``, ``in_last``, ``in_type``, ``in_index[9:0]``,
       ``in_credit``, ``CK_SMP``, ``RST_SMP_N``, ``scan_in[0]``, ``scan_out[0]``
     - 50
   * - south
     - ``res_shift[15:0]``, ``res_quality[15:0]``, ``res_index[9:0]``,
       ``res_valid``, ``res_ready``, ``reg_req``, ``reg_write``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``CK_CORE``,
       ``CK_HOST``, ``RST_CORE_N``, ``RST_HOST_N``, ``scan_en``, ``test_mode``,
       ``scan_in[7:1]``, ``scan_out[7:1]``
     - 139
   * - west, east
     - No signal pins. The chip grid joins the block's met5 straps on these edges.
     - 0

The north pins lie over the middle of the strip, above the input port. The south
pins lie between the two table macros, below the result and register ports. Signal
pins and the block's own routing use met1 to met4, and met5 belongs to the chip grid.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Functional
     - Scan shift
     - Source and relation
   * - ``CK_CORE``
     - 75 MHz
     - 25 MHz
     - chip clock unit
   * - ``CK_HOST``
     - 37.5 MHz
     - 25 MHz
     - the same source as CK_CORE divided by two, with rising edges aligned at the
       block's pins
   * - ``CK_SMP``
     - 100 MHz
     - 25 MHz
     - the upstream engine's ADC clock, asynchronous to the other two

- The block times every path between CK_CORE and CK_HOST as synchronous, from edges
  that are aligned at its pins. The chip's clock tree must deliver them so, and any
  offset between the two pins adds to the in-block difference of 0.4 ns at the
  crossing registers.
- The result and register ports are timed on CK_HOST as it arrives at the block's
  pin. The host subsystem must launch and capture them on the same CK_HOST, or its
  phase, and not on CK_CORE.
- The input port is timed on CK_SMP as it arrives at the north pin.
- The block's constraints give CK_HOST a period of 26.666 ns, exactly twice
  13.333 ns, so the timer keeps the two edge trains aligned.
- The limits on insertion delay inside the block are 3.5 ns for CK_CORE and CK_HOST
  and 3.0 ns for CK_SMP. The table gives the block's own insertion, from each clock
  pin to the registers, which the chip's clock balancing needs (R14). The mean is
  what the hand-off constraints and timing models count from.

.. list-table:: Insertion inside the block, final database (R14)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock, mean and latest register
     - ss
     - tt
     - ff
   * - CK_CORE
     - 2.87, 3.27 ns
     - 1.60, 1.85 ns
     - 1.08, 1.25 ns
   * - CK_HOST
     - 2.73, 2.87 ns
     - 1.53, 1.61 ns
     - 1.04, 1.09 ns
   * - CK_SMP
     - 1.48, 1.61 ns
     - 0.85, 0.93 ns
     - 0.59, 0.64 ns
   * - CK_CORE against CK_HOST at the crossing registers
     - 0.09 ns
     - 0.05 ns
     - 0.03 ns

The CK_CORE registers spread over 0.49 ns at ss (0.32 at tt, 0.23 at ff), CK_HOST's over
0.01 ns and CK_SMP's over 0.13 ns. On the 1.1 database, whose clock trees are those of 1.0, the latest CK_CORE
and CK_SMP registers arrive 0.01 ns later at ss (3.28 and 1.62 ns), the CK_CORE spread is
0.50 ns and the crossing gap 0.10 ns at ss, and the tt and ff figures are unchanged (R17).

Port budgets
============

A budget is the delay outside the block, from the clock edge at the block's pin.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Ports
     - Clock
     - Budget
   * - ``in_*`` inputs
     - CK_SMP
     - input 4.0 ns, minimum 0.3 ns
   * - ``in_credit``
     - CK_SMP
     - output 4.0 ns, hold 0.5 ns
   * - ``res_ready``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - CK_HOST
     - input 10.7 ns, minimum 0.0 ns
   * - ``res_*`` outputs, ``reg_ack``, ``reg_rdata``
     - CK_HOST
     - output 12.0 ns, hold 0.5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - any, in shift
     - 10 ns each way at 25 MHz

The requirements give no budget for ``in_credit``, ``res_ready`` or the hold of the
register port's outputs. We give ``in_credit`` the input port's 4.0 ns, ``res_ready``
the register port's 10.7 ns, and every CK_HOST output the result port's 0.5 ns
hold. The reset pins are asynchronous and have no budget in the functional mode. In
``func`` the scan ports hold still but reach flops, so the constraints give each a
quarter of its chain's period each way.

Drivers and loads
=================

Every input is timed as driven by ``sky130_fd_sc_hd__buf_4``, and every output as
driving 20 fF. A stronger load or a weaker driver must be checked again against the
budgets above.

What the chip provides
======================

- The three clocks as above, with CK_CORE and CK_HOST aligned at the pins, and 25 MHz
  on all three clock pins in scan shift.
- The three reset pins, asserted low and asynchronous. Each must stay low for at least
  213 ns (16 CK_CORE cycles) with all three clocks running, and all three must be
  asserted together at power-up. They may be released in any order.
- An upstream engine that clears its credit count with ``RST_SMP_N``, starts a pair
  only with a credit in hand, and counts one credit spent for every first beat with
  ``in_type`` 0 that it sends while it holds one. A 1.0 block counts none for such a
  beat where a measurement is due.
- The power and ground of the chip grid on met5, reaching the block at its west and
  east edges, where the block's met5 straps join it.
- A scan controller that drives ``test_mode`` high and holds the reset pins inactive
  through scan shift, because ``test_mode`` takes the block's reset synchronizers out
  of the path. In the functional mode ``test_mode`` and ``scan_en`` must be held at 0.

Resets
======

All three resets are asserted together at power-up and may be released in any order.
A reset of one domain alone leaves the others running. *Pampanga-RSC interface*,
section "Resets", gives what each reset does at the ports: while the input side is in
reset ``in_credit`` is low and beats are ignored, while CK_HOST is in reset ``res_valid``
and ``reg_ack`` are low, and while the core is in reset or its table clear runs, register
accesses are not acknowledged. A core reset leaves the credits held upstream valid.

Scan
====

Eight chains, none of which changes clock, shift at 25 MHz on all three clock pins with
``test_mode`` high and ``scan_en`` high. ``scan_en`` is timed as a 25 MHz input.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Clock
     - Ports
     - Length (R14)
   * - 0
     - CK_SMP
     - ``scan_in[0]``, ``scan_out[0]``, north edge
     - 870
   * - 1
     - CK_HOST
     - ``scan_in[1]``, ``scan_out[1]``
     - 273
   * - 2 to 7
     - CK_CORE
     - ``scan_in[7:2]``, ``scan_out[7:2]``
     - 1,196 each, 1,197 for chain 7

The scan shift check shifted every chain whole on the final netlist (8,320 flops,
0 mismatches, R14).

Power and IR drop
=================

The block's static drop adds to the chip grid's drop at the block's edges. The
sign-off configuration feeds the block with ideal sources at the west and east ends
of its met5 straps, and the block's own drop must stay within the specification's 3%
on each rail. That 3% is the block's share, so the chip's budget must keep the
grid's drop up to those edges within what is left of the chip's total. The analysis
counts 5 mW for each of the eight macros and takes the activity of the bench's
workload run at tt. The 1.1 database draws 116.4 mW, 11.8 mW of it in the clock
trees and 73.3 mW in the macros, and its worst static drop is 15.9 mV (0.88%) (R16). In
1.0 the figures were 116.3 mW, 15.3 mV (0.85%) on VDD and 15.9 mV (0.88%) on VSS, both in
the correlator's clock tree near x 2,100 um (R14).

Timing results
==============

Sign-off's slack check on the 1.1 database (R16), with extracted parasitics and 5%
OCV. The 1.0 figures of R14 differ by at most 0.065 ns, in ``func`` setup at tt.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst slack
     - ss
     - tt
     - ff
   * - setup, ``func``
     - +0.328 ns
     - +3.686 ns
     - +4.403 ns
   * - setup, ``shift``
     - +4.331 ns
     - +6.934 ns
     - +7.972 ns
   * - hold, ``func``
     - +0.441 ns
     - +0.223 ns
     - +0.095 ns
   * - hold, ``shift``
     - +0.361 ns
     - +0.136 ns
     - +0.065 ns

Every path that touches an SRAM pin rests on the macro's typical model, so these
figures are estimates where such a path is the worst. The router left 0 violations
and 0 antenna violations (R16).

Hand-off views
==============

``make eco-handoff`` gathers the views of the 1.1 database into ``build/eco/handoff``, and
``make handoff`` those of 1.0 into ``build/handoff``, with the same content.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - ``pampanga_rsc.gds``, the final layout with the standard cells and the macros
       merged in
   * - LEF
     - ``pampanga_rsc.lef``, abstract with the signal pins on met2 along the north
       and south edges, the supply pins on the met5 straps, and obstructions from li1
       to met5 over the rest of the block
   * - Liberty
     - ``pampanga_rsc_ss_100C_1v60.lib``, ``pampanga_rsc_tt_025C_1v80.lib`` and
       ``pampanga_rsc_ff_n40C_1v95.lib`` for ``func``, and
       ``pampanga_rsc_shift_*.lib`` for scan shift, one session a corner and mode.
       Arcs that pass through an SRAM macro rest on its typical model and are
       estimates.
   * - Netlist
     - ``pampanga_rsc.v``, Verilog of the final database with the scan chains
       stitched
   * - SPEF
     - ``pampanga_rsc_ss_100C_1v60.spef``, ``pampanga_rsc_tt_025C_1v80.spef`` and
       ``pampanga_rsc_ff_n40C_1v95.spef``, extracted with the sign-off rules
   * - SDC
     - ``pampanga_rsc.func.CORNER.sdc`` and ``pampanga_rsc.shift.CORNER.sdc`` for the
       netlist and SPEF, read with ``pampanga_rsc.common.sdc``, and
       ``pampanga_rsc.func.model.sdc`` and ``pampanga_rsc.shift.model.sdc`` for the
       timing models, which stand alone. None names a machine path.

Timing convention
-----------------

Both kinds of view follow the sign-off's convention, so that a chip session gives the
block's ports the slack that the block's sign-off gives them.

- Every budget counts from the clock edge at the block's pin, with the block's registers at
  the mean clock arrival of the corner. The sign-off's helper takes one register near that
  mean as the reference, at its late arrival where a port launches into the block and at
  its early arrival, less the clock reconvergence credit, where the block launches a port.
  The 5% derate of the common SDC applies throughout.
- The timing models hold the block's own insertion in every arc, and each clock pin's clock
  tree path is that clock's mean arrival. They are timed with ideal clocks and the model
  SDC, which gives the plain budgets, the same ``buf_4`` drivers and 20 fF loads, and a
  derate of 1.0 on the block's cell, since the arcs carry its 5% already. With propagated
  clocks at the chip, its tree must reach the block's clock pins that much ahead of the
  registers that it balances them with.
- The netlist SDC of each mode and corner sets the clocks propagated itself and holds the
  delays as plain numbers: inputs add the reference register's late arrival to the budget
  for ``-max`` and its early arrival for ``-min``, outputs take off the early arrival for
  ``-max`` and the late one for ``-min`` and give back the least reconvergence credit of
  the output's registers. Its header names each clock's reference register with both
  arrivals. The SPEF of the same corner must be read after it.
- Both keep the extra uncertainty of the SRAM read-capture registers where it applies to a
  port (0.8 ns setup and 0.2 ns hold in ``func``, 1.5 ns and 0.2 ns in ``shift``) and the
  whole path behind each reset bound.

``make model-check`` and ``make sdc-check`` time the final database with its extraction and
the mode's own SDC, as the sign-off does, against the models with the model SDC and against
the database with the netlist SDC. Each compares the worst setup and hold slack of every
port group and of every port, at ss, tt and ff in both modes, and fails where the view's
slack exceeds the flat block's by more than 20 ps. On the 1.1 database (R17) both pass
every one of their 132 rows. The models are within 1 ps on every input and pessimistic by at
most 17 ps on outputs and on the reset bounds, because a model carries one reconvergence
credit an output. The netlist SDC is pessimistic by at most 0.2 ps, from rounding each delay
outward to 0.1 ps. The full tables are in the R17 record. At ss:

.. list-table:: Worst slack at ss in ns, flat block, timing model and netlist SDC (R17)
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 12

   * - Port group
     - Check
     - ``func`` flat
     - model
     - SDC
     - ``shift`` flat
     - model
     - SDC
   * - ``in_*``
     - setup
     - 3.851
     - 3.850
     - 3.851
     - 26.951
     - 26.950
     - 26.951
   * - ``in_*``
     - hold
     - 0.689
     - 0.690
     - 0.689
     - 0.389
     - 0.390
     - 0.389
   * - ``in_credit``
     - setup
     - 1.767
     - 1.758
     - 1.767
     - 24.867
     - 24.858
     - 24.867
   * - ``in_credit``
     - hold
     - 2.831
     - 2.826
     - 2.831
     - 3.331
     - 3.326
     - 3.331
   * - ``res_*``
     - setup
     - 10.206
     - 10.200
     - 10.206
     - 25.140
     - 25.134
     - 25.140
   * - ``res_*``
     - hold
     - 2.100
     - 2.098
     - 2.100
     - 2.600
     - 2.598
     - 2.600
   * - ``res_ready``
     - setup
     - 9.444
     - 9.444
     - 9.444
     - 23.078
     - 23.078
     - 23.078
   * - ``res_ready``
     - hold
     - 0.783
     - 0.783
     - 0.783
     - 0.783
     - 0.783
     - 0.783
   * - ``reg_*``, inputs
     - setup
     - 9.924
     - 9.924
     - 9.924
     - 23.558
     - 23.558
     - 23.558
   * - ``reg_*``, inputs
     - hold
     - 0.638
     - 0.638
     - 0.638
     - 0.638
     - 0.638
     - 0.638
   * - ``reg_*``, outputs
     - setup
     - 10.047
     - 10.041
     - 10.047
     - 24.981
     - 24.975
     - 24.981
   * - ``reg_*``, outputs
     - hold
     - 2.067
     - 2.065
     - 2.067
     - 2.567
     - 2.565
     - 2.567
   * - ``scan_in``
     - setup
     - 5.655
     - 5.654
     - 5.654
     - 26.190
     - 26.190
     - 26.190
   * - ``scan_in``
     - hold
     - 0.679
     - 0.679
     - 0.679
     - 0.679
     - 0.679
     - 0.679
   * - ``scan_out``
     - setup
     - 5.764
     - 5.758
     - 5.764
     - 25.176
     - 25.165
     - 25.176
   * - ``scan_out``
     - hold
     - 1.054
     - 1.048
     - 1.054
     - 1.054
     - 1.048
     - 1.054
   * - ``scan_en``
     - setup
     - --
     - --
     - --
     - 21.612
     - 21.611
     - 21.612
   * - ``scan_en``
     - hold
     - --
     - --
     - --
     - 0.702
     - 0.703
     - 0.702
   * - ``RST_*``
     - setup
     - 8.744
     - 8.727
     - 8.744
     - 4.196
     - 4.196
     - 4.196

The first views of 1.0 were optimistic. Its models, timed with ideal clocks and no derate,
read up to 0.40 ns more slack at the outputs and 0.34 ns at ``in_credit``, and 2.57 ns on
the reset bounds once derated. The model writer gives each clock tree path as the earliest
and latest register, leaves the derate off its delay arcs and drops the uncertainty set on
single clock pins, so ``flow/views.tcl`` records the sign-off's reference and
``scripts/timing_model.py`` moves the arcs to it. Its netlist SDC added the mean arrival to
both ``-max`` and ``-min``, the midpoint of the early and late arrivals, which was 0.074 ns
optimistic on CK_SMP inputs and 0.137 ns on CK_HOST inputs at ss, and it set no propagated
clocks. The views of 1.0 are now written the same way as those of 1.1.

Hold-fix area by cause
======================

The final database's hold buffers and delay cells, split by cause (R14). The 1.1 ECO swept
none of them and added none, and its own hold check gives the same table (R17). A cell
counts under the cause of the endpoint whose hold it fixes, and a cell that serves
endpoints of more than one cause counts under the first of them in the order of the
table.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Cause
     - Endpoints
     - Cells
     - Area
     - Share
   * - crossing
     - registers that capture from the other of CK_CORE and CK_HOST, and the first
       stage of each synchronizer
     - 4
     - 15.0 um2
     - 0.00%
   * - macro
     - address, data, enable and write pins of the SRAM macros
     - 0
     - 0.0 um2
     - 0.00%
   * - scan
     - scan inputs of flops in the ``shift`` mode
     - 350
     - 1,614.0 um2
     - 0.34%
   * - other
     - every other endpoint, mostly the output hold of ``res_*`` and ``reg_rdata``
     - 228
     - 1,908.1 um2
     - 0.40%
   * - delay
     - delay cells that hold repair did not add
     - 0
     - 0.0 um2
     - 0.00%
   * - total
     - against 8% of the 476,572 um2 of standard cells (477,020 um2 in 1.1)
     - 582
     - 3,537.1 um2
     - 0.74%

The own hold check found one cell whose cause differs from the name that the flow gave it.

Open points
===========

- Release 2.0's CK_CORE insertion at ss is 3.46 ns against the limit of 3.5 ns, and its skew
  0.56 ns against 0.6 ns. The tree builder's trees moved by 0.25 ns with small changes of the
  placement (R20), so a later ECO on 2.0 must check both.
- In 2.0 the locked bench leaves mutant 5 (a lane's low sum bit) alive; the extra bench
  ``tests/tb_grade_lanes.sv`` catches it outside a release. The locked bench also misses the
  last clock enable term of each lane group, which only the extra bench's busy_edges run
  catches.
- From an all-ones start with the RTL, both benches stop at time 0 on the peak unit's
  assertion that a pair started while it held two, since the reset has not yet acted. The
  sign-off's runs start otherwise and do not show it.
- The CK_CORE tree is a hybrid of the builder's tree in the middle of the strip and
  a trunk with taps for the far sinks, not the full trunk that the specification
  first planned. Above the leaves it is still the builder's binary tree, now with
  inverter stages; the trunk taps' trees set the latest sink and the skew
  (*Pampanga-RSC design review*, DR-21).
- The SRAM address pins reach 57 ps of transition at ss against the macro's 40 ps
  (R14). They are listed under ``[[timing.macro_pin]]`` in the sign-off
  configuration, which holds them to the SDC's limits, and the electrical check passes
  with that listing (R14).
- Every figure that touches an SRAM pin rests on the macro's typical timing view and
  is an estimate.
- The views were compared with the flat block only with the ``buf_4`` drivers and 20 fF
  loads of the block's SDC, and the models only in sessions with ideal clocks.
- A 1.0 block and a 1.1 block count the credit of a reference in the place of a
  measurement differently. Each time an upstream loses a measurement, a 1.0 block counts
  one credit more than the upstream holds and grants one fewer from then on.
