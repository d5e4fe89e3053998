==========================
Pampanga-RSC specification
==========================

Pampanga-RSC is the Rayleigh-signature correlator of the OFDR shape-sensing
interrogator. For every fiber segment the upstream range-transform engine sends a
reference spectrum and then a measurement spectrum, each of 256 complex bins. We
keep the amplitudes of twelve such pairs in a ring, correlate each measurement
against its reference over 64 lags centred on the shift that the same segment gave
last time, and report the peak to 1/64 bin together with a quality figure. A table
of 1,024 entries holds the last shift and quality of every segment index.

The block is one flat level, ``pampanga_rsc``, on sky130hd. It runs at 75 MHz
(``CK_CORE``) at the slow corner ``ss_100C_1v60``, and it holds eight 512x32 SRAM
macros and 34,778 cells at its first synthesis (R01). The ports and registers, with
every outcome seen at them, are given in *Pampanga-RSC interface*. Figures marked
with a run, such as R08, come from that run's record in ``runs/``.

Units and pipeline
==================

Data flows from the north edge, where the upstream engine sits, to the south edge,
where the host subsystem sits.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 30 10

   * - Unit
     - Module, instance
     - Clock
     - Content
     - Cells
   * - Input port
     - ``rsc_input_port``, ``u_input``
     - CK_SMP
     - input register, pair checks, packing of two bins a word, credit manager
     - 927
   * - Crossing FIFO
     - ``rsc_async_fifo``, ``u_input.u_fifo``
     - CK_SMP to CK_CORE
     - 8 words of two bins with tags, Gray pointers
     - 734
   * - Detector
     - ``rsc_detector``, ``u_detector``
     - CK_CORE
     - two amplitude lanes, spectrum energy
     - 6,329
   * - Segment buffer
     - ``rsc_segment_buffer``, ``u_segbuf``
     - CK_CORE
     - six macros, slot table, capture registers, read streams
     - 2,242
   * - Lag correlator
     - ``rsc_lag_correlator``, ``u_correlator``, lanes ``rsc_mac_lane``
     - CK_CORE
     - ``LANES`` multiply-accumulate lanes (16,324), reference delay lines and
       control (2,424)
     - 18,748
   * - Peak unit
     - ``rsc_peak_unit``, ``u_peak``
     - CK_CORE
     - maximum, parabola, quality, shift table in two macros
     - 4,550
   * - Result port
     - ``rsc_result_port``, ``u_result``
     - CK_CORE, CK_HOST
     - handover and a result queue of four
     - 557
   * - Register port
     - ``rsc_register_port``, ``u_regs``
     - CK_HOST, CK_CORE
     - control, status, counters, table access
     - 557
   * - Top level
     - ``pampanga_rsc`` with ``rsc_reset_sync`` (``u_rst_core``, ``u_rst_host``,
       ``u_rst_smp``)
     -
     -
     - 134

The counts come from the first synthesis at 14 lanes (R01) and add up to 34,778, of
which 34,657 are logic, 111 buffers, 2 ties and 8 macros. The other wrappers
(``rsc_sram_512x32``, ``rsc_clock_gate``, ``rsc_sync``) are counted in the unit that
holds them. The same RTL gave 37,173 cells at 16 lanes and 36,404 at 15, so ``LANES``
in ``rsc_pkg`` is 14, the count nearest 35,000. The package derives
``PASSES = ceil(64 / LANES)``, which is 5. The ID register reads 0x5253_430E.

The upstream engine may send one bin every CK_SMP cycle, which is 100 M bins/s
against 75 M CK_CORE cycles/s. The input port therefore packs two consecutive bins
of one spectrum into each FIFO word, so the FIFO is written at 50 MHz at most and
read at up to 75 MHz. Eight words cover the pointer round trip through the
synchronizers with a wide margin. The detector takes one word a cycle, without
back-pressure, and forms two amplitudes in parallel. Two amplitudes fill one 32-bit
macro word.

Data formats
============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Format
   * - Input bin ``in_bin``
     - I in [31:16], Q in [15:0], both signed two's complement
   * - FIFO word (78 bits)
     - bins 2w and 2w+1 in [31:0] and [63:32], with the tags ``type``, ``first``
       (first word of a spectrum), ``last`` (last word of a good spectrum), ``bad``
       (marker that ends a bad pair, data ignored) and the 10-bit ``index``
   * - Amplitude word
     - even bin's amplitude in [15:0], odd bin's in [31:16], unsigned
   * - Energy
     - 40 bits unsigned, one for each spectrum, kept with its slot
   * - Lag sum C(L)
     - 40 bits unsigned
   * - Shift
     - 16 bits signed with 6 fraction bits (units of 1/64 bin)
   * - Quality
     - 16 bits unsigned, Q0.16
   * - Table entry
     - shift in [31:16], quality in [15:0]

Arithmetic
==========

Every result is defined bit for bit by the rules below, and the testbench's
reference model follows them exactly.

Amplitude and energy
--------------------

::

    a = floor(sqrt(I*I + Q*Q))                 16 bits, at most 46,340
    E = sum over the 256 bins of a*a           40 bits

The square root runs two result bits a stage. The detector forms ``a*a`` as
``I*I + Q*Q`` less the remainder of the root, so E is the exact sum of squared
amplitudes. This keeps C(L) squared at or below E_ref times E_meas, by the
Cauchy-Schwarz inequality, and the quality at or below one before the mantissas
are cut.

Correlation window
------------------

::

    C(L) = sum over i = 0..255 of m(i) * r(i + L),   r(j) = 0 outside 0..255
    c    = clamp(floor((s + 32) / 64), -96, +96)
    L    = c - 32 + k,   k = 0..63

Here m and r are the measurement and reference amplitudes and s is the 16-bit
signed shift held in the table entry of the pair's index. The centre c is 0 for
every pair while ``CONTROL.centre_previous`` is 0. The floor in c rounds the shift
half up to a whole bin.

Exactly 64 lags count at every lane count. Lane l of pass p accumulates window
position ``k = p * LANES + l``. With 12 to 15 lanes the last pass has lanes beyond
k = 63, and the peak unit ignores them.

Maximum and parabola
--------------------

The maximum is the largest C over k = 0 to 63, and a tie goes to the lowest k. With
L the lag of the maximum:

::

    num = C(L-1) - C(L+1)
    den = 2 * (C(L-1) - 2*C(L) + C(L+1))              signed
    d64 = 0                           if k = 0, k = 63 or den = 0
    d64 = trunc(64 * num / den)       otherwise, truncated toward zero
    shift = 64 * L + d64

Because a tie goes to the lower lag, ``a = C(L) - C(L-1)`` is strictly positive and
``b = C(L) - C(L+1)`` is at least zero inside the window. Then
``64 * num / den = 32 * (a - b) / (a + b)``, which lies in (-32, 32] and is exactly 32
only when C(L+1) = C(L). After truncation d64 lies in -31 to +32. Note that den
cannot be zero at an interior maximum, and its rule only guards the divider. L lies
in -128 to +127, so the shift fits 16 bits.

Quality
-------

Quality is C(L)^2 / (E_ref E_meas) in Q0.16, computed from 16-bit mantissas with one
16 x 16 multiplier and a serial divider. With C = C(L), R = E_ref and M = E_meas:

::

    n(X)  = max(0, bitlength(X) - 16)          bitlength(0) = 0
    X'    = X >> n(X)
    e     = 16 + 2*n(C) - n(R) - n(M)
    q     = min(65535, floor(C'*C' * 2^e / (R' * M')))

The quotient is taken exactly before the floor, and e may be negative. The cut
mantissas can push the ratio above one, which the saturation at 65535 absorbs.

Dark and bad pairs
------------------

A pair is dark when E_ref or E_meas is zero. A dark pair gives the result
``shift = 64 * c`` and quality 0, it does not write the table, and it is counted in
DARK_PAIRS. A dark segment therefore never moves the window.

A bad pair is one that broke the input rules of *Pampanga-RSC interface*, section
"Input port". The input port ends it with a marker word. Its slot is freed and
announced, so its credit comes back, it gives no result and it is counted in
BAD_PAIRS.

Every other pair writes ``{shift, quality}`` to the table entry of its index and
gives a result with shift, quality and index.

Centre of a pair that follows one of the same index
---------------------------------------------------

Every pair is centred as if every earlier pair had written its table entry before
the lookup, a dark pair writing none. An older pair writes back within about 50
cycles of the start of the pair ahead, and the lookup must not come before that. A
lookup in the last pass of the pair ahead meets this at every lane count, so only
the pair directly ahead can be missing from the table. When that pair has the same
index and has not yet written back its entry or been found dark, the peak unit
waits for its final maximum and forwards a centre instead of reading the table:

