The change of release 1.3 on release 1.2's layout
==================================================

Release 1.3 changes ``slot_sync`` of each lane and the ``VERSION`` value on
release 1.2's routed database, which ``make gds handoff`` rebuilds from the
committed sources (the rebuilt ``ppmrx.def`` and ``ppmrx.gds`` have the
sha256 0900adfd... and f73a3184... of run REL12). The RTL of the change is
``eco/rtl.patch``, the change in the layout is ``eco/change.tcl`` with the
lane entries of ``eco/lanes.tcl``, and ``eco/spares.tcl`` applies it
(``make eco-layout``). The plan was a metal-only change with the spare cells
that release 1.2 placed. The ``VERSION`` bit is made so, and the lane part
was not, after the attempts below.

What the change needs
---------------------

In each lane the framing reads two requests (advance and retard) where it
read the loop's, in both polarities at 6 to 10 gate pins, and the guard sum
of TRACK reads the four bits of ``stage2_track_guard`` through a gate. The
logic reads eight registers of the lane (``shift``, ``tentative``, bits 0
and 2 of ``previous_length``, ``stage1_advanced`` and ``stage1_retarded``)
and has four levels of two-input gates. The spare gates of a lane region
(42 in all, 36 of them gates of drive 2) lie 100 to 300 um apart over the
region, while the registers and loads of one lane lie within about 150 um
of each other.

Metal-only attempts
-------------------

Each attempt ran ``eco/spares.tcl`` on the start database in a trial folder
with a change file of spare cells, and timed the result with
``eco/timing.tcl`` (the flow's extraction at ss and ff, both modes).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Attempt
     - Worst setup through the change, func ss (ns)
     - Over the 0.5 ns slew limit
     - Cause
   * - Guard bits gated at their D pins, spares picked nearest the inputs
     - -3.810
     - not read
     - The shift register's D net, late already, drove a spare 358 um away
   * - Guard sum gated after its register, five gate levels
     - -0.765
     - not read
     - Five spares, about 1 ns each with their wires
   * - Four levels, outputs picked first beside their loads
     - +0.322 (design +0.098)
     - 35 spare outputs, up to 2.09 ns; 275 pins in all
     - Drive-2 gates on 300 to 500 um nets, nor2 worst

The third attempt met setup through the changed paths, and its sign-off
subset (``signoff run signoff/ppmrx_eco.toml --only
frozen,goals,structure,routing,antenna,slack,electrical,clocks --out
build/eco/signoff-sub1``) passed frozen, structure, routing, antenna, slack
and clocks, and failed electrical::

   fail slew/func/ss_100C_1v60: 269 pins over; worst spare_lane1_22/S 2.124 ns (at most 0.5), spare_lane1_10/S 2.124 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 4 pins over; worst spare_lane1_17/Y 124.5 fF (at most 86.07), spare_lane2_16/Y 107.3 fF (at most 86.07)

A metal-only change can add no buffer, and the spares that lie within
reach of each net are of drive 2, so the lane part was made as the
all-layer change that the plan declares. The global router of the ECO also
inserted a diode once for an antenna, which a metal-only change may not do.
The script now gives it no diode cell and lets the detailed router bridge
the antennas, which it did on every run since.

The change as made
------------------

``VERSION`` bit 0 takes the spare OR gate ``spare_register_19`` of the
register region, which adds the decode of address 0x01 that bit 8 already
uses to the read data of bit 0. Each lane takes 25 new cells, which
``eco/spares.tcl`` places on the filler sites nearest the middle of the pins
that each reads or drives, within 60 um of rows, without moving any cell:
a buffer beside each of the eight registers that the change reads (some of
their outputs lay near the slew limit in release 1.2), 13 gates for the
requests, and a NOR gate with four AND gates for the guard sum. The
requests' gates of drive 4 sit between the registers and the framing's
loads. The new cells landed 0.2 to 10.3 um from their places (median 3.4).

Under the 100 new cells the script removed 141 fillers of release 1.2 and
put 114 fillers of its own (``eco_fill_*``) on the sites that the cells
left free. No other cell of the start layout was removed or moved. The
removed fillers are listed in ``build/eco/flow/eco_cells.txt``, which the
ECO writes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cell
     - Count
   * - ``buf_2``, ``buf_4`` (register copies)
     - 24, 8
   * - ``nor2_2``, ``nor2_4``
     - 12, 8
   * - ``nand2_2``, ``nand2_4``
     - 8, 4
   * - ``and2_2``, ``and2_4``
     - 20, 8
   * - ``or2_2``, ``inv_4``
     - 4, 4
   * - Spare gates used
     - 1 (``VERSION``)

Figures of the ECO layout
-------------------------

``make eco-layout`` then ``make eco-handoff eco-equivalence`` and
``signoff run signoff/ppmrx_eco.toml --only
frozen,goals,structure,routing,antenna,slack,electrical,clocks,placement
--out build/eco/signoff-sub2`` on commit 0e5ba97's change::

   PASS  frozen       4 of 4 items passed, 114 s
   PASS  electrical   19 of 19 items passed, 191 s
   PASS  slack        42 of 42 items passed, 191 s
   PASS  routing      6 of 6 items passed, 274 s
   PASS  clocks       40 of 40 items passed, 342 s
   note: cells_added = 100, with no bound
   note: nets_rerouted = 196, with no bound
   figures: die_area_um2=5.0135e+06 core_area_um2=4.9173e+06 cell_area_um2=4.7621e+05 wire_length_um=2.4858e+06 period_ns=12 setup_slack_ns=0.41724 hold_slack_ns=0.07809

The goals item failed there only because a subset measures no bench
figure. The check counts the new cells as added and the fillers not at all
(``cells_removed`` = 0). ``make eco-equivalence`` proved the ECO netlist
equal to the synthesized patched RTL (``Verdict: EQUIVALENT (exit 0)``),
and the same proof of release 1.2's netlist against the patched RTL failed
at ``reg_rdata[0]``, as it must.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (REC12)
     - Metal-only, third attempt
     - Release 1.3 change
   * - Setup slack, both modes, ss/tt/ff (ns)
     - +0.420
     - +0.335
     - +0.417
   * - Hold slack (ns)
     - +0.078
     - +0.078
     - +0.078
   * - Pins over the slew limit
     - 0
     - 269
     - 0
   * - Cells added, moved
     - n/a
     - 0, 0
     - 100, 0
   * - Cell area (um2)
     - 475,495
     - 475,495
     - about 476,210 (4.7621e+05 as printed)

The abstract and the scan order equal release 1.2's byte for byte, so the
chip's scan patterns keep their chain order, though the captured values
change.

The finder change
-----------------

The finder's refinements (``runs/loop-model-1.3.rst``, section Release 1.3
with the finder's refinements) change the next state of ``shift``,
``zone`` and ``tentative`` and the framing of the delivered word
``sym_data`` in each lane, inside logic that flat synthesis left without
names. ``eco/finder.py`` generates the entries of ``eco/finder.tcl`` from
release 1.2's hand-off netlist and DEF, and ``eco/change.tcl`` sources it
after the slip entries. Every new gate reads registers of the lane or the
start database's own next state on a register's D pin, found by the
register's name, so the change needs no name inside the synthesized logic.

* A turn after a wrap (the new rule) happens only where the start database
  decides no wrap and the shift stays 0. Its new values are then constants
  (shift +1 and zone POST_RETARD after an advance, the mirror after a
  retard, tentative 0). The condition is formed early from the symbol
  registers (peak of the data slots, pulse before or after them), the zone
  and the base of the shift, and gated by ``sym_valid``'s next state,
  which is ``stage1_extract`` with ``stay_track``.
* A held edge wrap changes only ``tentative``, where the start database
  confirms it. The new gates keep the register's value on an edge pulse of
  m = 0 after the wrap unless the start database's next zone is NONE (a
  dead-zone symbol, or leaving TRACK).
