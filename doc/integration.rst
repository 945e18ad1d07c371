=========================
Crinoid-PPMRX integration
=========================

``ppmrx`` is one flat sky130hd block with eight SRAM macros and six
asynchronous clocks. It sits between four detector front ends on its west
edge, the decoder on its east edge and the host on its south edge, and the
tester reaches its scan chains on the west edge south of the lanes. This
document gives what the surrounding chip must provide and what it can rely
on. The ports and registers are given in *Crinoid-PPMRX interface*, and the
design in *Crinoid-PPMRX specification*.

The figures come from release 2.0, a new synthesis and layout of release
1.3's function on release 1.3's outline (``HYPOTHESES`` = 10, the 45%
outline, the SRAMs in columns, their clocks gated, spare clusters in every
region). Run REC20 is its whole sign-off run with the project's own checks
(``make signoff``, ``runs/release-2.0.rst``). Rows that name run REC14,
REC12 or G3 come from the sign-off of releases 1.3, 1.2 and 1.0, and hold
where release 2.0 keeps what they describe. Geometry is read from the
layout, in die coordinates with the origin at the southwest corner.

Release 3.0, not yet released, will replace release 2.0 in place as a new
mask set on release 2.0's die, pins and pin order, macro places, power
grid, clock entry points and scan domains. Its candidate layouts are
recorded in ``runs/signoff-3.0.rst``. These things will change for the
chip:

* Function. Each lane's wrap finder reads the sign of the host's rate and
  the slots beside the data slots, and each lane keeps its last framed
  symbol until the next one is judged, so a tentative wrap that the next
  symbol takes back reframes the kept symbol before it leaves, and a wrap
  found on the next symbol leaves it as it is. At a turn of the rate a
  lane delivers at most 1 symbol framed a slot off from one step to the
  next, and none erased (release 2.0: 6). After a reset or a loss with
  drift up to 200 ppm it delivers none off. Both bounds are the cycle
  model's (specification, Bound at a turn and Reacquisition, run FM35),
  held by the bench. A symbol that is
  erased still reaches you as a word of zeros with ``dec_keep`` clear, and
  release 3.0 erases none.
* Alignment. Lanes are aligned by frame. ``MARKER_PERIOD``'s minimum is
  512, and a write below it stores 512. A lane out of the groups keeps its
  place and joins only its own frame, or stays out with a range error, and
  a marker group waits for every aligned lane's marker. While a lane is
  aligned, a front end that withholds its words for more than 1.54 us can
  take the lane out of the groups when another lane reaches the stall
  limit. TRACK's guard test no longer counts an edge pulse's neighbour
  photon, and the wrap finder judges no wrap on one symbol that a
  background photon can disturb and confirms a wrap seen by the sign only
  on the second symbol of its sign. With random background the cycle model
  still frames a few symbols off (specification, sections Lane alignment,
  Framing at a slip and Bound at a turn).
* Data delay. Every lane's symbols reach the deskew buffer one symbol
  later, 2 to 5 core cycles, the same in every lane, so the deskew range,
  the alignment and the decoder port's timing are unchanged. The last
  symbol a lane frames before it leaves TRACK is not delivered.
* Registers. ``VERSION`` reads 0x0300, and no register is added or moved.
  ``MARKER_PERIOD`` keeps its address and reset value.
* Layers and views. Every layer is new, so you take the block's GDS whole,
  and the six Liberty models are rebuilt. The abstract's pins and
  obstructions must equal release 2.0's (``make lef-compare``); the pins'
  antenna figures are compared pin by pin with release 2.0's (``make
  antenna-compare``), and where any is worse you must run the chip's
  antenna check again.
* Scan. The chains are stitched again over the new placement, with the
  spare flops and their enable flops in them, so you must generate the
  chip's scan patterns again.