- the pair ahead's own c if it was dark,
- L if its maximum is at k = 0 or k = 63,
- L + 1 if C(L+1) = C(L),
- L otherwise,

clamped to plus or minus 96.

These rules give exactly what the table would give. With ``s = 64 L + d64``, the
centre ``floor((s + 32) / 64)`` is L + 1 when d64 = 32 and L for every d64 from -31
to 31. From the parabola above, d64 = 32 exactly when C(L+1) = C(L), and a window
end gives d64 = 0. A dark pair leaves the table as it was, and its own c came from
that entry or from the same forwarding. The one exception is a change of
``centre_previous`` from 0 to 1 between a dark pair and the next pair of its index,
when that pair's lookup comes before the dark pair has been found dark. It is then
centred on 0. A later lookup reads the table and gives the entry.

Correlator schedule
===================

A pass runs 256 cycles. In each cycle one measurement amplitude is broadcast to all
lanes, and the reference moves one place along a delay line of ``LANES`` taps. The
multiply takes two pipeline stages and the accumulate one, as a one-cycle loop of 40
bits. At the end of a pass every accumulator moves to its lane's shadow register,
and the next pass's first product loads the accumulator. The shadows drain in lag
order to the peak unit during the next pass.

A second reference delay line is loaded during the last cycles of each pass, so
passes and ordinary pairs follow each other with no bubble. The preload and the
next pair's first measurement words are read in the free cycles of the read
streams, since each stream delivers two amplitudes a word and reads only every
second cycle.

When a pair starts, its index and both energies are copied from the slot table into
the correlator and the peak unit. The slot is freed as soon as its last word has
been read, and a new pair may overwrite it while the old one is still in the peak
unit.

Memories
========

All eight macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um),
each behind ``rsc_sram_512x32`` as ``u_macro``. Port 0 is read-write and port 1 is
read-only. ``wmask0`` is tied high, since every write is a whole word.

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - Instances
     - Content
     - Port 0
     - Port 1
   * - ``u_segbuf.u_ref0`` to ``u_ref2``
     - reference amplitudes
     - detector writes
     - correlator reads
   * - ``u_segbuf.u_meas0`` to ``u_meas2``
     - measurement amplitudes
     - detector writes
     - correlator reads
   * - ``u_peak.u_table0``, ``u_table1``
     - table entries with index bit 0 equal to 0 and 1
     - write-back, host access, clear
     - lookup of the centre

Slot s (0 to 11) holds one pair, its reference in ``u_ref(s div 4)`` and its
measurement in ``u_meas(s div 4)``, at word address ``128 * (s mod 4) + w`` for
w = 0 to 127. Word w holds bins 2w and 2w + 1. The detector writes only free slots
and the correlator reads only full ones, so the two ports of a segment macro never
meet on one address. The input port counts bins, so no write goes past word 127 of
a slot.

Table entry i is word ``i[9:1]`` of ``u_table0`` when i[0] is 0 and of ``u_table1``
when i[0] is 1. After a core reset the peak unit writes zero to all 1,024 entries,
both macros at once, in 512 cycles. ``table_ready`` rises after that, and no pair
starts before it. The ports of the table macros can meet on one word, and
*Pampanga-RSC interface*, section "Requests that meet", gives every outcome.

A read stream takes three cycles from request to data (``READ_LATENCY``). The macro
gives its data after the falling edge, a register beside the macro captures it at
the next rising edge with no select in front of it, and the 3:1 macro select runs in
the following cycle on the way to the correlator.

Latency and throughput
======================

At 14 lanes a pair occupies the lanes for ``256 * PASSES = 1,280`` cycles. The
specification's bounds follow from the lane count:

- every segment, also one that follows a pair of the same index, within
  ``256 * PASSES + 64`` cycles, which is 1,344 at 14 lanes (1,088 at 16),
- the idle latency from a pair's last beat to ``res_valid``, with every buffer empty,
  within ``256 * PASSES + 176`` cycles, which is 1,456 at 14 lanes. The requirement of
  1,200 cycles is stated at 16 lanes, where it leaves the same 176 cycles beyond the
  passes.

Ordinary pairs follow each other with no bubble between passes or pairs. A pair that
follows one of the same index waits for the forwarded centre, and its reference
preload starts straight from it. The input side is not the limit, since a pair
arrives in 512 CK_SMP cycles, about 384 CK_CORE cycles.

.. list-table:: Measured by the bench at commit f9452a2, 14 lanes
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (CK_CORE cycles)
     - Measured
     - Beyond the passes
     - Bound beyond the passes
   * - mean segment time, workload run
     - 1,294
     - 14
     - 64
   * - mean segment time, same_index run
     - 1,308
     - 28
     - 64
   * - worst idle latency, idle run
     - 1,367
     - 87
     - 176

.. list-table:: Unit latencies, measured in simulation
   :header-rows: 1
   :widths: 70 30

   * - Step
     - CK_CORE cycles
   * - detector, word in to amplitude out
     - 12
   * - table lookup of the centre
     - 4, or 5 when held
   * - pair start to first product, lanes idle
     - 26
   * - last product to last lag at the peak unit
     - 17
   * - last lag to forwarded centre, same index
     - 3
   * - last lag to ``result_valid``
     - 26
   * - core handover to ``res_valid``, result queue empty
     - 3 or 4
   * - last product to the next pair's first product, same index, at 16 lanes
     - 47 to 49

The last figure is within the 64 cycles that the bound allows. Fewer lanes shorten the
drain of the last pass and the preload, so 16 lanes is the worst case.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - Source
   * - ``CK_CORE``
     - 13.333 ns
     - chip clock unit, 75 MHz
   * - ``CK_HOST``
     - 26.667 ns
     - the same source divided by two outside the block, rising edges aligned with
       CK_CORE at the ports. The SDC gives 26.666 ns, exactly twice 13.333 ns, so the
       timer keeps the two edge trains aligned.
   * - ``CK_SMP``
     - 10.0 ns
     - upstream engine's ADC clock, asynchronous to the others

All three run at 40 ns in scan shift. The reset pins ``RST_CORE_N``, ``RST_HOST_N``
and ``RST_SMP_N`` are asserted low and asynchronous. Each passes through its own
``rsc_reset_sync``, which asserts at once and releases after two flops of its
domain, to give ``rst_core_n``, ``rst_host_n`` and ``rst_smp_n``. A local reset of
another domain is used only as the data input of an ``rsc_sync`` of the running
domain, so no running logic is ever cleared asynchronously by a foreign reset.

Input crossing and its clear
----------------------------

Data crosses from CK_SMP to CK_CORE only through ``u_input.u_fifo``. The slots that
the core frees return as a Gray-coded count of ``slot_free`` pulses, and the input
side's dropped-pair and protocol-error counts cross to CK_CORE as Gray counts. No
pointer or count steps by more than one bit.

Each end of the crossing has a clear level:

::

    core_ready = rst_core_n & table_ready          CK_CORE register
    smp_clear  = !rst_smp_n | !core_ready_seen_smp
    xing_clear = !rst_core_n | smp_reset_seen_core | smp_clear_seen_core

``core_ready_seen_smp`` is ``core_ready`` through a two-flop ``rsc_sync`` on CK_SMP,
reset to "not ready" by ``rst_smp_n``. ``smp_reset_seen_core`` and
``smp_clear_seen_core`` are ``!rst_smp_n`` and a register copy of ``smp_clear``
through ``rsc_sync`` on CK_CORE, reset to "in reset" by ``rst_core_n``. Each end is
cleared synchronously while its level is high, and asynchronously only by its own
domain's reset.

- The CK_SMP end stays clear until the core is out of reset and its table clear has
  ended. While ``smp_clear`` is high, the input side holds the FIFO write pointer and
  the counts A (slots announced) and T (pairs taken) at zero and grants no credit.
  The pair that is arriving is dropped up to its last measurement beat and counted,
  and every pair whose first beat arrives is dropped whole and counted. The count C
  of credits held upstream is reset by ``rst_smp_n`` only.
- While ``xing_clear`` is high, the core end holds the FIFO read pointer and the
  pointer synchronizers clear, the detector drops the words in its pipeline, and the
  segment buffer discards the pair it is filling. Complete pairs are kept.
- ``xing_clear`` falls only after ``smp_clear`` has fallen, because it waits for
  ``smp_clear_seen_core``, so the core end never runs against a write end that is
  still clearing.
- The segment buffer keeps the announcements it owes as a count of free slots. At
  every clear of the crossing it sets the count to the number of free slots. Once
  ``xing_clear`` is low and ``table_ready`` is high, it sends one ``slot_free`` pulse
  a cycle while the count is above zero. A slot freed later, by the correlator's last
  read or by a bad pair, adds one to the count.

