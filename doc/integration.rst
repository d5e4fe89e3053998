==============================
Pampanga-RSC integration notes
==============================

Pampanga-RSC is a flat hard block, a strip of 4.5:1 that sits between the
range-transform engine to the north and the host subsystem to the south. Its die is
about 5,203 x 1,174 um until first synthesis fixes the cell area, as derived in
*Pampanga-RSC specification*, section "Floorplan". These notes give what the chip
must provide around it and what it receives. The ports, protocols and registers are
given in *Pampanga-RSC interface*.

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
- The insertion delays inside the block are at most 3.5 ns for CK_CORE and CK_HOST
  and 3.0 ns for CK_SMP. The real figures are to be measured after the first clock
  tree run, and the timing model carries them.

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
hold. The reset pins are asynchronous and have no budget in the functional mode.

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
- An upstream engine that clears its credit count with ``RST_SMP_N`` and starts a
  pair only with a credit in hand.
- The power and ground of the chip grid on met5, reaching the block at its west and
  east edges, where the block's met5 straps join it.
- A scan controller that drives ``test_mode`` high and holds the reset pins inactive
  through scan shift, because ``test_mode`` takes the block's reset synchronizers out
  of the path. In the functional mode ``test_mode`` and ``scan_en`` must be held at 0.

Power and IR drop
=================

The block's static drop adds to the chip grid's drop at the block's edges. We analyse
the block with ideal sources at the west and east ends of its met5 straps and keep
its own drop within the specification's 3% on each rail. That 3% is the block's
share, so the chip's budget must keep the grid's drop up to those edges within what
is left of the chip's total. The estimate counts 5 mW for each of the eight macros.
The block's power and its drop are to be measured, from the activity of the
sustained workload.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the final layout, with the standard cells and the macros merged in
   * - LEF
     - abstract with the pins on the north and south edges, obstructions on met1 to
       met4, and the supply pins on the met5 straps
   * - Liberty
     - timing model at ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.
       Arcs that pass through an SRAM macro rest on its typical model and are
       estimates.
   * - Netlist
     - Verilog of the final run, with the scan chains stitched
   * - SPEF
     - extracted parasitics of the final run at each corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

Hold-fix area by cause
======================

The final run's hold buffers and delay cells go with the hand-off, split by cause.
A cell counts under the cause of the endpoint whose hold it fixes, and a cell that
serves endpoints of more than one cause counts under the first of them in the order
of the table.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Cause
     - Endpoints
     - Area
   * - crossing
     - registers that capture from the other of CK_CORE and CK_HOST, and the first
       stage of each synchronizer
     - to be measured
   * - macro
     - address, data, enable and write pins of the SRAM macros
     - to be measured
   * - scan
     - scan inputs of flops in the ``shift`` mode
     - to be measured
   * - other
     - every other endpoint
     - to be measured
   * - total
     - against 8% of the standard-cell area
     - to be measured

The figures come from the final routed run.
