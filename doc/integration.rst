==================
Integration notes
==================

Maynooth-CBE is a 3.96 by 0.99 mm strip that sits between the scaler to the north and the event encoder to the
south. It takes a cell stream on its north edge, returns the mask stream on its south edge, and has the
configuration ring, the power handshake and the test pins on its east edge. These notes cover what the chip
needs from us and what we need from the chip. Figures not yet measured on the routed block are marked as
estimates.

Supplies and power-down
=======================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Supply
     - Feeds
   * - VDD_AON
     - the ten SRAMs (both their periphery and array pins), the ring, the settings crossing, the power
       controller, the BIST, the clamps and the port buffers
   * - VDD_SW
     - the datapath partition only, switched by the SoC's external load switch
   * - VSS
     - both, one net

Both supplies are nominally 1.2 V. We have no power switch of our own, and the isolation clamps sit inside the
block, so the chip adds none on our ports. They hold every datapath output at 0 while it is isolated, the SRAM
addresses and write data among them, so no always-on input floats while VDD_SW is off. The hand-off UPF
describes both domains and names each clamp.

To power the datapath down, the SoC raises ``pd_req`` and waits for ``pd_ack``, then switches VDD_SW off. To
bring it back, the SoC switches VDD_SW on, waits until it is good and only then lowers ``pd_req``. The event
encoder must keep taking mask bytes during the power-down request, because ``pd_ack`` rises only once the output
is empty. A request cuts the frame in progress, and after the datapath is back the block discards cells until
the next start of frame. The interface specification gives the full handshake and its special cases.

Feed points and power grid
==========================

The block uses Metal1 to TopMetal1. TopMetal2 belongs to the chip, which taps VDD_AON, VDD_SW and VSS each at
five points along the long axis, at mid-height (y = 495.18 um in block coordinates).

.. list-table::
   :header-rows: 1

   * - Tap
     - 1
     - 2
     - 3
     - 4
     - 5
   * - x (um)
     - 396.00
     - 1,188.00
     - 1,980.00
     - 2,772.00
     - 3,564.00

These are ``x = (2i + 1) W / 10`` with W = 3,960.00 um. Our static IR drop, both levels together, stays within
2% at 1.25 times the workload's power, measured from these taps only. The chip's own grid above TopMetal1 is not
part of that budget.

Pins and sides
==============

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Pins
     - Count
     - Where
   * - north
     - ``clk``, ``rst_n``, ``s_axis_cell_*``
     - 29
     - pin gap at x = 1,841 to 1,861 um
   * - south
     - ``m_axis_mask_*``
     - 12
     - pin gap at x = 1,841 to 1,861 um
   * - east
     - ``ring_*``, ``pd_req``, ``pd_ack``, ``test_mode``, ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 33
     - along the east edge

The north and south pins lie between two SRAMs, so the scaler and the encoder should place their ends of these
streams near x = 1,851 um. The exact pin positions are in the LEF.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 8.695 ns (115 MHz)
     - datapath, SRAMs and BIST, must run while ``rst_n`` is low
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - asynchronous to ``clk``, must run when ``ring_rst_n`` is released
   * - both
     - 40 ns (25 MHz)
     - scan shift

The port budgets are 3.9 ns on the cell stream, 4.3 ns on the mask stream, 20 ns on the ring ports, half a
``clk`` period on ``pd_ack`` and a quarter of the shift period on the test ports in shift mode. ``pd_req`` and
``rst_n`` are asynchronous and go into our synchronisers. No path in the block runs from an input port straight
to an output port.

Resets
======

``rst_n`` must stay low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 2 ``ring_clk`` cycles. They
may come in either order. ``rst_n`` keeps the learned lists and the ring's settings, and after it the block
fetches the last settings sent over the ring by itself. ``ring_rst_n`` keeps the engine running with its
settings. The interface specification lists what each reset does to a transfer in progress.

Cold start
==========

The SRAM contents are undefined after VDD_AON comes up, so memory BIST must run once before the first frame.

1. Apply ``rst_n`` and ``ring_rst_n``, with ``pd_req`` low if VDD_SW is good or high if it is off.
2. Send a BIST command over the ring (a word with bit 63 set).
3. Read the status until ``bist_done`` is 1, and check ``bist_pass``. A failing macro shows in ``bist_fail``.
4. Send the settings and read the status until ``update_busy`` is 0.
5. Start the cell stream with a start of frame.

BIST takes about 49 us (estimate). It may run with VDD_SW off. An ``rst_n`` during a BIST abandons it, and the
BIST must then run again.

The scaler
==========

The scaler sends frames of 1,024 cells in raster order, RGB in ``tdata``, with ``tuser`` on cell 0. It may pause
anywhere and may start a new frame at any time, which cuts the current one. It must accept back-pressure, about
half the cycles on a sweep frame and, after a sweep frame that was cut early, a stop of up to about 9 us
(estimate) while the block sweeps the lists the frame did not reach. Its outputs reach our pins within 3.9 ns
of ``clk``.

The event encoder
=================

The encoder gets eight mask bits a byte, bit j of byte b for cell 8b + j. It should frame on ``tuser``, because
``tlast`` marks only a complete frame, and a cut frame ends with a partial byte whose missing bits are 0 and
which has no ``tlast``. It may stall the stream as long as it likes. The block then stops taking cells and loses
nothing, but ``pd_ack`` waits for the stall to end. Our outputs are valid 4.3 ns before the next ``clk`` edge.

Hand-off views
==============

The Makefile builds the views that integration needs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the routed block
   * - LEF
     - the abstract, with pins on the sides above
   * - Liberty
     - the block's timing at the slow, typical and fast corners
   * - netlist
     - the final gate netlist of both levels
   * - SPEF
     - the extracted parasitics
   * - SDC
     - constraints for the func, shift and mbist modes
   * - UPF
     - the power intent, with both domains and the clamps

The routed figures (area, timing, power and IR drop) go into the README as they are measured.