The credit manager grants one credit, a one-cycle pulse on ``in_credit`` from a
register, whenever ``A - T - C`` is positive, and then adds one to C. Every first
beat with ``in_type`` 0 that finds C positive spends that credit and subtracts one
from C, wherever it comes. A credit counts for a beat only from the cycle after its
pulse: the beat that arrives at the edge that raises ``in_credit`` finds C less that
pulse, since the upstream sent it before the credit existed. The pair is taken,
adding one to T, only where a
reference is expected and only while ``smp_clear`` is low. A credit spent on a pair
that is not taken raises ``A - T - C`` by one, so it is granted again at once, or,
during a clear, with the fresh count of free slots at its end. No credit is lost.
The invariant is that credits held upstream, pairs in flight and occupied slots add
up to at most twelve.

A first beat with ``in_type`` 0 in the place of a measurement ends the waiting pair
with a marker word, which frees its slot, and starts a pair that is dropped. The
input port keeps a state for the place of a dropped pair's measurement, so that a
reference there is seen too. We drop the new pair rather than take it, because the
port writes one FIFO word a cycle and this beat already writes the marker of the
waiting pair. A new pair whose reference is a single beat would need its own marker
in the same cycle. The upstream, which has lost a measurement, sends the pair again
on the credit that comes back at once.

Core and host crossing
----------------------

CK_HOST is CK_CORE divided by two with rising edges aligned, so we time the paths
between them as synchronous, with no synchronizer and no multicycle path. A value
that crosses is held until the other side acknowledges it, because CK_HOST samples
only every second CK_CORE edge.

- The result handover is a four-phase request and acknowledge between CK_CORE and
  CK_HOST registers, and the host's table access holds ``tbl_req`` until the
  ``tbl_ack`` pulse in the same way.
- Each handshake level from the other domain is sampled by exactly one flop, on each
  side. An asynchronous reset of one domain can clear the level between the other
  domain's edges, and several flops sampling it directly could then disagree. These
  flops are not synchronizers and are timed as synchronous paths.
- ``cfg_enable`` and ``cfg_centre_previous`` are CK_CORE copies of the CONTROL bits,
  one CK_CORE cycle behind them, and a core reset sets both copies to 1.
- The core's counters are read directly by the register port. Its other status
  bits and the input side's counts pass through one CK_CORE register on the way.

Floorplan
=========

The block is a strip with an aspect ratio of 4.5:1 between the upstream engine to
the north and the host subsystem to the south. Utilization counts standard cells
and macros over the core area, and it starts at 45%.
Releases 1.0 to 2.2 share this strip, and release 3.0 has an outline of its own
(section "Compact derivative (release 3.0)").

.. list-table:: Sizes of the built floorplan
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - standard cells after synthesis, without tap cells
     - 0.39 mm2
   * - eight macros of 683.1 x 416.5 um
     - 2.28 mm2
   * - core
     - 5,163.5 x 1,147.8 um
   * - die
     - 5,183.7 x 1,169.6 um
   * - utilization at the floorplan (R14)
     - 45.9%

The floorplan computes the core from the synthesized cell area at 45% utilization
and the 4.5:1 aspect ratio, on rows and sites of the cell library. Utilization here
counts standard cells and macros over the core, without tap, fill and decap cells.

Macro placement
---------------

- The six segment macros form one row along the north side, below a 70 um north
  channel. From west to east they are ``u_ref0``, ``u_ref1``, ``u_ref2``, a corridor
  of 700 um, ``u_meas0``, ``u_meas1`` and ``u_meas2``, with 60 um between the
  macros of each group.
- The row is 5,039 um long, which leaves about 62 um at each end of the 5,163.5 um
  core.
  The macros have pins on both side faces, so the row ends need at least 60 um.
- Every segment macro is mirrored (MX), so port 0 faces the north channel, where the
  write bus runs from the detector, and port 1 faces south toward the correlator.
  Port 1's ``addr1[8:7]`` sit on the face that now looks north and are reached
  through the gaps.
- The corridor holds the input port, FIFO and detector at its north end, under the
  input pins and CK_SMP.
- The correlator sits south of the corridor in the middle of the strip. The far
  segment macros are about 2.2 mm from it, so their capture registers sit beside
  them.
- ``u_table0`` and ``u_table1`` sit near the south edge on either side of the
  correlator, mirrored (MX) so that port 0 faces north. A 40 um channel below them
  serves port 1 (``dout1``, ``clk1``, ``addr1[1:0]``), whose outputs may drive only
  27.6 fF. The peak unit, result port and register port lie between the two table
  macros, north of the south pins.
- The north channel and the macro row take 487 um of the 1,148 um core height, and
  the table macros with their channel take 457 um at the south edge. That leaves
  about 204 um between the two rows of macros and 661 um of height for the
  correlator in the middle of the strip.

Pins and layers
---------------

- The north edge carries the input port, ``in_credit``, ``CK_SMP``, ``RST_SMP_N``,
  ``scan_in[0]`` and ``scan_out[0]``, 50 pins over the corridor.
- The south edge carries the result and register ports, ``CK_CORE``, ``CK_HOST``,
  ``RST_CORE_N``, ``RST_HOST_N``, ``scan_en``, ``test_mode``, ``scan_in[7:1]`` and
  ``scan_out[7:1]``, 139 pins between the table macros.
- Signals route on met1 to met4. The grid has met1 rails and met4 straps, and met5
  straps that stand for the chip grid. The chip grid reaches the block at its west
  and east edges, so each met5 strap is fed at both ends. Each macro's met4 supply
  pins join the met5 straps above it.
- Static IR drop stays within 3% on each rail, with each macro drawing 5 mW. It has
  not been analysed yet.

Clock trees
===========

- CK_CORE is a hybrid of the planned trunk and the tree builder's tree. The
  builder's bounded-skew tree (skew target 0.25 ns) clocks the middle of the strip,
  where every gated register lies. The sinks beyond that span, the outer macros'
  clock pins and the registers beside them, hang on taps under the macro row, fed
  from the south pin by a trunk of clkbuf_16 cells, one every 650 um, with
  double-spaced wires. Each tap hangs on the trunk cell on its root side. The
  builder builds each tap's own tree, and a balance step then measures every tap at
  ss against the middle and puts whole clkbuf_16 stages, about 0.21 ns each, ahead
  of the early ones.
- The tree's depth sets its insertion: at ss a clkbuf_16 stage costs 0.35 to 0.5 ns
  and a clkinv_16 stage 0.1 to 0.3 ns at the same load. The builder's trees (middle,
  taps, CK_HOST and CK_SMP) may use clkinv_16 beside clkbuf_16, and only CK_HOST's
  came out without inverters; the root, the trunk, the balance stages and the CK_HOST
  chain are clkbuf_16. A clkinv_16 input is 0.038 pF against 0.007 pF for a
  clkbuf_16, so the gain is in the cell's delay, not in its load. The own clock check
  fails any sink behind an odd number of inverters.
- Leaves are sized from the clock pin slew limit. A leaf driver's output slew at tt is
  about 0.017 ns + 0.97 ns/pF times its load, so 0.150 ns allows 0.137 pF. The own
  clock check holds the clock pins of the clock gates to the same limit at tt, because
  sign-off's slew item covers only register and macro clock pins. Each leaf
  is held to 0.10 pF by the placement estimate: the builder's clusters take at most
  30 sinks over 150 um, and any leaf still over 0.10 pF is cut in two at the median
  of its sinks, the second half getting its own driver of the same cell from the
  same parent net. A split adds a sibling, not a level. The final database has six
  such drivers, 17 trunk cells, nine taps and nine balance stages (R14).
- The plan's full trunk, with every sink on a tap, was built and dropped (R04, R09):
  each gated branch under its own tap needed nine or ten stages, and the taps came
  out at 4.2 to 4.5 ns at ss. The hybrid departs from the plan in that the middle
  of the strip is not fed from the trunk.
- CK_HOST has few sinks, near the south centre. A chain of clkbuf_16 at its root,
  the CK_CORE tree's own root cell, brings its insertion to CK_CORE's at the crossing
  registers. The links are 60 um long, so the chain's delay is cell delay (R06), and
  the flow adds buffers at ss until the next one would overshoot. The built chain has
  7 buffers (R14).
- CK_SMP stays local to the north end of the corridor.

