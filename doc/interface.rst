======================
Pampanga-RSC interface
======================

The block has an input port on CK_SMP at its north edge, and a result port and a
register port on CK_HOST at its south edge. This document gives every port, the
protocol of each, the register map, what a reset of each domain does, and the
outcome wherever two requests meet on one address or resource. The arithmetic that
produces a result is given in *Pampanga-RSC specification*, section "Arithmetic".

Ports
=====

A budget is the delay outside the block, from the clock edge at the pin. Every input
is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF. In the
``shift`` mode every port has 10 ns each way at 25 MHz.

.. list-table:: Input port, north edge
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
   * - ``in_bin``
     - 32
     - in
     - CK_SMP
     - input 4.0 ns, minimum 0.3 ns
   * - ``in_valid``
     - 1
     - in
     - CK_SMP
     - input 4.0 ns, minimum 0.3 ns
   * - ``in_last``
     - 1
     - in
     - CK_SMP
     - input 4.0 ns, minimum 0.3 ns
   * - ``in_type``
     - 1
     - in
     - CK_SMP
     - input 4.0 ns, minimum 0.3 ns
   * - ``in_index``
     - 10
     - in
     - CK_SMP
     - input 4.0 ns, minimum 0.3 ns
   * - ``in_credit``
     - 1
     - out
     - CK_SMP
     - output 4.0 ns, hold 0.5 ns

.. list-table:: Result port, south edge
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
   * - ``res_shift``
     - 16
     - out
     - CK_HOST
     - output 12.0 ns, hold 0.5 ns
   * - ``res_quality``
     - 16
     - out
     - CK_HOST
     - output 12.0 ns, hold 0.5 ns
   * - ``res_index``
     - 10
     - out
     - CK_HOST
     - output 12.0 ns, hold 0.5 ns
   * - ``res_valid``
     - 1
     - out
     - CK_HOST
     - output 12.0 ns, hold 0.5 ns
   * - ``res_ready``
     - 1
     - in
     - CK_HOST
     - input 10.7 ns, minimum 0.0 ns

.. list-table:: Register port, south edge
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
   * - ``reg_req``
     - 1
     - in
     - CK_HOST
     - input 10.7 ns, minimum 0.0 ns
   * - ``reg_write``
     - 1
     - in
     - CK_HOST
     - input 10.7 ns, minimum 0.0 ns
   * - ``reg_addr``
     - 8
     - in
     - CK_HOST
     - input 10.7 ns, minimum 0.0 ns
   * - ``reg_wdata``
     - 32
     - in
     - CK_HOST
     - input 10.7 ns, minimum 0.0 ns
   * - ``reg_ack``
     - 1
     - out
     - CK_HOST
     - output 12.0 ns, hold 0.5 ns
   * - ``reg_rdata``
     - 32
     - out
     - CK_HOST
     - output 12.0 ns, hold 0.5 ns

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Width
     - Dir
     - Edge
     - Use
   * - ``CK_CORE``
     - 1
     - in
     - south
     - 13.333 ns in releases 1.0 and 1.1, 11.111 ns in release 2.0, 40 ns in shift
   * - ``CK_HOST``
     - 1
     - in
     - south
     - twice CK_CORE's period (26.667 ns, 22.222 ns in release 2.0), CK_CORE divided by two
       with rising edges aligned, 40 ns in shift
   * - ``CK_SMP``
     - 1
     - in
     - north
     - 10.0 ns, asynchronous, 40 ns in shift
   * - ``RST_CORE_N``, ``RST_HOST_N``
     - 1
     - in
     - south
     - asserted low, asynchronous, minimum pulse 213 ns
   * - ``RST_SMP_N``
     - 1
     - in
     - north
     - asserted low, asynchronous, minimum pulse 213 ns
   * - ``scan_en``
     - 1
     - in
     - south
     - 0 in ``func``, timed in ``shift``
   * - ``test_mode``
     - 1
     - in
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[0]``, ``scan_out[0]``
     - 1
     - in, out
     - north
     - chain 0, CK_SMP
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - 7
     - in, out
     - south
     - chain 1 on CK_HOST, chains 2 to 7 on CK_CORE