* The word of a turned symbol is framed with a shift of +1 or -1 where the
  start database frames it with 0. Each word bit's shift-0 leg, the gate
  inputs that read symbol bit + 2 (directly or through an inverter) in the
  gates that drive only that bit, now reads a four-way multiplexer of
  symbol bits + 2, + 0 and + 4. The word's late select is not touched.

``make eco-equivalence`` proved the ECO netlist equivalent to the patched
RTL (``Verdict: EQUIVALENT (exit 0)``), with registers free, so the new
logic is exact in every state of the registers and not only the reachable
ones. The tentative rule of the RTL names the zone after the wrap for that
reason.

The first layout missed setup by far, and each later one was judged by the
ECO's own timing (``eco_timing.log``, the flow's extraction, func ss and
the changed paths) and its slew report before the next.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Layout
     - Worst setup, func ss (ns)
     - Pins over 0.5 ns slew
     - Cause and next step
   * - Override gates after the next state, gated by the next zone
     - -2.445 (151 endpoints)
     - not read
     - The next zone arrives at 13.3 ns; the gating went early, the word
       correction onto its shift-0 leg
   * - One gate after each late next state, word legs
     - -0.583
     - over 100
     - ``or3`` and ``or2`` take 0.7 to 1.2 ns at ss; inverting inputs
       (``nand2b``, ``a21bo``) and stronger drivers
   * - Tentative through ``a22oi`` and ``nand2``, copies of the zone
     - -0.031 to -0.087
     - 42 to 318
     - The copies of the symbol registers drive peak logic and word legs
       far apart; a second copy for the word
   * - Second copies, inverter taps, lane 1's select
     - +0.030
     - 0
     - Lane 1's word select had lost 0.07 ns to the loads of the copies; a
       copy of the select gate drives its inverter alone

The last row is the change as committed. Per lane it adds 192 to 200
cells, 780 in all, placed 0 to 32.3 um from their places (median 4.1):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cell
     - Count (four lanes)
   * - Copies of the symbol and zone registers (``inv_2`` from a register's
       own inverter, ``buf_1``, ``buf_2``)
     - 156
   * - Word copies (``buf_4``) and selects (``buf_8``)
     - 144, 16
   * - Word legs (``mux4_2``, with ``inv_2`` where the leg was inverted)
     - 128, 88
   * - Peak, pulses, zone, base and next state (``nor4``, ``and4``,
       ``a22oi``, ``mux2``, ``nand2``, ``nand2b``, ``a21bo`` and others)
     - 248

With the slip entries, the spare OR gate and the two gates of lane 1's
select, the change adds 882 cells, on 1,489 fillers of release 1.2 that
the script removed and filled again with 856 of its own, moves 228 pins of
start cells and routes 1,193 nets again. The global router found 5 antenna
violations and the detailed router bridged them all.

What is open
------------

* The change is not metal-only: it adds 882 cells on the base layers, 100
  for the slips and the guard sum, 780 for the finder and 2 for lane 1's
  select.
* The change leaves the loop's slip logic in place, unread, because it
  removes no cell. Its registers are kept in the patched RTL for the same
  reason.
* The change's setup margin is small by the ECO's own timing (+0.030 ns
  at ss); the sign-off figures are in ``runs/signoff-1.3.rst``.