.. list-table:: Clock trees of the final database, own clock check (R14)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ss
     - tt
     - ff
   * - CK_CORE insertion, latest sink with the late derate (limit 3.5 ns)
     - 3.27 ns
     - 1.85 ns
     - 1.25 ns
   * - CK_HOST insertion (limit 3.5 ns)
     - 2.87 ns
     - 1.61 ns
     - 1.09 ns
   * - CK_SMP insertion (limit 3.0 ns)
     - 1.61 ns
     - 0.93 ns
     - 0.64 ns
   * - CK_CORE against CK_HOST, mean over the crossing registers (limit 0.4 ns)
     - 0.09 ns
     - 0.05 ns
     - 0.03 ns
   * - CK_CORE skew (limit 0.6 ns)
     - 0.49 ns
     - 0.32 ns
     - 0.23 ns
   * - CK_HOST skew
     - 0.01 ns
     - 0.01 ns
     - 0.01 ns
   * - CK_SMP skew
     - 0.13 ns
     - 0.08 ns
     - 0.06 ns
   * - worst clock pin slew, CK_CORE, CK_HOST, CK_SMP (limit 0.150 ns at tt)
     -
     - 0.120, 0.111, 0.106 ns
     -

Every clock figure of the final database is within its limit at the three corners.

Scan
====

- The design has full scan, with eight chains that never change clock. Chain 0 is
  CK_SMP on ``scan_in[0]`` and ``scan_out[0]`` at the north edge. Chain 1 is CK_HOST.
  Chains 2 to 7 are CK_CORE, one for each band of the strip from west to east,
  stitched by location. No lockup latch is needed, and no chain ends on the first
  stage of a synchronizer.
- The 8,320 scan flops give chains of 870 (CK_SMP), 273 (CK_HOST) and 1,196 or
  1,197 (each CK_CORE band), as the scan shift check traced them on the final
  netlist (R14).
- Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells inside ``rsc_clock_gate``, one
  for each group of lanes, one for the detector and one for each slot's energy
  registers. ``scan_en`` drives their scan enable.
- In the functional mode ``func``, case analysis holds ``scan_en`` and ``test_mode``
  at 0. In ``shift`` it holds only ``test_mode`` at 1, and ``scan_en`` stays a timed
  25 MHz input, so its buffer tree is checked. No reset pin is held constant in
  either mode.
- ``test_mode`` takes the reset synchronizers out of the path, so the tester drives
  the reset pins directly.

Timing budgets
==============

Setup and hold are met in both modes at ss and ff with 5% OCV, and hold also at tt.
Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. The slacks of
the final database are given in *Pampanga-RSC integration notes*, section "Timing
results".

.. list-table:: Segment macro read, CK_CORE, estimate
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - falling edge
     - 6.667
   * - clock to ``dout1``, typical model 0.53 ns with 10% derate
     - 0.58
   * - data valid at the macro pins
     - 7.25
   * - next rising edge less 0.80 uncertainty at the capture register
     - 12.53
   * - left for wire, OCV and the capture register's setup
     - about 5

- Transport from a far capture register through the 3:1 select to the correlator
  has a full period. After uncertainty and OCV about 12.3 ns remain, and about
  2.2 mm of buffered wire is estimated at under 3 ns.
- The SRAM macros have a typical Liberty model only. We time their pins at every
  corner from it with a 10% derate. Both ends of every macro path carry the margin:
  the macro clock pins, where the macro captures its inputs, and the clock pins of the
  registers that capture read data from ``dout0`` or ``dout1`` through any logic
  (235 registers, found by the SDC from the pins). These carry 0.8 ns of setup and
  0.2 ns of hold uncertainty in ``func``, which is 0.4 ns and 0.15 ns beyond
  CK_CORE's own. The setup figure is above the required 0.3 ns margin because
  sign-off holds a pin's uncertainty to the largest clock uncertainty, CK_HOST's
  0.8 ns. In ``shift`` they carry 1.5 ns and 0.2 ns. Every figure that rests on this
  model is an estimate.
- Each address pin allows 40 ps of transition, which no kit cell meets at ss. The
  wrapper drives each pin from its own ``sky130_fd_sc_hd__clkinv_8``, placed against
  the pin, and the flow puts a buf_4 beside each inverter, because the inverter
  alone passed on the slow edge of the long address net (R08). The timer cannot hold
  a transition limit on one pin, so the SDC limits each inverter's load to 0.013 pF
  instead. The 144 pins reach 57 ps at ss and stay under 40 ps at tt (36 ps) and ff
  (27 ps) (R14), and
  they are listed under ``[[timing.macro_pin]]`` in the sign-off configuration.
  Hold delay for the address and write pins at ff goes upstream of these cells.
- A CK_CORE to CK_HOST path, and the reverse, gets one CK_CORE period for setup and
  the common edge for hold. With the two trees within 0.4 ns, hold needs few buffers
  there.
- Hold buffers and delay cells stay under 8% of the standard-cell area. The flow
  reports their area by cause as crossing, macro, scan and other, and the final
  database has 0.74% (R14).

Normalization per lag
=====================

We considered normalizing each lag by the energy of its overlap before taking the
maximum, and did not adopt it. We normalize by the two spectrum energies, which are
the same for every lag of the window, so the maximum does not move and the quality
is the normalized peak. The window is centred on the previous shift, which keeps the
true peak near its middle, and the clamp at plus or minus 96 bounds how much the
overlap changes across the window. Per-lag normalization would also need an overlap
energy and a division for each of the 64 lags.

Speed grade of 90 MHz (release 2.0)
====================================

Release 2.0 has the function of release 1.1 at 14 lanes, with CK_CORE at 90 MHz (11.111 ns)
and CK_HOST at 45 MHz (22.222 ns, CK_CORE divided by two outside the block, rising edges
aligned at the ports). CK_SMP stays at 100 MHz and scan shift at 25 MHz. Setup uncertainty is
3% of each period (0.333 ns, 0.667 ns and 0.3 ns) and hold uncertainty 50 ps. The port budgets
in ns, the outline, the pins with their layers and order, and the eight macros are those of
release 1.0, so the grade takes the same place in the chip. Its own SDC is
``constraints/pampanga_rsc_90.func.sdc``, and shift uses the released one.

Fixed latencies
---------------

The grade keeps each of these as it is in release 1.1. The bench checks the first four edge by
edge; the others lie in logic that no patch of the grade changes.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Latency
     - CK_CORE edges or cycles
   * - ``RST_CORE_N`` rising to STATUS[0] low
     - 7
   * - ``RST_CORE_N`` rising to STATUS[2] low, end of the table clear
     - 516
   * - host table write against the lookup of the same index, swept by the table_race run
     - -24 to +32, with the order of 1.1
   * - CK_SMP counts into the register port, events two CK_SMP cycles apart or more
     - 32
   * - detector, word in to amplitude out
     - 12
   * - table lookup of the centre
     - 4, or 5 when held
   * - core handover to ``res_valid``, result queue empty
     - 3 or 4

New stages
----------

Stages go only where the bench measures figures rather than edges.

- Each lane accumulator is split at bit 20. The high half takes the low half's carry and the
  product's upper twelve bits a cycle later, so each pass's shadow load and drain, and every
  lag at the peak unit, come one cycle later than in 1.1.
- Each group of four lanes reads its own copy of the broadcast measurement register. No cycle
  is added.
- The peak unit takes the selects of its dividers and of its multiplier from registers that
  follow the step count, in place of compares on it. No cycle is added.

Throughput and latency of the grade
-----------------------------------

In CK_CORE cycles at 14 lanes, with ``PASSES = 5``, as sign-off's bench check measured them on
the grade's sources at 11.111 ns (R21):

- segment time under sustained load ``256 * PASSES + 14`` = 1,294 cycles, which is
  1,294 x 11.111 ns = 14,378 ns against the grade's 14,600 ns (1.1: 17,253 ns at 13.333 ns),
- mean segment time of the same_index run ``256 * PASSES + 28`` = 1,308 cycles, as in 1.1, a mean
  over pairs that include a dark pair and a pair of another index,
- idle latency ``256 * PASSES + 88`` = 1,368 cycles, 15.20 us, one cycle more than 1.1 for the
  accumulators' second half.

The simulator's four-state runs of the same bench give 1,294, 1,309 and 1,367 cycles, and the
1.1 RTL in them at 11.111 ns 1,294, 1,308 and 1,366.

The bounds of "Latency and throughput" hold unchanged in cycles.

Revision register (release 2.1)
===============================

Release 2.1 is release 2.0 with one read-only register added, REVISION at byte address 0x2C.
Every other register, address, latency and behaviour is that of 2.0, and the fixed latencies
above hold unchanged.

.. list-table:: REVISION
   :header-rows: 1
   :widths: 15 55 30

   * - Bits
     - Content
     - Release 2.1
   * - 31:16
     - 0
     - 0x0000
   * - 15:8
     - major release
     - 0x02
   * - 7:0
     - minor release
     - 0x01