* Spares. The spares stand in two tiers. The base tier gives every
  register and logic cell a free spare ``buf_4`` within 100 um and one
  spare of each of inv, buf, nand2, nor2, and2, or2, mux2, a21oi and o21ai
  (drive 4) within 150 um, and every register a spare flop of its own
  clock within 150 um. The change tier holds, beside each lane's wrap
  finder, 13 ``buf_4``, 9 mux2, 6 nor2, 5 nand2, 3 or2, 3 o21ai, one each of
  inv, and2 and a21oi and 3 core clock flops, and beside the loop's rate
  registers 8 nand2, 8 nor2, 4 buffers and one of each other kind. Every
  tie cell gives a high and a low net. Each spare flop sits behind a clock
  gate whose enable comes from an enable flop of its clock with its data
  tied low, so the flops draw no clock in function and shift in the
  chains; a change that uses a flop ties its gate's enable high in metal.
  ``views/ppmrx_spare_cells.txt`` lists every spare with its tier, group,
  cluster, tie, clock gate and clock.

Release 2.0 replaces release 1.3 in place, as a new mask set. The die, the
pins and their order, the macro placement, the power grid and its feed
points, each clock's entry and the scan chains' domains are release 1.3's,
and the abstract's pin shapes and obstructions equal release 1.3's (``make
lef-compare``). These things change for the chip:

* Function. Release 2.0 has release 1.3's function. Its synthesized netlist
  is proven equal to release 1.3's RTL, built with release 2.0's
  ``VERSION``, at every port (``make respin-equivalence``), so the loop,
  the slips and the delivery behave as in release 1.3. The loop's own slip
  requests, which no lane read in release 1.3, are gone from the layout.
* Registers. ``VERSION`` reads 0x0200, and no register is added or moved.
* Layers. Every layer is new, so you take the block's GDS whole.
* Antennas. The pins' antenna figures come from the new layout. 56 of the
  286 signal pins have a figure worse than release 1.3's (a larger partial
  metal area or ratio, or a smaller gate or diffusion area, ``make
  antenna-compare``), so you must run the chip's antenna check again with
  release 2.0's abstract.
* Timing models. The six Liberty models are rebuilt from the new layout
  (``views/``). Release 1.3's stay in ``views/release-1.3/``.
* Scan. The chains are stitched again over the new placement, with the
  spare flops in them, so the chain order is new and you must generate the
  chip's scan patterns again (see `Scan`_).