Input port
==========

Pairs and beats
---------------

A pair is a reference spectrum (``in_type`` 0) followed by a measurement spectrum
(``in_type`` 1) of the same ``in_index``. Each spectrum has 256 beats, and
``in_last`` is high on its 256th beat. A beat is a CK_SMP cycle with ``in_valid``
high, and the other inputs are ignored when ``in_valid`` is low, so beats may have
gaps. ``in_type`` and ``in_index`` are read on the first beat of each spectrum only.
``in_bin`` holds I in [31:16] and Q in [15:0], both signed.

Credits
-------

- Each CK_SMP cycle in which ``in_credit`` is high gives the upstream one credit,
  which it may use from the next cycle. A first beat sampled at the next CK_SMP edge
  after the pulse, or later, can spend it.
- Every first beat with ``in_type`` 0 is the first beat of a reference and spends one
  credit whenever the upstream holds one, wherever it comes: where a reference is
  expected, in the place of a measurement, and also when its pair is then dropped.
  An upstream that counts one credit for each reference it sends therefore always
  agrees with the block.
- After ``RST_SMP_N`` the upstream holds no credit and must clear its own count with
  the same reset. A core reset leaves the credits held upstream valid.
- The block grants at most one credit for each free slot that no held credit
  covers, so at most twelve pairs are ever outstanding. Credits held upstream, pairs
  in flight and occupied slots add up to at most twelve at every cycle.
- The credit of a pair comes back as a new grant once its slot is free again, that
  is after the correlator's last read of it, or at once for a bad pair. The credit of
  a pair dropped outside a clear is granted again at once, since the pair takes no
  slot. The credit of a pair dropped while the input side is cleared comes back with
  the announcement of the free slots at the end of the clear.

Checks on each pair
-------------------

.. list-table::
   :header-rows: 1
   :widths: 42 40 18

   * - Case
     - Outcome
     - Counted in
   * - first reference beat with a credit held, input side not cleared
     - pair taken
     - none
   * - first reference beat with no credit held, or while the input side is
       cleared (a reset of either domain, or the table clear after a core reset)
     - pair dropped through the second ``in_last`` counted from its first beat
     - DROPPED_PAIRS
   * - pair being received when the input side is cleared
     - dropped through the last beat of its measurement
     - DROPPED_PAIRS
   * - beat with ``in_type`` 1 where the first beat of a reference is expected
     - that spectrum discarded through its ``in_last``
     - PROTOCOL_ERRORS
   * - ``in_last`` before beat 256, or missing on beat 256, in either spectrum
     - pair ended bad, beats discarded through the ``in_last`` that ends that spectrum
     - BAD_PAIRS
   * - first measurement beat with ``in_type`` 0
     - pair ended bad, and the beat starts a new pair that is dropped through the
       second ``in_last`` counted from it
     - BAD_PAIRS and DROPPED_PAIRS
   * - first measurement beat with ``in_type`` 1 and another ``in_index``
     - pair ended bad, that spectrum discarded through its ``in_last``
     - BAD_PAIRS
   * - beat with ``in_type`` 0 in the place of a dropped pair's measurement
     - the dropped pair ends there, and the beat starts a new pair that is dropped
       through the second ``in_last`` counted from it
     - DROPPED_PAIRS

Beats past the 256th are never written. After a bad pair, a dropped pair or a
protocol error the port expects the first beat of a new reference. DROPPED_PAIRS and
PROTOCOL_ERRORS are counted at the beat that shows the case, which is the first beat
of the dropped pair or of the discarded spectrum, and a pair cut by a clear is
counted at the clear. A bad pair gives
no result, and its slot is freed and announced, which returns its credit. Each of
these counts also sets its bit in EVENTS.