The read multiplexer of ``rsc_register_port`` takes one more case, ``ADDRESS_REVISION``,
which gives ``{RELEASE_MAJOR, RELEASE_MINOR}`` in bits 15:0. A write to 0x2C is acknowledged
and ignored, as for ID. The case default already gave 0 at 0x2C, so only the next state of
``read_data_xing[0]`` and ``read_data_xing[9]`` changes. Each takes an added term that is 1 in
a plain read at 0x2C (``reg_req``, not ``reg_ack``, not ``table_request_xing``, not
``reg_write``, and ``reg_addr`` 0x2C). We build 2.1 as a metal-only ECO on the routed 2.0
database, in which spare cells make this term and OR it onto the D nets of the two flops.

The bench reads REVISION after every reset, as the second access. The first access after a
reset stays where it was, so the TABLE_DATA request as the core leaves reset and the CONTROL
read after a host reset still fall in the first cycle. The bench also reads REVISION during a
core reset and during an input-side reset, while RESULTS counts, and after a write to it, whose
acknowledge must carry 0 on ``reg_rdata``. The unlisted address that the bench reads and writes
moves from 0x2C to 0x30.

Gated macro port clocks (release 2.2)
=====================================

Release 2.2 has the function of release 2.1 and reads 0x0000_0202 at REVISION (major 2, minor 2).
Each port of each macro takes its clock through a clock gate of its own, so that a port is
clocked only on the edges where it is enabled. The macro charges 13.8 pJ on every clock edge
whether ``csb`` is high or low, and the sixteen ports are enabled about 1.1 port-cycles in each
cycle of the sign-off workload (R25).

- ``rsc_sram_512x32`` holds two ``rsc_clock_gate`` cells, ``u_clk0_gate`` and ``u_clk1_gate``, the
  latch-based gate with a scan enable that every other clock gate of the block uses. The gate of
  port 0 takes ``en0`` and that of port 1 ``en1``, the enables that the macro samples at the same
  edge as ``csb0`` and ``csb1``. ``scan_en`` opens both in shift.
- An edge with the port enabled reaches the macro as before. On an edge without it the port's
  clock stays low: no read, no write, and ``dout`` holds the word that the port last read. With a
  free-running clock the macro's model makes ``dout`` unknown after each such edge instead.
- Every reader of ``dout`` samples it only at the edge right after the enabled edge that read it:
  the capture registers of the segment buffer on ``ref_issued`` and ``meas_issued``, and the peak
  unit's host read in ``HOST_CAPTURE`` and lookup in ``SERVICE_CAPTURE``. No cycle that the bench
  sees depends on what ``dout`` shows later, so the gated and the free-running port give the same
  results.
- A gate held open is the clocking of release 2.1 and changes no result (an equivalent mutant,
  ``make lp-mutant-gate-open``). A gate held shut loses every read of its port, which the bench
  catches (``make lp-mutant-gate-shut``).

The table macros' ports can still meet on one word at one edge, which the macro leaves undefined
and the lookup conflict avoids. The strict model of 2.2 flags it from reset behind the gated
clocks (design review, DR-P1).

Compact derivative (release 3.0)
================================

Release 3.0 has the function and clocks of release 2.2 (the 90 MHz grade with gated macro port
clocks) and reads 0x0000_0300 at REVISION (major 3, minor 0). It is a new layout from RTL for a
chip that gives the block a place of 2.5:1, with at most 4.7 mm2 of die. The strip of releases 1.0
to 2.2 is 6.06 mm2 at 4.5:1 and starts at 45% utilization, which leaves most of the area between
its macros empty. 3.0 leaves that strip and its 45% start on purpose, to recover area: it starts at
60% and the eight macros then take about half of the core.

Core and die
------------

The floorplan computes the core from the synthesized cell area at 59% utilization and the 2.5:1
die, on rows and sites of the cell library. The scan flops, which replace the plain flops once the
floorplan stands, bring the figure to 60.2%, inside 3.0's own target of 59 to 61%. The
utilization and floorplan checks hold 3.0 to that target, and releases 1.0 to 2.2 keep 45%.

.. list-table:: Sizes of the 3.0 floorplan (R28)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - standard cells, synthesized (35,798 cells)
     - 0.400 mm2
   * - standard cells at the floorplan, with the scan flops
     - 0.456 mm2
   * - eight macros of 683.1 x 416.5 um
     - 2.276 mm2
   * - core
     - 3,385.1 x 1,341.0 um
   * - die
     - 3,405.4 x 1,362.7 um, 4.641 mm2, 2.499:1
   * - utilization at the floorplan
     - 60.2%

Macro places
------------

The eight macros fit only as two rows of four. Each row leaves 653 um for two gaps of 60 um, two
end channels of 61.8 um and a corridor of 409 um in the middle of the row.

- The detector writes every segment macro through port 0 and the correlator reads them through
  port 1, while the input port and the detector sit under the north pins. The north row therefore
  holds four segment macros, ``u_ref0``, ``u_ref1``, the north corridor, ``u_meas0`` and
  ``u_meas1``, mirrored (MX) as in release 1.0, so that port 0 faces the north channel, where the
  write bus runs from the detector, and port 1 faces the band between the rows.
- The peak unit, the result port and the register port sit above the south pins. The south row
  holds ``u_ref2``, ``u_table0``, the south corridor, ``u_table1`` and ``u_meas2``, so the table
  macros stand either side of the peak unit as in 1.0, mirrored so that port 1 (``dout1``, ``clk1``,
  ``addr1[1:0]``) faces the south channel.
- ``u_ref2`` and ``u_meas2`` are not mirrored (R0). Their read port then faces the band, like the
  read ports of the north row, and their write port faces the south channel. The correlator in the
  band reads all six segment macros over at most 400 um of wire, and the write bus, which has a
  whole cycle, takes the longer way round.
- The reference macros lie west and the measurement macros east, as in 1.0, so each pair k has
  ``u_ref(k)`` and ``u_meas(k)`` at mirrored places about the centre.

.. list-table:: Macro places, lower left corner (R28)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro
     - x, y (um)
     - Orientation
     - Faces the band
   * - ``u_segbuf.u_ref0``, ``u_ref1``
     - 72.2 and 815.6, 860.8
     - MX
     - port 1
   * - ``u_segbuf.u_meas0``, ``u_meas1``
     - 1,908.1 and 2,651.4, 860.8
     - MX
     - port 1
   * - ``u_segbuf.u_ref2``, ``u_segbuf.u_meas2``
     - 72.2 and 2,651.4, 53.5
     - R0
     - port 1
   * - ``u_peak.u_table0``, ``u_table1``
     - 815.6 and 1,908.1, 53.5
     - MX
     - port 0

Each row's top edge lies 0.8 um above a multiple of 6.9 um, as in 1.0.

Channels and corridors
----------------------

.. list-table:: Routing space (R28)
   :header-rows: 1
   :widths: 22 16 62

   * - Space
     - Width
     - What crosses it
   * - north channel
     - 74.5 um
     - the write bus to the north row: per macro ``din0`` (32), two ``addr0`` and two ``addr1`` bits,
       fed from the north corridor
   * - band between the rows
     - 390.8 um
     - the correlator and the segment buffer's capture registers; six read ports of 35 pins
       (``dout1``, ``addr1``, ``clk1``) and the tables' port 0 (``din0``, ``dout0`` and four address bits, 68 pins each),
       about 350 macro pins in all
   * - gaps and end channels
     - 60 and 61.8 um
     - the side pins of each macro (``addr0[8:2]``, ``clk0``, ``csb0``, ``web0`` on the west face,
       ``addr1[6:2]`` and ``csb1`` on the east face), their address inverters and clock gates
   * - south channel
     - 42.6 um
     - the tables' lookup port and the write port of ``u_ref2`` and ``u_meas2``
   * - north corridor
     - 409 um
     - the 50 north pins, the input port, FIFO and detector
   * - south corridor
     - 409 um
     - the 139 south pins, the peak unit, the result and register ports, and the crossing fence
       (258 x 129 um)

Soft blockages cover the channels and gaps, so that global placement leaves them to the macro pins
and the legalizer and the address drivers can still use them. The band and the corridors are open.
With the routing layers adjusted as in 1.0, global routing of the first layout left 39 edges over
their adjusted capacity and none over the real one, and detailed routing ended with no violation.

Pins and grid
-------------

- The north edge carries the input port, ``in_credit``, ``CK_SMP``, ``RST_SMP_N``, ``scan_in[0]``
  and ``scan_out[0]``, and the south edge the result and register ports, ``CK_CORE``, ``CK_HOST``,
  their resets, ``scan_en``, ``test_mode``, ``scan_in[7:1]`` and ``scan_out[7:1]``, as in 1.0, on
  met2.
- The order along each edge is that of 1.0. The pins within 130 um west and 170 um east of 1.0's
  centre keep 1.0's spacing around the new centre, so the 48 interface pins of the north edge span
  1,624 to 1,815 um and the 129 of the south edge 1,518 to 1,901 um, all over the corridors. The
  chain pins further out keep their order and move in proportion to the shorter edge. The first
  floorplan wrote them into 3.0's pin table (``constraints/pampanga_rsc_compact.pins``, by
  ``scripts/pin_table.py``), which later floorplans read.