* Spare cells. Spares stand in 70 clusters, listed with their cluster in
  ``views/ppmrx_spare_cells.txt``. Each cluster holds one tie cell, one
  drive-4 gate of each of the kinds inv, buf, nand2, nor2, and2, or2, mux2,
  a21oi and o21ai, and one scan flop, and every register and logic cell
  lies within 150 um of a cluster. The clusters round the lane regions hold
  further buf, and2, nor2 and nand2 gates, so that every lane register
  reaches 8 buffers, 7 and2, 5 nor2, 3 nand2, an or2 and an inverter within
  150 um, the size of release 1.3's change of a lane (see `Metal-only
  changes`_).

Release 1.3 replaced release 1.2 in place. The die, the pins, the abstract
(``views/ppmrx.lef`` is release 1.2's byte for byte), the macro placement,
the power grid and its feed points, the clock trees, the scan chains and
their order were unchanged. These things changed for the chip:

* Slips. Each lane slips its framing at the wraps that its own wrap finder
  sees in the pulses, where release 1.2 slipped it when the loop's phase
  crossed half a slot. A step of ``DOPPLER`` between 0 and a slow rate,
  after a long hold at 0, no longer slips a lane against its drift or sends
  it out of the groups, and a lane whose own clock drifts its pulses at rate
  0 slips at its wraps. Steps that keep the direction of the lanes' wraps
  frame every symbol exactly. At a step that turns a lane's pulses back
  (a reversal of the rate, or a rate of the other sign after a hold at 0)
  the lane can frame up to 6 symbols a slot off until the next step, and
  it stays in the groups. The delivery latency and the loop latency are
  unchanged.
* Registers. ``VERSION`` reads 0x0103, and no register is added or moved.
  ``NCO_PHASE`` and the slip counters keep their meaning.
* Layers. The change adds 882 cells on filler sites of the lane regions
  (the slips' gates and the wrap finder's new logic), connects one spare
  gate of the register region, and reroutes 1,477 nets on met1 to met4
  (REC14). It touches the base layers, diffusion to met4, so it is not a
  metal-only change: you take the block's GDS whole. met5 and the supply
  straps are unchanged.
* Timing models. The six Liberty models are rebuilt from the changed layout
  (``views/``). Release 1.2's stay in ``views/release-1.2/``.
* Scan. The chains and their order are unchanged, but the values that they
  capture change, so you must generate the chip's scan patterns again for
  release 1.3.

Release 1.2 replaced release 1.1 in place, and kept the die, the pins, the
macro placement, the power grid and its feed points, each clock's entry and
the scan chains' domains. Each clock's mean insertion and each port group's
mean arrival lie within 50 ps of release 1.0's at ss, tt and ff (``make
clock-targets``). Release 1.2 changed these things for the chip:

* Delivery latency. Near a slip each word is framed from the transmitter's
  wrap, in the stage that registers it, so no word is held back and a
  symbol reaches the decoder port as many core cycles after its last slot
  as in release 1.1, in every lane.
* Registers. ``VERSION`` read 0x0102, and no register was added or moved.
  Acquisition can take an extra verify dwell and rejections, within the
  bound of the specification, section Acquisition time, and the
  specification asks for a ``DWELL`` of 64 symbols or more on random data.
* Abstract. The LEF obstructs li1 to met4 over the whole outline less a
  cut-out round each pin (see `Outline and pins`_).
* Spare cells. 336 spare gates and scan flops, each with a tie cell, stand
  in every region for later fixes, listed in ``views/ppmrx_spare_cells.txt``
  (release 1.3 uses one, marked there).
* Scan. The spare flops stand in the chains, which are longer, and every
  chain is ordered anew, so the chip's scan patterns had to be generated
  again for release 1.2 (see `Scan`_).


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Item
     - Value
     - Source
   * - Die
     - 2,644.48 x 1,895.84 um (5.01 mm2), aspect 1.395
     - G3, and the checks of G3 (``make outline``)
   * - Core
     - 2,623.84 x 1,874.08 um from (10.12, 10.88), 689 rows
     - G3
   * - Utilization
     - 45.6% at the floorplan, 49.5% routed
     - Checks of G3 (``make outline``)
   * - Pins
     - 286 signal pins, and ``VDD`` and ``VSS``
     - Layout of G3

Each pin is a rectangle that touches the die edge. West and east pins are
0.8 x 0.3 um on met3, and south pins are 0.14 x 0.49 um on met2. The table
gives the span of pin centres along the edge, from the first pin of a group
to its last.

.. list-table::
   :header-rows: 1
   :widths: 30 9 8 22 10 21

   * - Group
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
     - Order
   * - Lane 0
     - West
     - met3
     - y 1,601.74 to 1,699.66
     - 5.44
     - North to south
   * - Lane 1
     - West
     - met3
     - y 1,133.22 to 1,231.14
     - 5.44
     - North to south
   * - Lane 2
     - West
     - met3
     - y 664.70 to 762.62
     - 5.44
     - North to south
   * - Lane 3
     - West
     - met3
     - y 196.18 to 294.10
     - 5.44
     - North to south
   * - Scan
     - West
     - met3
     - y 30.94 to 177.82
     - 5.44
     - South to north
   * - Decoder, lane 0 (``dec_keep[0]``, ``dec_data[31:0]``)
     - East
     - met3
     - y 1,607.18 to 1,694.22
     - 2.72
     - North to south
   * - Decoder, lane 1 (``dec_keep[1]``, ``dec_data[63:32]``)
     - East
     - met3
     - y 1,138.66 to 1,225.70
     - 2.72
     - North to south
   * - Decoder, lane 2 (``dec_keep[2]``, ``dec_data[95:64]``)
     - East
     - met3
     - y 670.14 to 757.18
     - 2.72
     - North to south
   * - Decoder, lane 3 (``dec_keep[3]``, ``dec_data[127:96]``)
     - East
     - met3
     - y 201.62 to 288.66
     - 2.72
     - North to south
   * - ``dec_marker``, ``dec_ready``, ``dec_valid``
     - East
     - met3
     - y 945.54 to 950.98
     - 2.72
     - South to north
   * - Register port
     - South
     - met2
     - x 1,291.91 to 1,352.63
     - 1.38
     - West to east
   * - ``core_rst_n``, ``core_clk``
     - South
     - met2
     - x 2,597.39 and 2,604.29
     - 6.90
     - West to east

Within each group the pins follow this order:

* Lane N: ``laneN_clk``, ``laneN_rst_n``, ``laneN_data[0]`` to
  ``laneN_data[15]``, ``laneN_valid``.
* Scan: ``scan_en``, ``scan_mode``, then ``scan_in[k]`` and ``scan_out[k]``
  for k from 0 to 12.
* Decoder lane N: ``dec_keep[N]``, then ``dec_data[32N+31]`` down to
  ``dec_data[32N]``. Each lane's word is level with its lane's pins on the
  west edge.
* Register port: ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
  ``reg_addr[0]`` to ``reg_addr[7]``, ``reg_wdata[0]`` to ``reg_wdata[15]``,
  ``reg_ack``, ``reg_rdata[0]`` to ``reg_rdata[15]``.

Signals route on met4 and below, and met5 carries only the supply straps.
The abstract (``views/ppmrx.lef``) obstructs li1 to met4 over the whole
outline, less a cut-out round each pin shape on the pin's own layer. A
cut-out reaches one routing pitch of its layer past the pin, clipped to the
outline: 0.46 um round the met2 pins of the south edge and 0.68 um round the
met3 pins of the west and east edges. Your router therefore reaches every
pin from outside the die on its own layer, and you must plan no chip wiring
across the block below met5. The cut-outs follow from the pins alone, so a
new layout of the block leaves the obstructions unchanged. On met5 the
abstract holds only the ``VDD`` and ``VSS`` pins, which are the straps
described in `Power`_ and two short ``VDD`` pieces near the south edge
(x 633.54 to 1,150.80 um at y 14.5 to 16.1 um, and x 1,854.84 to 2,589.22
um at y 17.9 to 19.5 um).

Release 1.1's abstract obstructed each layer only where its routing had
shapes, and those obstructions also covered all 286 signal pins on their
own layers, so that a router found no access point on them. Release 1.2
closes every layer instead. The table gives the obstructed area of both on
the 5.0135 mm2 outline, as ``make lef-compare`` reported it on run ABS1
(release 1.1's layout with release 1.2's abstract).

=====  ====================  ===============================
Layer  Release 1.1           Release 1.2
=====  ====================  ===============================
li1    2.9266 mm2 (58.4%)    the whole outline
met1   4.9205 mm2 (98.1%)    the whole outline
met2   3.6019 mm2 (71.8%)    the outline less 47.3 um2 round
                             47 pins
met3   4.8711 mm2 (97.2%)    the outline less 587.2 um2
                             round 239 pins
met4   4.9041 mm2 (97.8%)    the whole outline
=====  ====================  ===============================

The size and every pin, the supply pins included, are equal to those of
releases 1.0 and 1.1, so the new abstract replaces release 1.1's in place.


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
     - South edge, x 2,604.29 um
   * - ``lane0_clk`` to ``lane3_clk``
     - 16.0 ns (62.5 MHz) within 200 ppm, timed at 15.9968 ns
     - Slot clock recovered by each front end
     - West edge, at the north end of each lane group
   * - ``reg_clk``
     - 40.0 ns (25 MHz)
     - Host
     - South edge, x 1,291.91 um

The six clocks are asynchronous to each other, and the block needs no phase
relation between them. In scan shift the tester drives all six at 50 ns
(20 MHz), as the specification gives in section Modes.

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

Insertion delay
---------------

Each clock tree is rooted at its pin. The table gives the insertion from the
pin to the clock pins of the registers at both corners, measured by the
checks of REC12 (``make clock-targets``) on the routed layout with extracted
parasitics. The figures are late arrivals, which include the 5% late derate
of the constraints. An early arrival, with the 0.95 derate that hold checks
use, is about 10% lower.

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 20 15 15

   * - Clock
     - Registers
     - ss (ns)
     - ff (ns)
     - Skew ss / ff (ns)
     - Limit (ns)
   * - ``core_clk``
     - 6,304
     - 3.351 to 3.796
     - 1.227 to 1.396
     - 0.444 / 0.169
     - 4.0, skew 0.7
   * - ``lane0_clk``
     - 194
     - 0.829 to 0.841
     - 0.325 to 0.330
     - 0.013 / 0.005
     - 3.0, skew 0.5
   * - ``lane1_clk``
     - 194
     - 0.808 to 0.816
     - 0.318 to 0.321
     - 0.008 / 0.003
     - 3.0, skew 0.5
   * - ``lane2_clk``
     - 194
     - 0.810 to 0.819
     - 0.317 to 0.321
     - 0.009 / 0.004
     - 3.0, skew 0.5
   * - ``lane3_clk``
     - 194
     - 0.806 to 0.815
     - 0.317 to 0.320
     - 0.009 / 0.003
     - 3.0, skew 0.5
   * - ``reg_clk``
     - 128
     - 0.738 to 0.745
     - 0.289 to 0.291
     - 0.007 / 0.003
     - None

The 16 SRAM clock pins are on the ``core_clk`` tree, each behind a clock
gate (``sdlclkp_4``) that opens on a read or write of its port and on
``scan_en``. Their load comes from the typical-only SRAM view, so their
insertion is an estimate.

The mean insertion of ``core_clk`` is 3.580, 2.006 and 1.336 ns at ss, tt
and ff in REC14, against release 1.0's 3.564, 2.019 and 1.355 ns.

You balance a chip clock against the block with these figures, or with the
timing models, whose clock pins carry the tree's earliest and latest
insertion (see `Hand-off views`_). The lane inputs are timed from the lane
clock at its pin, so the lane trees lie inside the lane budget and the front
end does not need to allow for them. The decoder and register budgets count
from the mean clock arrival at the port's registers, so your ``core_clk`` and
``reg_clk`` arrival at the pin plus the insertion above sets when those ports
switch.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 16 18 48

   * - Reset
     - Domain
     - Source
     - Synchronizer
   * - ``core_rst_n``
     - ``core_clk``
     - Chip reset
     - ``u_core_reset``
   * - ``laneN_rst_n``
     - ``laneN_clk``
     - Front end N
     - ``lane[N].u_reset``, in the lane's region by the west edge
   * - ``reg_rst_n``
     - ``reg_clk``
     - Host
     - ``u_reg_reset``, in the south region by the register pins

Each reset is active low and may be asserted at any time, alone or with the
others, and released in any order. The block synchronizes the release in one
``reset_sync`` per domain. Its first output asserts at once and releases
after two clock edges. Its second output, which resets the FIFO pointers,
storage and enables, asserts and releases two edges later, synchronously.
The raw reset port reaches only its synchronizer, within the 0 to 8 ns bounds
given in `Clocks`_, so you can drive it from any clock domain of the chip.

You must meet these conditions for each reset:

* Hold it for at least 500 ns, the minimum length derived in the
  specification, section Resets.
* Keep its clock and the other five clocks running throughout that time,
  because the handshake that clears the FIFOs needs both sides' clocks.
* Stop a clock only while its domain's reset is asserted, and only after
  the reset has been held for the minimum length with the clock running.
  The core side learns of a lane reset only through the lane's reset
  synchronizer, so a lane clock that stops within two of its edges of the
  reset leaves the lane in the groups and stalls them. After the clock
  starts again, keep the reset asserted for the minimum length with the
  clock running.

The last rule binds each front end in particular. A front end whose slot
clock stops, for example on loss of signal, must hold its lane reset while the
clock is stopped. Otherwise the lane's FIFO keeps a stale write pointer that
the core side cannot clear.

After ``laneN_rst_n`` rises, words at the first five ``laneN_clk`` rising
edges may be ignored, and from the sixth edge on each valid word is taken.
Words presented while ``core_rst_n`` is low, or within about 110 ns after it
rises, are lost, as *Crinoid-PPMRX interface*, section Requests that meet
gives.


Port budgets
============

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs drive 10 fF. The
lane budgets count from the rising edge of the lane clock at its pin, so each
front end forwards its clock alongside its words and the window must hold at
the block pins. The decoder and register budgets count from the mean clock
arrival at the registers on the port's paths. A budget is the external delay
that the block allows, so an input may arrive that late after the clock edge
and an output is needed that long before the next one.

.. list-table::
   :header-rows: 1
   :widths: 30 10 28 32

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
     - Output 0 to 4.8 ns
     - ``core_clk``
   * - ``dec_ready``
     - East
     - Input 0 to 5.4 ns
     - ``core_clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - South
     - Input 0 to 20 ns
     - ``reg_clk``
   * - ``reg_ack``, ``reg_rdata``
     - South
     - Output 0 to 20 ns
     - ``reg_clk``
   * - ``scan_in``, ``scan_out``
     - West
     - 0 to 20% of the period each way, in both modes
     - Clock of the chain
   * - ``scan_en``, ``scan_mode``
     - West
     - Input 0 to 20% of the period, in both modes
     - ``core_clk``

In ``shift`` every port takes 0 to 20% of the 50 ns shift period each way
(10 ns), and the functional budgets do not apply.

The mean arrival that the decoder and register budgets count from is
measured by REC12's clock check on the registers of each port's paths.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
     - Release 1.0, ss / tt / ff (ns)
   * - ``core_clk``
     - 3.407
     - 1.909
     - 1.272
     - 3.394 / 1.923 / 1.290
   * - ``reg_clk``
     - 0.707
     - 0.403
     - 0.277
     - 0.693 / 0.397 / 0.271

REC12's slack check passed in both modes at ss, tt and ff. The least setup
slack of the block, 0.420 ns at ss, is inside a lane's slot synchronizer,
the least from a port, 3.324 ns at tt, is from ``dec_ready``, and the least
output hold slack is 0.258 ns at ff on ``dec_data``.


Power
=====

The grid has met1 rails (0.48 um), met4 vertical straps and met5 horizontal
straps, and the SRAMs are joined to the met5 straps through met4. You connect
the chip grid to the ends of the met5 straps on the east and west edges,
which are the block's feed points.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - met5 straps
     - 1.6 um wide, 27.2 um pitch per net, offset 13.6 um from the core's
       south edge, so ``VSS`` and ``VDD`` alternate every 13.6 um
   * - ``VDD`` straps
     - 68, centred at y 38.08 to 1,860.48 um
   * - ``VSS`` straps
     - 69, centred at y 24.48 to 1,874.08 um
   * - Feed points
     - The strap ends at x 0 to 1.6 um and 2,642.88 to 2,644.48 um, 136 for
       ``VDD`` and 138 for ``VSS``
   * - met4 straps
     - 1.6 um wide, 27.14 um pitch, offset 13.57 um

The static IR drop inside the block is limited to 3% per rail, measured from
the feed points with 5 mW for each SRAM (40 mW for the eight), as the
specification's limits set it. The drop of the chip grid up to the feed
points adds to it, so the chip budget must leave room for this share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - Power, ``test=workload`` in ``func`` at tt (REC14)
     - 101.8 mW (release 1.2, REC12: 101.5 mW)
     -
   * - Static IR drop, ``VDD`` (REC12)
     - 0.24% (4.24 mV), at the deskew SRAM of lane 2
     - 3%
   * - Static IR drop, ``VSS`` (REC12)
     - 0.23% (4.06 mV), at the same SRAM
     - 3%

The power comes from switching activity of a simulation without cell delays,
so glitch power is left out, and the SRAM share rests on their typical
views. Release 1.0 drew 120.4 mW on the same workload. The SRAM clocks are
gated in release 1.1, which accounts for 18 mW of the difference. Release
1.1 drew 101.7 mW, and release 1.2's deselect edge after each SRAM write
and its new logic are offset by its smaller cells.


Registers
=========

Registers are 16 bits wide at 8-bit addresses on the register port. The
fields, reset values and the behaviour of each access type are given in
*Crinoid-PPMRX interface*, section Register map.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Address
     - Name
     - Access
   * - 0x00
     - ``ID``
     - RO
   * - 0x01
     - ``VERSION``
     - RO
   * - 0x02
     - ``CONTROL``
     - RW
   * - 0x03
     - ``DWELL``
     - RW
   * - 0x04
     - ``MIN_PHOTONS``
     - RW
   * - 0x05
     - ``MARKER_PERIOD``
     - RW
   * - 0x06
     - ``DOPPLER_LO``
     - RW
   * - 0x07
     - ``DOPPLER_HI``
     - RW
   * - 0x08
     - ``LOOP_GAIN``
     - RW
   * - 0x09
     - ``LOCK_STATUS``
     - RO
   * - 0x0A
     - ``EVENTS``
     - RW1C
   * - 0x0B
     - ``REALIGN_COUNT``
     - RC
   * - 0x0C
     - ``GROUP_DROP_COUNT``
     - RC
   * - 0x0D
     - ``NCO_PHASE``
     - RO
   * - 0x10 + 8N
     - ``LANE_OFFSET``
     - RO
   * - 0x11 + 8N
     - ``LANE_OCCUPANCY``
     - RO
   * - 0x12 + 8N
     - ``LANE_WORD_DROPS``
     - RO
   * - 0x13 + 8N
     - ``LANE_LOSS_COUNT``
     - RC
   * - 0x14 + 8N
     - ``LANE_SLIP_ADV``
     - RC
   * - 0x15 + 8N
     - ``LANE_SLIP_RET``
     - RC
   * - 0x16 + 8N
     - ``LANE_MISSED_MARKERS``
     - RC
   * - 0x17 + 8N
     - ``LANE_MARKERS``
     - RC

Unmapped addresses read 0 and are acknowledged. The host must hold
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from the rise of
``reg_req`` until ``reg_ack`` rises, as the four-phase protocol requires.


Scan
====

The block has 13 mux-D scan chains, inserted after synthesis and stitched
after global placement. A chain does not mix clock domains, and no chain
begins or ends on the first stage of a synchronizer. The lengths below are
those of release 2.0, spare flops included, and the checks of REC20 (``make
scan-shift``) shifted a pattern through each chain in exactly that many
shifts. Release 1.2 and 1.3 had 788 flops in each ``core_clk`` chain, 194
in each lane chain and 128 in the ``reg_clk`` chain. Releases 1.0 and 1.1 had 780 or 779 flops in each ``core_clk``
chain, 188 in each lane chain and 124 in the ``reg_clk`` chain.

Stitching follows the placement, so the order of the registers inside each
chain differs from release 1.0's. ``views/ppmrx_scan_chains.txt`` lists each
chain's registers from ``scan_in`` to ``scan_out``, generated from the
hand-off netlist, and sign-off holds it to the layout. You must generate
the chip's scan patterns again for release 2.0; patterns built from an
earlier release's netlist load the wrong bits.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Bits of ``scan_in`` and ``scan_out``
     - Clock
     - Flops per chain
   * - 0 to 7
     - ``core_clk``
     - 789 in chains 0, 1, 3, 4 and 6, 788 in chains 2, 5 and 7
   * - 8 to 11
     - ``lane0_clk`` to ``lane3_clk``
     - 189 each
   * - 12
     - ``reg_clk``
     - 125

The ``core_clk`` chains are vertical strips of equal flop count from west to
east. The ports sit on the west edge south of the lanes (see `Outline and
pins`_).

For shift you drive ``scan_en`` = 1 and ``scan_mode`` = 1, hold the six
reset ports inactive and run all six clocks at 50 ns (20 MHz). ``scan_en``
opens the clock gates, and ``scan_mode`` switches a kit multiplexer in each
reset synchronizer to its reset port, so the flops stay out of reset under
the tester's control. The shift constraints set these values by case
analysis. The reset crossings are listed for ``func`` and have a separate
entry for ``shift``. In functional use both ports must be held at 0.


Hand-off views
==============

``views/`` holds what you read as text when you integrate the block: the
abstract ``ppmrx.lef`` and the timing models ``ppmrx_func_{ss,tt,ff}.lib``
and ``ppmrx_shift_{ss,tt,ff}.lib``. Read the model of the mode that you time.
The models start each arc at the port, so their tables take the slew of your
own driver. Clock-to-output arcs leave the derates out, so your constraints
must apply the block's 5% cell derate to the model too. *Crinoid-PPMRX
views* (``views/README.rst``) describes the corners and the models.

``make handoff`` builds every view from the routed layout in
``build/flow/views/``: the GDS, DEF, netlist without fill and taps, the
parasitics at ss, tt and ff, the constraints of both modes as read on this
layout, the abstract and the models, with each file's size and sha256 in
``manifest.txt``. ``make view-check`` times the ss and ff models of both
modes against the flat routed block on every port of the lane, decoder,
register and scan groups, and passes when each arc lies within 15 ps or
0.5% of the flat figure. REC12 found the committed abstract, the six models,
the scan order and the spare cell list equal to the ones built from its
layout, and the checks of REC12 (``make view-check``) passed all 168 items at ss and ff in both modes.


SRAM views
==========

The kit provides the two SRAM macros with typical-only timing views. The
block's timing at ss and ff therefore uses the typical model with a 10%
derate on the macros, and each figure that rests on it is an estimate. This
includes the half-cycle SRAM read, the load that the macro outputs may drive,
the SRAM clock pin insertion, and the block's timing views where a path
ends at a macro. IR analysis assumes 5 mW for each SRAM.


Metal-only changes
==================

A later change of the function can be made in metal on release 2.0's
masks, with the spare clusters. ``views/ppmrx_spare_cells.txt`` gives each
spare's master, region, cluster, place and, for a flop, its clock. A
change file names each spare that it uses and the pins or nets that each
pin of the spare joins. ``make eco-layout ECO_CHANGE=FILE`` takes each
named pin off its tie, connects it, reroutes the nets that it touched on
release 2.0's routed database, and times the changed paths. A spare flop
that stands for a new register keeps its spare name, so the change lists
each such pair and the equivalence step renames the flop before it
compares. A spare gate has drive 4 and no buffer can be added, so a net
from a spare should reach loads within about 150 um. Every lane register
has the mix of a lane change of release 1.3's size within that reach. The
chain order does not change with a metal-only change, but the captured
values may, so the scan patterns must then be generated again.

Known limitations
=================

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Limitation
     - Figure
     - Source
   * - Words near a slip
     - Each lane slips at the wraps of its own pulses, and each delivered
       word is framed from the transmitter's wrap. Steps of the rate that
       keep the direction of a lane's wraps frame every symbol exactly. A
       step that turns a lane's pulses back (a reversal of the rate, or a
       rate of the other sign after a hold at 0) can frame up to 6 symbols
       a slot off (decoded one slot early or late) until the next step.
       That bound is the cycle model's largest, not a proof.
     - *Crinoid-PPMRX specification*, sections Framing at a slip and Bound
       at a turn, *Design review*, row C-4, and ``runs/loop-model-1.3.rst``
   * - Fade of a drifting lane
     - A lane that loses signal while its clock runs 200 ppm slow rejoins at
       its next marker after fades up to 24.6 ms, and a fast one after up to
       48.8 ms. After a longer fade you start a fresh alignment by clearing
       and setting ``CONTROL`` enable.
     - *Design review*, row F-6. G3's bench passed ``test=fade``, a 1 ms
       fade at 200 ppm slow, and no run covers the longer fades.
   * - Drift between lanes
     - Lanes 400 ppm apart with 150 symbols of skew keep their alignment for
       about 10 ms before the fastest lane leaves with a range error.
     - *Crinoid-PPMRX specification*, section Drift limit
   * - Crossing bounds
     - The 0 ns minimum checks each crossing only against the hold or removal
       time of its first stage, and the constraints limit the bit-to-bit
       spread of a Gray pointer bus only through the 8 ns maximum. The
       checks of G3 (``make gray-report``)
       measure the 16 buses at most 1.171 ns of data path and 0.425 ns of
       spread at ss, against 8 ns and 1.5 ns.
     - *Design review*, row F-4, and the specification, section Clock
       domains and crossings
   * - Typical-only SRAM views
     - The SRAM paths, the 27.6 fF read data load, the SRAM clock insertion,
       the power and the IR drop are estimates. G3 found at most 15.82 fF on
       a read data pin at ss.
     - `SRAM views`_, and G3, check ``electrical``
   * - Stopped clocks
     - A lane clock may stop only after its reset has been held for the
       minimum length with the clock running (see `Resets`_). The bench
       stops lane 1's clock in reset for 30 us, and the other lanes read on.
     - *Design review*, rows DR-12 and B-5, ``test=lane_loss,then=stopped_clock``
   * - Acquisition with random data
     - A lane tracks only at the true offset on random data with a
       ``DWELL`` of 64 symbols or more. Each acquisition ends within the
       bound of the specification, section Acquisition time, which counts
       rejections and the extra verify dwell. Shorter dwells need a swept
       preamble.
     - *Design review*, rows RR2-2, RR2-3 and B-6
   * - Engine clock gating
     - The gating of idle engines changes only power. Two mutants that hold
       a gate open survived G3's draw, which caught 26 of 30 mutants over
       all modules (bar 85%) and 18 of 20 in control logic (bar 70%). The
       checks of G3 (``make engine-gate``) counted no clock edge on an idle
       engine over the 12 bench runs.
     - *Design review*, row F-8, and G3, check ``mutants``
