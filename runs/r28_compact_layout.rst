R28 Release 3.0: compact layout, clocks and sign-off
====================================================

We built release 3.0 from RTL: the function of release 2.2 with REVISION at 0x0000_0300
(``compact/01``, bench ``compact/02``), in the 2.5:1 outline of ``flow/compact_floorplan.tcl``
(specification, "Compact derivative (release 3.0)"), laid out in ``build/compact`` with 2.2's
stages and the settings ``MACRO_GATE_TAPS=1`` and ``LEAF_LOAD``. Synthesis gave 35,798 cells
(35,790 by sign-off's count), 8,855 of them registers. The figures come from the working build at
commit 298148a and the ``--record`` run on it (rows committed in c009f7b); R29 rebuilds it from a
clean checkout.

Floorplan and placement
-----------------------

The floorplan computed a core of 3,385.1 x 1,341.0 um from 0.400 mm2 of synthesized cells at 59%,
inside a die of 3,405.4 x 1,362.7 um (4.641 mm2, 2.499:1). With the scan flops the floorplan reads
60.2% and the placed design 60.4% (``make compact-utilization-check``). The rows stand at y 860.8
and 53.5 um, with a band of 390.8 um between them, corridors of 409 um and end channels of
61.8 um. The pins took 1.0's order, and the first floorplan wrote 3.0's pin table.

Placement at ss with ideal clocks left every path class positive: the far macro read path (class
"sram read (falling edge)") at +1.358 ns, the lane products at +0.568 ns, the whole design at
+0.57 ns. The logic packs into the band and both corridors, and the outer halves of the band
under ``u_ref0``, ``u_meas1``, ``u_ref2`` and ``u_meas2`` hold only the capture registers of those
macros. Global routing left 39 edges over their adjusted capacity and none over the real one, and
detailed routing ended with no violation in all three layouts below.

Clock trees
-----------

The gated registers span x 648 to 2,620 um, with 287 sinks beyond on seven taps. The trunk runs at
y 665 um, with the sixteen macro gates on taps of their own, eight of them with a driver halfway
to the gate. The balance put 38 clkbuf_16 stages ahead of early taps. At the tree stage the own
clock check read CK_CORE at 2.71 ns and 0.32 ns at ss, CK_HOST at 2.65 ns and CK_SMP at 1.48 ns,
within the budget of 2.9 ns and 0.53 ns (``make compact-clock-budget``).

Three layouts were built from the same placement, and each changed only the leaf load:

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 14 26

   * - Leaves
     - Leaf drivers added
     - Clock power
     - Slew at tt
     - Sign-off
   * - 0.10 pF, as in 2.2
     - 8
     - 15.48 mW
     - 166.2 ps
     - FAIL on clock slew, 20 pins of one leaf; 28 items passed, 96.81 mW
   * - 0.085 pF, split again after the spare flops
     - 145
     - 17.19 mW
     - 109 ps (own)
     - PASS, 98.52 mW
   * - 0.09 pF, split again after the spare flops
     - 89
     - 16.42 mW
     - 121.6 ps
     - PASS, 97.75 mW (the release)

In the first layout the leaf ``clkbuf_leaf_99_CK_CORE`` took ``spare_peak_dfrtp_9`` after the tree
was built. The estimate gave it 0.091 pF over 447 um, and routing round the table macros' port 0
pins at the mouth of the south corridor made it 626 um and 0.163 pF. A leaf limit under 0.091 pF
splits it, and the split after the spares catches leaves that the spare flops push over. At
0.085 pF the split added 145 drivers and 1.7 mW of clock power; 0.09 pF added 89 and left the
worst clock pin at tt 28 ps inside its limit.

On the final database of the release layout, with sign-off's extraction rules (own clock check):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ss
     - tt
     - ff
   * - CK_CORE insertion, skew
     - 3.17, 0.36 ns
     - 1.74, 0.19 ns
     - 1.17, 0.14 ns
   * - macro clock pins against the registers' mean
     - -0.12 to +0.22 ns
     - -0.10 to +0.09 ns
     - -0.08 to +0.04 ns
   * - CK_HOST insertion, skew
     - 2.81, 0.02 ns
     - 1.59, 0.01 ns
     - 1.09, 0.01 ns
   * - CK_SMP insertion, skew
     - 1.65, 0.07 ns
     - 0.95, 0.05 ns
     - 0.66, 0.04 ns
   * - CK_CORE against CK_HOST at the crossing registers
     - 0.16 ns
     - 0.09 ns
     - 0.05 ns

The latest CK_CORE sink at ss is ``u_segbuf.u_ref0.u_macro/clk0`` at the far west of the north
row. The clock gates' pins reach 73 ps at tt. Insertion grew 0.46 ns and skew 0.04 ns from the
tree stage.

Second placement
----------------

The same netlist was placed again at a density of 0.55 in place of 0.6 and laid out by the same
scripts and settings through routing and extraction (``make compact-second-clock``,
``build/compact/second``). Its own clock check on the routed database passed every item at the
three corners: CK_CORE 3.40 ns and 0.34 ns at ss (1.91 and 0.22 ns at tt, 1.29 and 0.17 ns at ff),
CK_HOST 3.24 ns, CK_SMP 1.81 ns, crossing gap 0.02 ns, clock gate pins 84 ps at tt. Its latest
sink is a register of the builder's tree (``u_peak.finish_step[4]``), which the wider spread of the
looser placement made later, and the macro pins stayed within -0.11 and +0.11 ns of the registers'
mean at ss. At its tree stage the budget check passed CK_CORE at 2.89 ns and 0.35 ns but failed
CK_HOST at 3.02 ns against 2.90 ns: the CK_HOST root chain is sized to CK_CORE's arrival at the
crossing registers by the flow's own estimate, which read that placement later than the check
does. On the routed database CK_HOST landed at 3.24 ns, 0.26 ns inside its limit, and CK_CORE
0.10 ns inside. The budget does its job of flagging a tree with little room, and CK_CORE's margin
at ss depends on how widely the builder's span is placed.

Hold at the macro inputs
------------------------

``make compact-macro-hold`` at ff on the final database with sign-off's ff parasitics: +0.190 ns
worst (``u_peak.u_table0.u_macro/csb0``, both of its clock pins at 1.109 ns), every macro's worst
between +0.190 and +0.447 ns, against +0.12 ns in 2.2. The macro clock pins stand at 1.07 to
1.19 ns.

Against release 2.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0
     - Release 2.2 (R26)
   * - die
     - 4.641 mm2, 3,405.4 x 1,362.7 um
     - 6.063 mm2, 5,183.7 x 1,169.6 um
   * - utilization at the floorplan, final
     - 60.2%, 61.0%
     - 46.1%, 46.7%
   * - wire length
     - 2.035 m
     - 2.196 m
   * - far macro read path at ss, worst of the class
     - +1.156 ns (``u_table0`` ``dout1``); segment macros +2.08 to +2.99 ns into their capture
       registers
     - +1.676 ns
   * - CK_CORE insertion and skew at ss, tt, ff
     - 3.17/0.36, 1.74/0.19, 1.17/0.14 ns
     - 3.31/0.41, 1.86/0.26, 1.26/0.19 ns
   * - power on the workload at tt
     - 97.750 mW
     - 98.293 mW
   * - clock trees and gates
     - 16.420 mW
     - 15.924 mW
   * - macros (Liberty and the limits' 40 mW)
     - 42.903 mW
     - 42.890 mW
   * - sequential, combinational
     - 26.903, 11.525 mW
     - 27.231, 12.248 mW
   * - static drop
     - 9.5 mV (0.53%)
     - 15.7 mV (0.87%)
   * - setup, hold (sign-off)
     - +0.404 ns (func at ss), +0.061 ns (shift at ff)
     - +0.242 ns (shift recovery at ss), +0.071 ns (shift at ff)
   * - hold cells
     - 0.63% (524 cells)
     - 0.73%

The shorter wires save 0.3 mW of sequential and 0.7 mW of combinational power, and the clock
trees draw 0.5 mW more, for the 89 extra leaf drivers and the 38 balance stages of the gate taps.

Setup at ss by path class, on the final database with sign-off's ss parasitics
(``scripts/path_classes.tcl`` and ``.py``); no endpoint of any class is under +0.2 ns:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Class
     - Worst
     - Path
   * - ports
     - +2.172 ns
     - ``u_input.in_credit`` to ``in_credit``
   * - sram read (falling edge)
     - +1.156 ns
     - ``u_peak.u_table0.u_macro/dout1[26]`` to ``u_peak.lookup_shift[10]``
   * - sram address and write
     - +1.890 ns
     - ``u_segbuf.write_address[2]`` to ``u_segbuf.u_ref2.u_macro/addr0[2]``
   * - macro clock gate enable
     - +6.139 ns
     - ``u_segbuf.write_ref[2]`` to the gate of ``u_ref2`` port 0
   * - core/host crossing
     - +7.724 ns
     - ``u_rst_core.stage2`` to ``u_regs.u_core_reset_sync.stage1``
   * - CK_SMP
     - +2.293 ns
     - ``u_input.state[0]`` to ``u_input.event_count[1][15]``
   * - lane products, accumulators, shadows
     - +0.444, +0.496, +1.163 ns
     - lanes 3 and 0
   * - correlator control, detector, peak unit, segment buffer
     - +1.363, +0.521, +0.443, +0.541 ns
     - ``u_peak.square_phase`` to the multiplier for the peak unit
   * - other
     - +0.404 ns
     - ``u_input.u_smp_reset_sync.q`` to ``u_segbuf.owed[3]``

The write port of ``u_ref2`` and ``u_meas2``, which faces the south channel, leaves the address and
write class at +1.890 ns, against +5.253 ns in 2.2.

Sign-off
--------

``signoff run signoff/pampanga_rsc_compact.toml --record`` on the working build:

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       22 of 22 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 95 (control) ... survivor 98 (control) ... survivor 102 (control)
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS pampanga_rsc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Segment time 14,378 ns (1,294 cycles), idle latency 1,367 and same index 1,309 cycles, as in 2.2;
coverage 99.4% of lines and 98.5% of branches; mutants 30 of 30 and 17 of 20 in control logic,
with 95, 98 and 102 surviving as in 2.2. Mutant 98 now has a k-induction proof
(``make proof-mutant-98``, design review). The own checks on the final database passed: scan
shift on all eight chains (870, 273 and six of 1,285 or 1,286 flops), reset unknowns, the clock
check above, hold cells 0.63%, utilization, the 16-lane latency (1,121 cycles), the model and
hand-off SDC checks (132 of 132 rows each, within 20 ps), the spare check (560 spares, 280 within
300 um of the input pins) and the equivalence check of the final netlist (equivalent).

The first layout's sign-off failed only its clock slew (above) and its record item, which needs
rows that only a ``--record`` run writes; the second layout's ``--record`` run passed, and its rows
were replaced by those of the third.