Note that a reference cut short, or one that runs past 256 beats, ends its pair as
bad at its own ``in_last``. The measurement that the upstream sends next is then
counted as a protocol error, which spends no credit.

A reference where a measurement is expected is what the block sees when the upstream
has lost a measurement and goes on with the next pair. The waiting pair ends bad and
the new pair is dropped, its measurement included, so neither gives a result and no
protocol error is counted. The new pair's credit is granted again at once, and the
upstream can send that pair again.

Result port
===========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Content
   * - ``res_shift``
     - shift of the peak, signed, 6 fraction bits. For a dark pair ``64 * c``.
   * - ``res_quality``
     - quality, unsigned Q0.16. For a dark pair 0.
   * - ``res_index``
     - segment index of the pair

A result moves at a CK_HOST edge at which ``res_valid`` and ``res_ready`` are both
high. Once ``res_valid`` is high, it and the three fields hold until that edge, unless
CK_HOST is reset. The fields come from the head of a queue of four results on the
CK_HOST side. ``res_ready`` may stay high.

- With the queue empty, ``res_valid`` rises 3 or 4 CK_CORE cycles after the core hands
  the result over.
- Results leave in the order in which their pairs were taken, and bad or dropped
  pairs leave none. No result is ever delivered twice.
- While the queue is full the results wait in the core, and the correlator waits
  before a new pair rather than lose one.

Register port
=============

Protocol
--------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
holds all four until a CK_HOST cycle in which ``reg_ack`` is high. ``reg_ack`` is
high for one cycle for each access, and ``reg_rdata`` carries the read data in that
cycle. It is 0 in every other cycle and in the acknowledge cycle of a write. The
access ends at that edge, and ``reg_req`` may stay high for the next access. The
number of cycles to ``reg_ack`` is not fixed, and a testbench waits for it.

- Every register but TABLE_DATA acknowledges in the CK_HOST cycle after the edge that
  samples ``reg_req``, and a read returns the value at that edge. With ``reg_req``
  held high the port takes one access every two CK_HOST cycles.
- While the core is running, a TABLE_DATA write acknowledges in the 5th CK_HOST cycle
  after the edge that samples ``reg_req``, and a read in the 6th, since it waits for
  the macro's read data. An access that follows another TABLE_DATA access with
  ``reg_req`` held high takes one cycle more, because the core side first ends the
  handshake of the access before.
- The port holds one access at a time. A TABLE_DATA access that waits blocks the port
  until the core is out of reset and its table clear has ended, or until a host reset
  abandons it.

Register map
------------

``reg_addr`` is a byte address, and only the addresses listed decode. Any other
address reads 0, ignores a write and is acknowledged. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 17 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - R
     - 0x5253_43NN
     - NN is ``LANES``, 0x5253_430E at 14 lanes
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_0003
     - [0] enable, [1] centre_previous
   * - 0x08
     - STATUS
     - R
     - 0x0000_0000
     - state of the block, below
   * - 0x0C
     - EVENTS
     - R/W1C
     - 0x0000_0000
     - [0] bad pair, [1] dropped pair, [2] protocol error, [3] dark pair
   * - 0x10
     - RESULTS
     - R
     - 0
     - results handed to the result port since the core reset, 16 bits
   * - 0x14
     - BAD_PAIRS
     - R
     - 0
     - bad pairs since the core reset, 16 bits
   * - 0x18
     - DARK_PAIRS
     - R
     - 0
     - dark pairs since the core reset, 16 bits
   * - 0x1C
     - DROPPED_PAIRS
     - R
     - 0
     - dropped pairs since ``RST_SMP_N``, 16 bits
   * - 0x20
     - PROTOCOL_ERRORS
     - R
     - 0
     - protocol errors since ``RST_SMP_N``, 16 bits
   * - 0x24
     - TABLE_INDEX
     - RW
     - 0
     - [9:0] table entry that TABLE_DATA reaches
   * - 0x28
     - TABLE_DATA
     - RW
     - 0 after the clear
     - table entry TABLE_INDEX, shift in [31:16] and quality in [15:0]
   * - 0x2C
     - REVISION
     - R
     - 0x0000_0201 (2.1), 0x0000_0202 (2.2), 0x0000_0300 (3.0), 0x0000_0301 (3.1),
       0x0000_0400 (4.0)
     - [15:8] major release, [7:0] minor release, from release 2.1

