=========================
Crinoid-PPMRX integration
=========================

``ppmrx`` is one flat sky130hd block with eight SRAM macros and six
asynchronous clocks. It sits between four detector front ends on its west
edge, the decoder on its east edge and the host on its south edge. This
document gives what the surrounding chip must provide. The ports and
registers are given in *Crinoid-PPMRX interface*, and the design in
*Crinoid-PPMRX specification*.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Clock
     - Functional period
     - Source
     - Pin
   * - ``core_clk``
     - 12.0 ns (83.33 MHz)
     - Chip clock generator
     - South edge, east end
   * - ``lane0_clk`` to ``lane3_clk``
     - 16.0 ns (62.5 MHz) within 200 ppm, timed at 15.9968 ns
     - Slot clock recovered by each front end
     - West edge, in lane order
   * - ``reg_clk``
     - 40.0 ns (25 MHz)
     - Host
     - South edge

The six clocks are asynchronous to each other, and the block needs no phase
relation between them. In scan shift the tester drives all six at the shift
period given in the specification, section Modes.

The constraints come in two files, one per mode, ``ppmrx_func.sdc`` and
``ppmrx_shift.sdc``. Setup uncertainty is 3% of each period (0.36 ns, 0.48 ns
and 1.2 ns in ``func``, 1.5 ns in ``shift``) and hold uncertainty is 50 ps.
Each crossing between clocks, and in ``func`` each raw reset port, is bounded
both ways with clock latency ignored. The maximum is the 8 ns given in the
specification, section Clock domains and crossings, and the minimum is 0 ns.
With the minimum, the timer checks the data path into each synchronizer first
stage, FIFO word reader and reset synchronizer against that flop's own hold
or removal time, and hold repair sees these paths. When you merge the block's
constraints into the chip's, keep both bounds and add no clock groups or false
paths between these clocks, because either would remove them.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Reset
     - Domain
     - Source
   * - ``core_rst_n``
     - ``core_clk``
     - Chip reset
   * - ``laneN_rst_n``
     - ``laneN_clk``
     - Front end N
   * - ``reg_rst_n``
     - ``reg_clk``
     - Host

Each reset is active low and may be asserted at any time, alone or with the
others, and released in any order. The block synchronizes the release. You
must meet these conditions for each reset:

* Hold it for at least 500 ns, the minimum length derived in the
  specification, section Resets.
* Keep its clock and the other five clocks running throughout that time,
  because the handshake that clears the FIFOs needs both sides' clocks.
* Stop a clock only while its domain's reset is asserted. After the clock
  starts again, keep the reset asserted for the minimum length with the clock
  running.

The last rule binds each front end in particular. A front end whose slot
clock stops, for example on loss of signal, must hold its lane reset while the
clock is stopped. Otherwise the lane's FIFO keeps a stale write pointer that
the core side cannot clear.


Port budgets
============

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs drive 10 fF. The
lane budgets count from the rising edge of the lane clock at its pin, so each
front end forwards its clock alongside its words and the window must hold at
the block pins. The decoder and register budgets count from the mean clock
arrival at the registers on the port's paths.

.. list-table::
   :header-rows: 1
   :widths: 30 12 26 32

   * - Ports
     - Edge
     - Budget (``func``)
     - Clock
   * - ``laneN_data``, ``laneN_valid``
     - West
     - Input 2.0 to 7.2 ns
     - ``laneN_clk`` at its pin
   * - ``dec_valid``, ``dec_data``, ``dec_keep``, ``dec_marker``
     - East
     - Output 4.8 ns
     - ``core_clk``
   * - ``dec_ready``
     - East
     - Input 5.4 ns
     - ``core_clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - South
     - Input 20 ns
     - ``reg_clk``
   * - ``reg_ack``, ``reg_rdata``
     - South
     - Output 20 ns
     - ``reg_clk``
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - South
     - 20% of the period each way, in both modes
     - Clock of the chain



Scan
====

The block has 13 mux-D scan chains, inserted after synthesis and stitched
after global placement. A chain does not mix clock domains, and no chain
begins or ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
   * - 0 to 7
     - ``core_clk``, in vertical strips of equal flop count from west to east
   * - 8 to 11
     - ``lane0_clk`` to ``lane3_clk``
   * - 12
     - ``reg_clk``

For shift you drive ``scan_en`` = 1 and ``scan_mode`` = 1, and hold the six
reset ports inactive. ``scan_en`` opens the clock gates, and ``scan_mode``
switches a kit multiplexer in each reset synchronizer to its reset port, so
the flops stay out of reset under the tester's control. The shift constraints
set these values by case analysis. The reset crossings are listed for ``func``
and have a separate entry for ``shift``. In functional use both ports must be
held at 0.


Power
=====

The block's grid and its routing layers are described in the specification,
section Floorplan. You connect the chip grid to the ends of the block's met5
straps on the east and west edges. The static IR drop inside the block is
limited to 3% per rail, measured from those feed points with 5 mW per SRAM
macro. The drop of the chip grid up to the feed points adds to it, so the chip
budget must leave room for this share.


SRAM views
==========

The kit provides the two SRAM macros with typical-only timing views. The
block's timing at ss and ff therefore uses the typical model with a 10%
derate on the macros, and each figure that rests on it is an estimate. This
includes the half-cycle SRAM read, the load that the macro outputs may drive,
and the block's timing views where a path ends at a macro.