- The grid is that of 1.0: met1 rails, met4 straps every 55.2 um, and met5 straps every 54.4 um
  across the die that stand for the chip grid and are fed at the west and east die edges. Each
  macro's met4 supply pins join the met5 straps above it. The straps are 3.4 mm long against
  5.2 mm in the strip, and the static drop with each SRAM at 5 mW is 9.5 mV (0.53%), against
  15.7 mV in 2.2 (R28).

CK_CORE tree of 3.0
-------------------

A tree over every sink from designed taps, with the builder only below each tap, is the full
trunk that R04 and R09 built and dropped: a gated branch under its own tap needs nine or ten
stages, 4.2 to 4.5 ns at ss, and the smaller die saves at most one trunk cell of it. 3.0 keeps the
structure of 2.2 for the registers, derived again for this outline, and gives the macro port gates
taps of their own.

- The builder's tree takes, from the port, the span of the registers behind the block's clock
  gates, which the compact placement leaves between x 648 and 2,620 um. The 287 sinks beyond it
  (capture registers beside the outer macros) hang on seven taps of the trunk.
- The trunk runs along the middle of the band (y 665 um), where it reaches both macro rows alike:
  the root at the CK_CORE pin, two cells up the south corridor, then trunk cells every 650 um west
  and east. Each tap hangs on the trunk cell on its root side.
- Each of the sixteen macro port gates stands beside its clock pin and hangs on a tap of its own.
  A gate more than 250 um from the trunk line, such as a ``clk0`` gate at the top of a north macro's
  west face, gets a driver halfway, so that no tap net runs further and the gate's clock pin keeps
  within the slew limit. The gate stands in the place of a tap tree's stage, and the tap balance
  measures each gate tap at the macro pin and puts whole clkbuf_16 stages, about 0.21 ns each at ss,
  ahead of the early ones, as it does for the register taps. No driver climbs the builder's tree,
  so a new placement cannot move a macro pin away from the tree that it is balanced to (R26).
- Leaves are held to 0.09 pF by the placement estimate, against 0.10 pF in the strip, and are
  split again once the spare flops have joined them: in the first 3.0 layout routing lengthened a
  leaf that a spare flop had joined from 447 to 626 um of wire, and its pins reached 166 ps at tt
  against 150 ps. A limit of 0.085 pF passed as well but drew 1.7 mW more clock power (R28).

The table counts the stages from the CK_CORE pin to three sinks, with their arrival at ss by the
own clock check's estimate at the tree stage and on the final database. The tree-stage budget is
2.9 ns of insertion and 0.53 ns of skew at ss, since insertion grew by 0.46 to 0.60 ns and skew by
up to 0.07 ns from the tree stage to the final database in R21 and R26.

.. list-table:: CK_CORE stages at ss (R28)
   :header-rows: 1
   :widths: 28 44 14 14

   * - Sink
     - Stages from the pin
     - Tree stage
     - Final
   * - latest register behind a lane group gate
     - four builder stages (two clkbuf_16, two clkinv_16), the gate's own driver, the gate
       (0.31 ns), four stages below it
     - 2.69 ns
     - 3.06 ns
   * - ``u_ref0`` ``clk0``, the farthest macro clock pin
     - root, two climb cells, two trunk cells, tap, driver, gate
     - 2.66 ns
     - 3.17 ns
   * - ``u_table1`` ``clk0``, the macro pin nearest the root
     - root, two climb cells, five balance stages, tap, gate
     - 2.71 ns
     - 3.08 ns
   * - farthest register on a tap (tap 1, ``u_segbuf.ref_rd_data``)
     - root, two climb cells, trunk cell, balance stage, tap, two tap tree stages
     - 2.51 ns
     - 2.97 ns

At the tree stage the latest CK_CORE sink is at 2.71 ns and the earliest at 2.39 ns, 0.32 ns of
skew, within the budget. CK_HOST keeps the root chain of 1.0 at the crossing fence and CK_SMP stays
local to the north corridor.

Gated register clocks (release 3.1)
===================================

Release 3.1 has the function of release 3.0 and reads 0x0000_0301 at REVISION (major 3, minor 1).
It keeps 3.0's outline, pins and pin order, so it drops into 3.0's place, and it is a new layout
from RTL. Registers that load rarely and the eight words of the input FIFO take their clock
through gates that open only in the cycles where they load. Power on the sign-off workload falls
from 97.75 mW (R28) to 92.09 mW (R30), against the 93 mW of 3.1's limits.

Groups and enables
------------------

``make gating-table`` (``scripts/gating_groups.py``) reads 3.0's final netlist and layout and its
sign-off run, and groups every register by its clock and load enable: the ``DE`` net of a
``sedfxtp`` or the select of a multiplexer that feeds back the flop's own output. The enable's
duty is its share of cycles on the workload. A group's saving is its flop power and its share of
its leaf drivers' power times the share of cycles without a load, less 12 uW for the gate and
its driver. The mean enable flop draws 6.4 uW with its leaf share, so a group pays for its gate
from two flops at a duty of 0.05, and all 47 ungated groups pay, 7.13 mW in all. Registers without
a load enable (6,551 flops, synchronizers and registers that load every cycle) and the 25 groups
already behind a gate leave the estimate. The 454 flops whose enable synthesis folded into AND-OR
logic (1.47 mW) are not found by the table and are not gated.

Groups were added in order of saving. The six groups of capture registers beside the outer
segment macros lie beyond or across the builder's span and get no gate (design review, DR-E2).
Every other group got one, 41 groups in all, and both placements kept the tree-stage budget with
them.