The reset column gives the values once every reset and the table clear have ended.
ID and REVISION are constants, which no reset changes, and a write to either is
acknowledged and ignored. REVISION reads 0x0000_0201 in release 2.1, 0x0000_0202 in
release 2.2, 0x0000_0300 in release 3.0, 0x0000_0301 in release 3.1 and 0x0000_0400 in release
4.0. Earlier releases do not
list 0x2C, so it reads 0 there.
The five counters wrap at 2^16. RESULTS, BAD_PAIRS and DARK_PAIRS are read as they
stand at the sampling edge. DROPPED_PAIRS and PROTOCOL_ERRORS are counted on the
input side and reach the register port as Gray counts. Each count reaches the port
by at most one step every two CK_SMP cycles, so that CK_CORE never samples two steps
at once. An event that comes at least two CK_SMP cycles after the one before shows
within 32 CK_CORE cycles, of which the last is a CK_CORE register in front of the
port. Events that come faster show later, at one step every two CK_SMP cycles, and
none is lost. EVENTS bits 1 and 2 follow the same copy. STATUS bits 1 to 7 also pass through such a register and read one CK_CORE
cycle late, while bit 0 passes a two-flop synchronizer on CK_HOST and bits 8 to 10
are CK_HOST state.

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 10 24 66

   * - Bit
     - Name
     - Meaning
   * - 0
     - enable
     - 1 lets the correlator take pairs. 0 holds complete pairs in the ring, and a
       pair under way finishes. The input side keeps filling free slots.
   * - 1
     - centre_previous
     - 1 centres each window on the table entry of the pair's index. 0 centres
       every window on lag 0.

The core sees both bits through a CK_CORE copy, one CK_CORE cycle behind CONTROL. A
core reset sets the copies to 1 until they next sample CONTROL, and a host reset
returns CONTROL itself to 0x0000_0003.

While enable is 1, the correlator takes the next complete pair at once when it is
idle, and behind a running pair from the start of that pair's last pass. Taking a pair fixes its CONTROL bits and its
centre, and from then on the pair is under way. With the result queue empty, the
last pass begins 302 or 303 CK_CORE cycles before ``res_valid`` rises with the result
of the pair ahead at 14 lanes, and 310 or 311 at 16 lanes. A CONTROL or TABLE_DATA
write applies to each pair taken after it, so one acknowledged before the last pass
of the pair ahead begins always applies to the next pair.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 90

   * - Bits
     - Meaning
   * - 0
     - 1 while the core domain is in reset
   * - 1
     - 1 while the CK_SMP domain is in reset, as seen by the core, and also 1 while
       the core domain is in reset
   * - 2
     - 1 from a core reset until its table clear has ended (``table_ready`` low)
   * - 3
     - 1 while the correlator holds a pair
   * - 7:4
     - occupied slots, 0 to 12 (filling, full or being read)
   * - 10:8
     - results in the result queue, 0 to 4

EVENTS bits are sticky. Each is set by its event and cleared by writing 1 to it, and
writing 0 leaves it as it is. The clear takes effect one CK_CORE cycle after the
CK_HOST edge that accepts the write. Bits 0 and 3 are set with BAD_PAIRS and
DARK_PAIRS. Bits 1 and 2 are set in each CK_CORE cycle in which the core's copy of
DROPPED_PAIRS or PROTOCOL_ERRORS changes:

- when the input side counts a dropped pair or a protocol error,
- when a reset of the input side returns a count that was not 0 to 0.

The counts keep their value across a core reset. The core's copies take five CK_CORE
cycles after the reset to settle, and a change in that time sets no event.

A TABLE_DATA access reads or writes the entry TABLE_INDEX through table port 0. It
is acknowledged only once the core is out of reset and its table clear has ended.
The one exception is an access that the core finished before ``RST_CORE_N`` fell. It
is acknowledged in the next CK_HOST cycle, after the fall, with the entry as it was
before the reset, and a write acknowledged so is then cleared with the table.

Resets
======

Each reset pin must stay low for at least 16 CK_CORE cycles (213 ns), with all three
clocks running. Assertion takes effect at once, and release passes through two flops
of the domain's own clock. At power-up all three must be asserted together, and
they may be released in any order. While the logic behind a port is in reset
the port takes no transfer.

.. list-table:: Ports during a reset
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Behaviour
   * - ``in_credit``
     - low while the input side is in reset or cleared, until the free slots are
       announced again
   * - input beats
     - ignored while the input side is in reset, dropped and counted while it is
       cleared by a core reset or by the table clear after it
   * - ``res_valid``
     - low while CK_HOST is in reset
   * - ``reg_ack``
     - low while CK_HOST is in reset
   * - TABLE_DATA access
     - not acknowledged while the core is in reset or its table clear runs, except
       an access that the core finished before ``RST_CORE_N`` fell, which is
       acknowledged in the next CK_HOST cycle with the entry as it was before the
       reset

RST_SMP_N alone
---------------

- Beats are ignored while the input side is in reset, and ``in_credit`` stays low.
  After the reset the port expects the first beat of a reference, so any rest of an
  interrupted pair that the upstream still sends falls under the checks above.
- The pair that was arriving is discarded with no result, and no counter counts it.
  A pair whose last beat came 32 or more CK_CORE cycles before ``RST_SMP_N`` fell is
  complete and kept. For a later last beat either outcome is correct.
- Complete pairs are kept, and their results come out in order. The correlator, the
  peak unit, the table and the host side carry on.
- Once both ends of the crossing have left their clear, the upstream, which now holds
  no credit, receives one credit for each free slot, then one for each slot freed
  later.
- DROPPED_PAIRS and PROTOCOL_ERRORS restart from 0, and a count that was not 0 sets
  its EVENTS bit as it returns to 0. The core-domain counters and the other EVENTS
  bits keep their values.

RST_CORE_N alone
----------------

- The ring and the FIFO are emptied. Complete pairs, the pair in the correlator and
  the peak unit, and a result not yet handed over are discarded without a counter.
  A result whose handover is under way is delivered whole if the CK_HOST side had
  already taken its request, and lost otherwise.
- Results already in the result queue stay and are delivered.
- The pair that is arriving is dropped through the last beat of its measurement and
  counted in DROPPED_PAIRS, and so is each pair whose first beat arrives while the
  input side is cleared. A pair that waits for its measurement is dropped in the
  same way, and a beat with ``in_type`` 0 in the place of that measurement starts a
  second dropped pair, so both are counted, also when the two fall in one CK_SMP
  cycle. The input side stays cleared until the table clear has
  ended, so a pair that arrives during the clear is dropped and counted as well. The
  input side sees the reset within three CK_SMP cycles of the pin falling, and a
  credit granted in those cycles stays valid.
- Credits held upstream stay valid, and a pair dropped in the clear spends the
  credit it arrives with. Once the table clear has ended, the core announces its
  twelve free slots and the credit manager grants 12 - C credits, C being the
  credits it counts as held upstream. The credits of discarded and dropped pairs
  come back this way, and no credit is lost.
- The table is written to 0 in 512 CK_CORE cycles after the reset ends, and STATUS[2]
  is high until then. A TABLE_DATA access waits until the clear has ended, so a
  write requested during the reset or the clear is kept, and one acknowledged before
  the reset is lost.
- The register port keeps answering, and STATUS[0] is high.
- Counted in CK_CORE rising edges after ``RST_CORE_N`` rises, a STATUS read shows
  STATUS[0] high up to the 6th edge and low from the 7th, and STATUS[2] high up to
  the 515th edge and low from the 516th. The read sees the state just before one
  CK_HOST edge between ``reg_req`` and ``reg_ack``, and every CK_HOST edge is also a
  CK_CORE edge.