.. list-table:: Gated groups of 3.1 (estimates from 3.0's run, R28)
   :header-rows: 1
   :widths: 24 10 8 26 8 8 16

   * - Registers
     - Clock
     - Flops
     - Enable (the load condition of the RTL)
     - Duty
     - Saving, mW
     - Gate
   * - ``u_input.u_fifo.storage``, eight words
     - CK_SMP
     - 8 x 78
     - ``push`` and the write pointer on the word
     - 0.020
     - 3.792
     - ``gen_word[w].u_word_gate``
   * - ``u_correlator.start_index``, ``start_eref``, ``start_emeas``, ``start_centre``
     - CK_CORE
     - 98
     - next state ``NEXT_CENTRE`` with ``centre_valid``
     - 0.001
     - 0.663
     - ``u_start_load_gate``
   * - ``u_segbuf.slot_index``, twelve slots
     - CK_CORE
     - 12 x 10
     - ``pair_begin``, ``filling`` or ``allocate``, and ``word_slot`` on the slot
     - 0.000
     - 0.585
     - ``gen_index[s].u_index_load_gate``
   * - ``u_result.hold_shift_xing``, ``hold_quality_xing``, ``hold_index_xing``
     - CK_CORE
     - 42
     - ``take`` (``result_valid`` and ``result_ready``)
     - 0.001
     - 0.257
     - ``u_hold_load_gate``
   * - ``u_regs.table_rdata_xing``
     - CK_CORE
     - 32
     - ``tbl_req`` and ``tbl_ack``
     - 0.000
     - 0.190
     - ``u_table_data_load_gate``
   * - ``u_segbuf.queue_slot``, twelve entries
     - CK_CORE
     - 12 x 4
     - ``pair_complete`` and ``queue_tail`` on the entry
     - 0.000
     - 0.156
     - ``gen_queue[e].u_queue_load_gate``
   * - ``u_input.even_bin``
     - CK_SMP
     - 32
     - ``beat_valid``
     - 0.321
     - 0.153
     - ``u_even_load_gate``
   * - ``u_regs.table_index_xing``, ``table_wdata_xing``, ``table_write_xing``
     - CK_HOST
     - 43
     - ``table_start``
     - 0.000
     - 0.114
     - ``u_table_operand_load_gate``
   * - ``u_peak.slot_forward``, two slots
     - CK_CORE
     - 2 x 8
     - ``finish_busy``, ``finish_step`` 0 and ``finish_slot`` on the slot
     - 0.000
     - 0.078
     - ``gen_forward[slot].u_forward_load_gate``
   * - ``u_correlator.preload_bin``, ``preload_left``
     - CK_CORE
     - 15
     - ``preload_begin`` or ``preload_step``
     - 0.011
     - 0.050
     - ``u_preload_load_gate``
   * - ``u_correlator.centre_index``
     - CK_CORE
     - 10
     - next state ``NEXT_NONE``
     - 0.222
     - 0.040
     - ``u_centre_load_gate``

No gated group has a clear or reset term: the clears of the FIFO and of the slot tables act on
ungated pointers and states. The table found ten flops of the preload counters; the RTL group has
fifteen, five of them with their enable folded into logic.

Gates and scan
--------------

Every gate is an ``rsc_clock_gate`` in the RTL (``gating/03`` to ``gating/10``), the latch-based
``sdlclkp_4`` with ``scan_en`` on its scan enable, so shift opens all of them. Synthesis infers no
gate. Each gated register keeps its load condition behind its gate, so an open gate loads nothing
that the ungated register would not, and only a narrowed enable could change the function. No
gate stands on a path that ``test_mode`` or a reset synchronizer needs. The arrays whose words
load on clocks of their own (the FIFO's words, the slot indexes, the queue entries and the forward
centres) are packed vectors (``gating/11``), since sign-off's RTL reader would otherwise make each
a memory with a write clock for every word, which it cannot map.

Each gated unit is proved against 3.0's unit, one clock at a time, by k-induction
(``make proof-gating``, ``tests/gating``): from one reset, with every input free and shared, every
register of 3.1's unit must load as its twin in 3.0's in every cycle. Registers of the other clock,
unchanged submodules and the macros become shared free inputs whose pins are compared. The eight
proofs close in under 20 s side by side, and each of eight copies with one narrowed enable (word
3's gate on word 4's decode, a gate that misses the second lap of the FIFO pointer, the preload
gate without ``preload_step``, slot 3's index gate on slot 4's decode and four more) ends in a
counterexample from reset (``make proof-gating-bad``).

Place in the clock trees
------------------------

The builder takes each new gate as a sink of its tree and builds the branch below it. Every sink
of the builder's tree has true polarity, so every gate does: the own clock check counts the
inversions at each gate's clock pin (design review, DR-E3). A gate of up to ten flops drives them
itself in the place of the leaf stage that they would hang on; the builder puts one stage below a
gate of 15 to 43 flops and two or three below the even bin's, the start registers' and each FIFO
word's.
3.1's rules, which only ``tools/gating.mk`` gives, then set:

- The builder's span comes from 3.0's gates alone (``SPAN_GATES_LEFT_OUT``), so the new gates,
  all inside it, leave the taps as they were: x 635 to 2,626 um on the release placement, with
  292 sinks beyond it.
- A new gate on a leaf keeps the leaf's driver (``GATE_DRIVERS_LEFT_OUT``), which saves a
  clkbuf_16 of about 19 uW at tt; a gate that the builder hung above the leaves gets a driver of
  its own like 3.0's gates.
- A new gate whose registers come out more than 0.1 ns early against their clock's mean gets a
  clkbuf_4 in front of its clock pin, one a round (``GATE_BALANCE_PATTERN``). On the first 3.1
  layout the result port's hold registers, beside the CK_CORE pin, were 0.34 ns early and set the
  skew.
- Nets above the leaves over 0.25 pF are cut in two like a leaf (``INNER_LOAD``). The builder had
  put ten clkinv_16 inputs, 0.41 pF, on one net below the peak unit's finish gate of the second
  placement, and that branch was the latest CK_CORE sink.
- The taps are balanced with clkbuf_4 pads of about 0.23 ns in place of clkbuf_16 stages
  (``BALANCE_PAD_CELL``), about a third of the power each.
- The CK_HOST root chain is sized after the gate drivers and pads, on the own clock check's figure
  at the crossing registers (``HOST_CHAIN_REFERENCE``). On 3.0's second placement the old figure
  left CK_HOST at 3.02 ns at the tree stage, and this one at 2.58 ns.

Stage count
-----------

The table gives the cells from the pin to the latest sink of four kinds at ss (``make
gating-stages``), at the tree stage by the own clock check's estimate and on the routed database
with extracted wires. The tree-stage budget is 2.9 ns and 0.53 ns for CK_CORE and CK_HOST, and
2.4 ns and 0.53 ns for CK_SMP.

.. list-table:: Stages at ss to the latest sink of each kind (R30)
   :header-rows: 1
   :widths: 22 30 9 9 30 9 9

   * - Sink
     - Release placement
     - Tree
     - Final
     - Second placement
     - Tree
     - Routed
   * - latest newly gated CK_CORE register
     - a slot index: five builder stages, a split leaf driver, the gate
     - 2.58 ns
     - 3.05 ns
     - the preload counters (tree stage) and the start registers (routed): five to eight
       builder stages, the gate, one to three stages below it
     - 2.85 ns
     - 3.15 ns
   * - latest CK_CORE register
     - ``u_input.u_fifo.write_gray_visible``, seven builder stages
     - 2.64 ns
     - 3.14 ns
     - the same newly gated registers
     - 2.85 ns
     - 3.15 ns
   * - latest FIFO word
     - five builder stages, the gate, three stages below it
     - 2.38 ns
     - 2.55 ns
     - four builder stages, the gate, two stages below it
     - 2.09 ns
     - 2.35 ns
   * - latest ungated CK_SMP register
     - a spare flop (tree stage) and ``u_input.beat_bin`` (final), nine builder stages
     - 2.34 ns
     - 2.52 ns
     - ``u_input.beat_bin`` and a pointer synchronizer, eight builder stages
     - 2.12 ns
     - 2.33 ns

Both placements meet the tree-stage budget for all three clocks before routing:

.. list-table:: Tree-stage budget check at ss, insertion and skew (``make gating-clock-budget``, R30)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Placement
     - CK_CORE (2.9, 0.53 ns)
     - CK_HOST (2.9, 0.53 ns)
     - CK_SMP (2.4, 0.53 ns)
   * - release (default density)
     - 2.64, 0.38 ns
     - 2.45, 0.01 ns
     - 2.38, 0.22 ns
   * - second (density 0.55)
     - 2.85, 0.43 ns
     - 2.70, 0.06 ns
     - 2.16, 0.21 ns

The release layout's final database reads CK_CORE 3.14 ns and 0.49 ns at ss, and the routed second
placement 3.15 ns and 0.43 ns, against 3.5 ns and 0.6 ns (R30).

Speed grade of 100 MHz (release 4.0)
====================================

Release 4.0 has the function of release 3.1 at 14 lanes, with the two mends below, and reads
0x0000_0400 at REVISION (major 4, minor 0). CK_CORE runs at 100 MHz (10.000 ns) and CK_HOST at
50 MHz (20.000 ns, CK_CORE divided by two outside the block, rising edges aligned at the ports);
CK_SMP stays at 100 MHz, asynchronous to both, and scan shift at 25 MHz. Setup uncertainty is 3% of each period (0.3 ns, 0.6 ns and
0.3 ns) and hold uncertainty 50 ps. Port budgets in ns are those of the earlier releases, and the
SRAM pins keep 0.3 ns of setup and 0.15 ns of hold beyond CK_CORE's own uncertainty. The SDC is
``constraints/pampanga_rsc_100.func.sdc``; shift uses the released one.

The block keeps 3.1's outline, pins and pin order, its macro origins and orientations and its met4
and met5 straps, so it drops into 3.1's place. Placement, clock trees and routing are new, from
RTL. Register and macro port clock gates are those of 3.1.

Mends
-----

4.0 mends two faults of the RTL that releases 1.0 to 3.1 share (*Pampanga-RSC design review*,
DR-S10 and DR-S11):

- A reference that ends at its first or second beat writes no data word, only its marker. The
  input port tags that marker first, and the segment buffer counts a first-tagged marker that meets
  no filling pair as a bad pair and owes one announcement for it, so its credit comes back as for
  any bad pair (``speed/04``).
- The correlator takes the next pair only while it is idle or in the last pass of the running
  pair (``speed/05``). The centre lookup then falls in that last pass, as "Centre of a pair that
  follows one of the same index" requires, and CONTROL and the table as they stand when the last
  pass begins apply to the pair. The next pair's preload already started in the last pass, so no
  segment time or latency changes.

Closure at 10 ns
----------------

The 3.1 RTL was synthesized and placed at 4.0's clocks with scan, every clock gate, OCV and
uncertainty in, and the placed paths were read by class at ss with ideal clocks
(``make speed-classes``). With the grade's synthesis figures, which aim at 95% of the period, four
classes stood under the +0.6 ns that every class needs at placement:

.. list-table:: Worst setup slack by class at ss, 3.1 RTL at 10 ns (R32)
   :header-rows: 1
   :widths: 28 18 18 18

   * - Class
     - Placed, aim 95%
     - Placed, aim 90%
     - Tree stage, aim 90%
   * - lane products
     - +0.135 ns
     - +0.651 ns
     - +0.648 ns
   * - lane accumulators
     - +0.341 ns
     - +0.715 ns
     - +0.662 ns
   * - detector
     - +0.471 ns
     - +0.660 ns
     - +0.698 ns
   * - peak unit
     - +0.592 ns
     - +0.831 ns
     - +0.788 ns
   * - correlator control, segment buffer
     - +1.031, +1.070 ns
     - +0.910, +1.565 ns
     - +0.828, +1.262 ns

Synthesis builds each adder as wide as its estimate of the path asks, and the lanes' 20-bit
accumulate came out as a short carry chain that just fitted the 95% aim. Aimed at 90% of the
period, the same RTL places every class at +0.651 ns or more and keeps +0.648 ns at the tree stage
with propagated clocks, so no path report called for an RTL stage, and 4.0 adds none. The aim is a
4.0 setting (``SPEED_FIGURES``); synthesis of the mended RTL gives 36,653 cells against 3.1's
36,051.

The mended RTL keeps the lanes' cells, but its placement put the lane products at +0.355 ns, under
the +0.6 ns bar; the tree stage repaired them to +0.719 ns, and every class stood at +0.639 ns or
more there (R34). On the router's own extraction the detector's class fell from +0.751 ns at the
tree stage to -0.170 ns on the routed database, and the ECO rounds, which repair setup to +0.25 ns
as in 3.1, close it at +0.251 ns there. Sign-off's extraction reads the final database 0.12 to 0.34
ns faster in each class of CK_CORE logic: the lane products are then the worst class at +0.413 ns,
the detector stands at +0.458 ns and the peak unit at +0.553 ns.

Latency and throughput
----------------------

With no new stage, every latency of 3.1 stays in cycles: the four that the bench checks edge by
edge (``RST_CORE_N`` rising to STATUS[0] low in 7 edges and to STATUS[2] low in 516, the table
lookup race with its transition inside -24 to +32 cycles, the CK_SMP counts in 32 cycles for events
two CK_SMP cycles apart or more), and
the detector's 12 cycles, the centre lookup's 4 or 5 and the handover to ``res_valid`` in 3 or 4.
In CK_CORE cycles at 14 lanes, with ``PASSES = 5``:

- segment time under sustained load ``256 * PASSES + 14`` = 1,294 cycles, 12,940 ns at 10 ns
  against the grade's 13,140 ns (3.1: 14,378 ns at 11.111 ns),
- segment time on a repeated index, with non-dark pairs of one index back to back, 1,316 to 1,318
  cycles each (+36 to +38), and 1,070 to 1,072 cycles at 16 lanes, inside ``256 * PASSES + 64``
  (R34), while the same_index run's mean is 1,308 cycles, since that run also holds a dark pair
  and a pair of another index; pairs of distinct indices follow every 1,280 cycles,
- idle latency ``256 * PASSES + 88`` = 1,368 cycles, 13.68 us, as sign-off's bench measures it
  (the simulator's four-state runs give 1,366 and 1,367 cycles),
- idle latency at 16 lanes 1,120 cycles against the specification's 1,200 (``make
  speed-placed-latency16``).

At 10.0 ns CK_CORE and CK_SMP have the same period, so each bench run sees one phase between them;
in the own runs CK_CORE rises 5.300 ns after CK_SMP. The own function checks also run the locked bench at 9.99 and
10.01 ns, where CK_CORE drifts 10 ps a cycle and covers the whole CK_SMP period, 0 to 9.99 ns, in
its first 1,000 cycles, inside the first segment (``make speed-bench-off-period``).

Area
----

The outline is fixed, so area is a budget: one point of utilization is about 45,400 um2 of the
4,539,337 um2 core. 4.0's floorplan stands at 60.3% (459,697 um2 of cells) against 3.1's 60.2%
(457,389 um2), inside 3.0's band of 60% +- 1%, which the own utilization check holds.

Clock trees
-----------

CK_CORE keeps 3.1's structure: the builder's tree in its span with trunk taps for the far sinks,
the macro port gates on designed taps and the register gates at true polarity, with 3.1's rules
from ``tools/gating.mk``. 4.0 adds no sink, so the tree above the leaves stays the builder's.

The tree stage is held to a budget of its own before routing. Insertion grew by up to 0.60 ns from
the tree stage to the final database of releases 2.0 and 2.2, which gives 2.9 ns for CK_CORE and
CK_HOST and 2.4 ns for CK_SMP against the final 3.5 and 3.0 ns. Skew grew by 0.11 ns on 3.1's
release placement (0.38 to 0.49 ns), more than the 0.07 ns from which 3.1's 0.53 ns was derived,
so 4.0 holds its tree stage to 0.6 - 0.11 = 0.49 ns on both placements (``make
speed-clock-budget``).

.. list-table:: Clock trees at ss, insertion and skew (R34)
   :header-rows: 1
   :widths: 30 23 23 24

   * - Placement and stage
     - CK_CORE
     - CK_HOST
     - CK_SMP
   * - release, tree stage (2.9 / 2.9 / 2.4, 0.49 ns)
     - 2.81, 0.48 ns
     - 2.65, 0.02 ns
     - 1.89, 0.20 ns
   * - release, final database
     - 3.19, 0.46 ns
     - 2.86, 0.03 ns
     - 2.10, 0.12 ns
   * - second (density 0.55), tree stage
     - 3.18, 0.57 ns, over the budget
     - 2.89, 0.02 ns
     - 1.86, 0.16 ns
   * - second, routed
     - 3.80, 0.60 ns, over 3.5 ns
     - 3.16, 0.05 ns
     - 2.03, 0.13 ns

The second placement of the mended netlist shows that the builder's tree decides CK_CORE's margin:
its registers' mean arrival at the tree stage is 0.26 ns later than the release placement's, where
R32's second placement of the unmended netlist had met the budget at 2.87 ns. The budget caught it
before routing, and only the release placement is signed off.

Decisions
=========

These points were settled beyond the first plan of the block.

- A crossing end is cleared by a foreign reset only synchronously, in its own
  domain, after the reset has passed a synchronizer. The core end leaves its clear
  only after the CK_SMP end has left its own.
- The CK_SMP end of the crossing stays clear until the core is out of reset and its
  table clear has ended, so no pair can take a slot before the slots are announced.
- After every clear of the crossing, the segment buffer sets its count of owed
  announcements to the number of free slots, so the credit manager grants one credit
  for each free slot that no held credit covers.
- Every first beat with ``in_type`` 0 that finds a credit held spends it, also in
  the place of a measurement and when its pair is dropped, so no credit is lost
  (release 1.1; release 1.0 spent none in the place of a measurement).
- A pair that is arriving when the core is reset is dropped up to its last
  measurement beat and counted, so it never passes as good with a cut reference.
- A pair that follows one of the same index takes its centre by forwarding, by the
  rules in "Centre of a pair that follows one of the same index", including a dark
  pair ahead and a maximum at either end of the window. d64 is truncated toward
  zero.
- A dark pair gives shift ``64 * c`` and quality 0, and it does not write the table.
- A pair that follows one of the same index starts its preload straight from the
  forwarded centre, so it stays within ``256 * PASSES + 64`` cycles.
- Each handshake level that crosses between CK_CORE and CK_HOST is sampled by one
  flop on each side, so a reset of the other domain cannot be seen differently by
  several flops.
- ``LANES`` is 14, set from the first synthesis (R01). The same RTL and testbench
  built with ``RSC_LANES`` defined as 16 give an idle latency of 1,119 CK_CORE
  cycles, within the 1,200-cycle target (``make latency16``).
- CK_CORE takes a hybrid tree: the tree builder's tree in the middle of the strip,
  and a trunk with taps for the far sinks (R12), in place of the planned full trunk.
  From R13 the builder's trees use clkinv_16 beside clkbuf_16 and leaves sized from
  the clock pin slew limit.
- Release 3.0 leaves the strip for a 2.5:1 outline of 4.64 mm2 at 60% utilization, as area
  recovery, with the macros in two rows of four and a tap of its own for each macro port gate
  (R28). Releases 1.0 to 2.2 keep the strip.
- Release 3.1 gates the clock of every rarely loaded register group inside the builder's span and
  of each input FIFO word, with the block's own gate in the RTL and the load condition kept behind
  it, and leaves the capture registers beside the outer macros ungated (R30).
- Release 4.0 runs 3.1's RTL at 100 MHz with no added stage: synthesis aims at 90% of the period,
  which placed every class of 3.1's RTL at +0.6 ns or more, and the layout keeps 3.1's floorplan
  and clock rules (R32). Its RTL mends 3.1's in two places: a reference of one or two beats is a
  bad pair whose credit comes back, and the correlator takes the next pair only while idle or in
  the last pass of the pair ahead, so that CONTROL and the table as they stand then apply to it
  (R34).

RTL freeze
==========

The RTL is frozen at commit 733af3f. A later RTL change needs a reason from a report,
a review or a failing test, and its commit names that reason. One change followed
(a0f831a): ``LANES`` can be set by the ``RSC_LANES`` define for the repeatable
16-lane latency run, and the default build is unchanged.