- RESULTS, BAD_PAIRS, DARK_PAIRS and EVENTS return to 0. DROPPED_PAIRS and
  PROTOCOL_ERRORS read 0 during the reset and show the input side's counts again a
  few CK_CORE cycles after it, which sets no EVENTS bit. CONTROL and TABLE_INDEX
  keep their values.

RST_HOST_N alone
----------------

- CONTROL returns to 0x0000_0003 and TABLE_INDEX to 0.
- The result queue is emptied and the results in it are lost. They were counted in
  RESULTS when they were handed over.
- ``res_valid`` and ``reg_ack`` stay low. Results made meanwhile wait in the core and
  come out in order after the reset, and the correlator waits before a new pair
  rather than lose one.
- A result whose handover is under way when ``RST_HOST_N`` falls is either lost with
  the queue, and counted in RESULTS, or delivered after the reset, never both,
  because the core holds its request until it has seen the acknowledge.
- The input side, the ring, the correlator, the table and the core-domain counters
  carry on unchanged.
- A TABLE_DATA access that was waiting is abandoned without an acknowledge. An
  abandoned write may still be done in the core, whole, and a later read of the
  entry shows whether it was.
- A request held across the end of the reset is acknowledged once the port has left
  reset, two CK_HOST cycles after ``RST_HOST_N`` rises or later.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - table port 0, write-back and host access in one cycle
     - Port 0 serves the write-back, then the host access, then the clear. The host
       access goes one cycle later. A host write of the same entry therefore leaves
       the host's value, and a host read returns the written-back value.
   * - table port 0, host access and the clear
     - They never meet, since the host access waits until the clear has ended.
   * - table port 0, write-back and the clear
     - They never meet, since no pair starts before the clear has ended.
   * - table port 1 lookup of the word that port 0 writes in the same cycle
     - The lookup is held one cycle and returns the new value.
   * - host write and lookup of one entry in nearby cycles
     - The order is free. The lookup returns the old or the new value, never a
       mixture.
   * - host write and a forwarded centre
     - A pair that follows one of the same index that has not yet written back its
       entry, or been found dark, takes its centre from that pair and does not read
       the table. A host write of the entry counts as after it. Otherwise the pair
       reads the table, and a host write made before the lookup is seen.
   * - segment macro ports 0 and 1
     - They never meet on one address, since the detector writes only free slots
       and the correlator reads only full ones.
   * - counter read while it counts
     - The read returns the value at the CK_HOST edge that samples ``reg_req``, so it
       lies between the counts at the request and at the acknowledge. An increment
       at that edge shows in the next read.
   * - register read at the CK_HOST edge where ``RST_CORE_N`` asserts
     - A core-domain register can return its old value, zero or a mixture of the
       two.
   * - CONTROL write and a pair that starts
     - The new value reaches the core one CK_CORE cycle after the write and applies
       to each pair that the correlator takes after that, as given under CONTROL.
   * - EVENTS clear and the event in the same CK_CORE cycle
     - The event wins and the bit stays set.
   * - result offered while CK_HOST is in reset
     - ``res_valid`` stays low, and the result waits in the core and comes out after
       the reset.
   * - core reset during a result handover
     - The result is delivered once if the CK_HOST side had already taken its
       request, and lost otherwise.
   * - credit grant and first reference beat in one CK_SMP cycle
     - Both count. The beat can use only a credit granted in an earlier cycle. A
       first beat sampled at the CK_SMP edge that raises ``in_credit`` was sent before
       that credit existed, and it cannot spend it.

Changes from release 1.0
========================

Release 1.0 took a first beat with ``in_type`` 0 where a measurement was expected as
the first beat of that measurement. The beat spent no credit, the pair ended bad,
its spectrum was discarded, and the measurement after it counted as a protocol
error. An upstream that counts one credit for each reference then held one credit
fewer than the block counted, and after twelve such cases the input port granted no
credit until ``RST_SMP_N``. Release 1.1 applies the rules of section "Checks on
each pair" above, by which such a beat spends its credit and the credit comes back.

Release 1.0 also let a first beat sampled at the edge that raises ``in_credit``
spend that credit. A reference sent without a credit one cycle before a grant was
then taken, and the upstream held one credit more than the block counted. Release
1.1 counts the credit only for beats sampled after that edge. Every other rule of
this document holds for both releases.

Release 2.0
===========

Release 2.0 has the ports, protocols, registers and rules of release 1.1 at CK_CORE 11.111 ns
and CK_HOST 22.222 ns. Every latency that this interface states in CK_CORE or CK_HOST cycles
is the same in cycles, and shorter in time by the periods: a reset pin must stay low for at
least 16 CK_CORE cycles, 178 ns. The idle latency from a pair's last beat to ``res_valid`` is
one CK_CORE cycle longer than in 1.1 (*Pampanga-RSC specification*, section "Speed grade of
90 MHz (release 2.0)").

Release 2.1
===========

Release 2.1 has the ports, protocols, registers, latencies and rules of release 2.0, at its
clocks, and adds the REVISION register at 0x2C (major release 2, minor release 1). Addresses
from 0x30 on are still not listed. Because 1.0, 1.1 and 2.0 all read 0 at 0x2C, REVISION tells
2.1 from them but not them from each other (*Pampanga-RSC integration notes*, section
"Release 2.1").

Release 2.2
===========

Release 2.2 has the ports, protocols, registers, latencies and rules of release 2.1, at its
clocks, and REVISION reads 0x0000_0202 (major release 2, minor release 2). Its macro ports are
clocked only on the edges where they are enabled, which no port or register shows
(*Pampanga-RSC specification*, section "Gated macro port clocks (release 2.2)").

Release 3.0
===========

Release 3.0 has the ports, protocols, registers, latencies and rules of release 2.2, at its
clocks, and REVISION reads 0x0000_0300 (major release 3, minor release 0). It is laid out in a
2.5:1 outline of its own (*Pampanga-RSC integration notes*, section "Release 3.0"), which no port
or register shows.

Release 3.1
===========

Release 3.1 has the ports, protocols, registers, latencies and rules of release 3.0, at its
clocks, in 3.0's outline and pins, and REVISION reads 0x0000_0301 (major release 3, minor
release 1). Registers that load rarely and the input FIFO's words take their clock through
gates that open only in the cycles where they load, which no port or register shows
(*Pampanga-RSC specification*, section "Gated register clocks (release 3.1)").

Release 4.0
===========

Release 4.0 has the ports, protocols and registers of release 3.1 and follows every rule of this
document, with CK_CORE at 10.000 ns and CK_HOST at 20.000 ns, in 3.1's outline and pins, and
REVISION reads 0x0000_0400 (major release 4, minor release 0). Every latency that this interface
states in CK_CORE or CK_HOST cycles is the same in cycles as in 3.1 and shorter in time by the
periods: a reset pin must stay low for at least 16 CK_CORE cycles, 160 ns. Under sustained load a
result follows every 1,280 CK_CORE cycles for pairs of distinct indices and every 1,316 to 1,318
cycles for pairs of one index, and every 1,294 cycles, 12.94 us, on average on the sign-off
workload (*Pampanga-RSC specification*, section "Speed grade of 100 MHz (release 4.0)").

Releases 1.0 to 3.1 break two rules of this document. A reference that ends at its first or second
beat is taken on its credit, but it is not counted in BAD_PAIRS and its credit never comes back, so
after twelve such references no credit is granted until ``RST_CORE_N`` or ``RST_SMP_N``. And the
correlator takes the next pair, with its CONTROL bits and its centre, as soon as that pair is
complete, so a write up to a whole pair before the boundary can come too late for it.
