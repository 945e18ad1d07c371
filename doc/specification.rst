===========================
Crinoid-PPMRX specification
===========================

Crinoid-PPMRX is the four-lane pulse-position-modulation (PPM) channel
receiver of a deep-space optical terminal. The top module ``ppmrx`` is one
flat sky130hd block with eight SRAM macros. Each of four detector front ends
forwards a recovered slot clock with words of slot photon counts. The
receiver brings each lane into the core clock, finds and tracks the slot
phase and the symbol boundaries, aligns the four lanes on their sync markers
and delivers the symbols, four at a time, to the decoder. A host sets it up
and watches it through a register port.

Ports, word formats and registers are given in *Crinoid-PPMRX interface*.
What the surrounding chip must provide is given in *Crinoid-PPMRX
integration*.


Data flow
=========

A symbol is 20 slots, 16 data slots followed by 4 guard slots, as in the
CCSDS high-photon-efficiency format. A lane word carries 8 slots, so a symbol
spans 2.5 words and at most one symbol completes per word. Each lane has a
chain of units up to its deskew buffer, and shared units join the lanes
after it.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Instances
     - Function
   * - ``lane_capture``
     - 1 per lane
     - Input register on the lane clock and an 8 x 16 elastic buffer
       (``async_fifo`` with Gray pointers) into ``core_clk``.
   * - ``slot_sync``
     - 1 per lane
     - Lock state machine, symbol framing and offset measurement, with
       ``HYPOTHESES`` ``phase_hypothesis`` engines that test framing offsets
       in parallel.
   * - ``timing_loop``
     - shared
     - Loop filter, NCO and lane phases that steer the slot phase of the
       tracking lanes.
   * - ``marker_detect``
     - 1 per lane
     - Finds the sync marker in the decided slots and counts missed markers.
   * - ``deskew_buffer``
     - 1 per lane
     - 256 x 32 SRAM that delays the lane's symbol words.
   * - ``skew_estimator``
     - shared
     - Aligns the lanes on their markers and reads the deskew buffers in
       lockstep.
   * - ``assembly``
     - shared
     - Writes groups of four lane words into four 512 x 32 banks and reads
       them out.
   * - ``decoder_port``
     - shared
     - Four-entry output buffer and credit count of the valid/ready decoder
       port.
   * - ``reg_port``
     - shared
     - Four-phase register port on ``reg_clk`` with the request and response
       FIFOs.
   * - ``csr``
     - shared
     - Registers, event flags and counters on ``core_clk``.

Kit cells are instantiated only in their wrappers: ``clock_gate``
(``sky130_fd_sc_hd__sdlclkp``), ``reset_sync`` (two
``sky130_fd_sc_hd__mux2_1``), ``sram_256x32`` and ``sram_512x32``.

The package ``ppmrx_pkg`` holds the constants.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Name
     - Value
     - Meaning
   * - ``HYPOTHESES``
     - 10 (allowed 4 to 16)
     - Hypothesis engines per lane
   * - ``LANES``
     - 4
     -
   * - ``MARKER_LENGTH``
     - 8
     - Symbols in the sync marker
   * - ``MARKER_SLOTS``
     - 3, 12, 0, 15, 6, 9, 10, 5
     - Decided slots of the marker, in order of arrival
   * - ``DESKEW_DEPTH``
     - 256
     - Symbols per deskew buffer
   * - ``BANK_DEPTH``
     - 512
     - Groups held by the banks
   * - ``RANGE_LIMIT``
     - 252
     - Deskew occupancy at which a lane is out of range
   * - ``STALL_LIMIT``
     - 248
     - Deskew occupancy at which a stalled group is dropped
   * - ``FLOOR_MARGIN``
     - 2
     - Symbols that each lane writes after the initial alignment before
       reads start
   * - ``LOOP_LATENCY_LIMIT``
     - 12
     - Core cycles from the first word of a symbol to its update in the
       lane phase

``HYPOTHESES`` sets the area of the engines and the acquisition time, and
the throughput does not depend on it. Its value is the allowed one whose
placed design comes nearest 37,000 cells. On the 45% outline, run H10 placed
37,099 cells at ten engines, as recorded in ``runs/hypotheses.rst``.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 12 16

   * - Role
     - Macro
     - Wrapper
     - Count
     - Size (um)
   * - Deskew buffer
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``sram_256x32``
     - 4, one per lane
     - 479.78 x 397.50
   * - Bank
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``sram_512x32``
     - 4, lane i to bank i
     - 683.10 x 416.54

Port 0 of each macro only writes and port 1 only reads, and both are clocked
by ``core_clk``. The wrapper ports are ``clk``, ``we``, ``waddr``, ``wdata``,
``re``, ``raddr`` and ``rdata``. Read data appears after the falling edge, so
a read gets half a cycle. The wrapper does not register it. The owning unit
captures it at the next rising edge in a separate read register. An address
is not read in the cycle in which it is written.


Lane capture
============

``lane_capture`` registers ``laneN_data`` and ``laneN_valid`` on the lane
clock and pushes each valid word into an 8-entry ``async_fifo`` with 4-bit
Gray pointers. The core side pops a word in each core cycle in which the FIFO
is not empty and hands it to ``slot_sync``. The core clock is faster than a
lane clock, so the FIFO holds only the words in flight through its
synchronizers (see `Sizes and margins`_).

The lane side drops a word when the FIFO is full or stopped. It counts drops
in an 8-bit wrapping counter in the lane domain, which crosses to the core
domain Gray coded and is read as ``LANE_WORD_DROPS``. A change of the
synchronized count, or the core side of the FIFO being stopped, sends a
restart to ``slot_sync``. The lane then returns to search and leaves the
groups. Words that arrive while the lane domain itself is in reset are
neither taken nor counted.


Slot synchronization
====================

``slot_sync`` keeps a slot index g, modulo 20, that advances by 8 with each
word, so a word holds slots g to g + 7. g is 0 at the first word that the
lane takes after a core reset and counts every word taken since, across lane
resets and restarts. A framing offset o puts a symbol
boundary where ``(g - o) mod 20 == 0``, and positions 16 to 19 of the symbol
are its guard slots.

A lane measures over dwells of ``DWELL`` symbols, which are counted as
``DWELL * 5 / 2`` words (320 words for 128 symbols). Its state is one of four.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - State
     - Code
     - Action
   * - SEARCH
     - 0
     - The engines measure candidate offsets.
   * - VERIFY
     - 1
     - Engines 0 to 2 measure the chosen offset and its two neighbours for
       one or two dwells.
   * - TRACK
     - 2
     - Symbols are framed and delivered, and the loop steers the phase.
   * - LOST
     - 3
     - Lasts until the next word, then SEARCH.

Search
------

You set the number of engines in use, n, in ``CONTROL`` (4 to
``HYPOTHESES``, and ``HYPOTHESES`` after reset). A search pass lasts
``ceil(20/n)`` dwells. In dwell d, engine e tests offset
``(d*n + e) mod 20``. The wrap gives the first offsets a second measurement in
the last dwell, so each engine in use works in each dwell. With all ten
engines in use, as after reset, a pass is two dwells, without a wrap and
with no idle engine.
Engines numbered n and above are idle and clock gated. Over its dwell an
engine adds the counts of the slots that are guard slots under its offset,
and the lane adds the counts of all slots (T).

The pass keeps the best measurement, which is the smallest guard sum. A tie
goes to the lower offset, then to the earlier dwell. At the end of the pass
the lane enters VERIFY at the best offset if both of these hold:

* T of the last dwell is at least ``MIN_PHOTONS``.
* The best guard sum times 32 is at most T of the dwell in which it was
  measured.

Otherwise a new pass starts.

Verify and track
----------------

VERIFY confirms the chosen offset o against its two neighbours over a new
dwell. The lane sets the engines' base offset one below o, modulo 20 (19 when
o is 0), so engines 0, 1 and 2 measure the offsets o - 1, o and o + 1, and
engines 3 and above are idle and clock gated. The neighbour o - 1 counts data
slot 15 as a guard slot and o + 1 counts data slot 0, and both share their
other three guard slots with o. A neighbour's guard sum less that of o is
therefore the photon count of one edge data slot less the background of one
guard slot.

At the end of the dwell engines 0, 1 and 2 hold the guard sums G0, G1 and
G2, and the lane forms the lead L = min(G0, G2) - G1. With T the count of all
slots of the dwell and ``VERIFY_MARGIN`` of 3 photons, the lane decides as
follows.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Result
     - Condition
     - Next state
   * - Pass
     - T is at least ``MIN_PHOTONS``, G1 times 32 is at most T, and L is at
       least ``VERIFY_MARGIN``
     - TRACK, framed at offset o
   * - Too close
     - T is at least ``MIN_PHOTONS``, G1 times 32 is at most T, and L lies
       between -``VERIFY_MARGIN`` and ``VERIFY_MARGIN``, both excluded
     - VERIFY for one more dwell after the first verify dwell, SEARCH after
       the second
   * - Fail
     - T is below ``MIN_PHOTONS``, G1 times 32 exceeds T, or L is at most
       -``VERIFY_MARGIN``
     - SEARCH

A neighbour is too close to judge when its edge data slot received no
photon, or too few, during the dwell. The extra dwell then measures all three
offsets again from zero. VERIFY lasts at most two dwells, and a rejected
verify starts a new search pass. The margin of 3 photons is taken from the
photon statistics in `Acquisition time`_: with it, background photons make a
wrong offset pass with negligible odds, while the right offset is rarely
rejected at the dwells meant for random data.

In TRACK the lane frames symbols of 20 slots, or 21 after an advance slip and
19 after a retard slip. The slot added or removed is a guard slot. For each
symbol the lane delivers the 16 data-slot counts as a symbol word, the decided
slot and the measured offset m. The decided slot is the index of the largest
data-slot count, the lowest index on a tie, and an all-zero symbol decides
slot 0. The offset m is the count of the slot after the decided slot less the
count of the slot before it, from -3 to +3. The slot before data slot 0 is the
previous symbol's last guard slot, and the slot after data slot 15 is guard
slot 16.

Over each dwell in TRACK the lane adds the guard counts G and all counts T of
the symbols it frames. At the end of the dwell it goes to LOST if T is below
``MIN_PHOTONS`` or G times 32 exceeds T. The guard count of a word is left
out of G while the framing shift is other than 0, because the live framing
then puts its symbol a slot off (see `Framing at a slip`_).

Light that belongs to a pulse is also taken out of G, down to 0:

* The neighbour photon of an edge pulse (`Photon statistics`_). When a
  symbol's decided slot is data slot 15 and guard slot 16 holds fewer
  photons than the decided slot, or its decided slot is data slot 0 and the
  slot before it holds fewer, those photons leave G, while the framing
  shift is 0.
* The pulse in the slot before data slot 0 from which the finder takes a
  retard wrap. That slot was counted in an earlier word while the shift was
  still 0.

A framing a slot off that the finder does not correct puts whole pulses in
its guard slots, so the test still drops such a lane. The engines are clock
gated while the lane tracks and while it is lost.

Loss, restart and disable
-------------------------

Each entry into LOST is counted in ``LANE_LOSS_COUNT`` and flagged in
``EVENTS``. A restart from ``lane_capture`` sends the lane to SEARCH from any
state, and counts as a loss only from TRACK. While ``CONTROL`` enable is
clear the lanes are held in SEARCH with their engines idle. A lane leaving
TRACK for disable is not counted as a loss. A changed ``DWELL`` or engine
count is used from the lane's next search pass.

Acquisition time
----------------

A lane that receives the signal from the start of a search pass reaches
TRACK after ``ceil(20/n)`` search dwells and one verify dwell, or two verify
dwells when a neighbour was too close to judge. A failed pass or a failed
verify is a rejection. It costs the search pass and its verify dwells, at
most ``ceil(20/n) + 2`` dwells, and a new pass follows. A lane with at most k
rejections therefore reaches TRACK within

``N = (k + 1) * (ceil(20/n) + 2)`` dwells.

A dwell lasts ``DWELL`` times 40 ns at the nominal lane rate, and up to
200 ppm longer at the slowest allowed lane clock. After each dwell the lane
takes up to n + 6 core cycles (6 in VERIFY) to decide, and words that arrive
meanwhile are not counted, so the next dwell starts up to one word later. The
time from the start of a pass to TRACK is at most

``t = N * (DWELL * 40 ns * 1.0002 + 22 * Tcore + 16 ns)``,

with Tcore the core clock period (12 ns). The value of k depends on
``DWELL`` alone. It is the smallest count for which the odds of more than k
rejections in one acquisition are below 1e-6, for every n from 4 to 16 and
every true offset.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``DWELL`` (symbols)
     - k
   * - 16 to 22
     - 266
   * - 24 to 30
     - 56
   * - 32 to 46
     - 24
   * - 48 to 62
     - 9
   * - 64 to 94
     - 5
   * - 96 to 254
     - 2
   * - 256 to 510
     - 1
   * - 512 to 1022
     - 0

The table gives the times at the reset ``DWELL`` of 128 symbols (5.12 us per
dwell, k = 2) for each allowed number of engines, without the decision
cycles. A rejection at this dwell comes in fewer than 2 acquisitions in
1,000, and an extra verify dwell in fewer than 7 in 1,000.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Engines in use (n)
     - Search dwells
     - Dwells to TRACK (us)
     - With the extra verify dwell (us)
     - Bound N at k = 2 (us)
   * - 4
     - 5
     - 6 (30.72)
     - 7 (35.84)
     - 21 (107.52)
   * - 5
     - 4
     - 5 (25.60)
     - 6 (30.72)
     - 18 (92.16)
   * - 6
     - 4
     - 5 (25.60)
     - 6 (30.72)
     - 18 (92.16)
   * - 7
     - 3
     - 4 (20.48)
     - 5 (25.60)
     - 15 (76.80)
   * - 8
     - 3
     - 4 (20.48)
     - 5 (25.60)
     - 15 (76.80)
   * - 9
     - 3
     - 4 (20.48)
     - 5 (25.60)
     - 15 (76.80)
   * - 10
     - 2
     - 3 (15.36)
     - 4 (20.48)
     - 12 (61.44)
   * - 11
     - 2
     - 3 (15.36)
     - 4 (20.48)
     - 12 (61.44)
   * - 12
     - 2
     - 3 (15.36)
     - 4 (20.48)
     - 12 (61.44)
   * - 13
     - 2
     - 3 (15.36)
     - 4 (20.48)
     - 12 (61.44)
   * - 14
     - 2
     - 3 (15.36)
     - 4 (20.48)
     - 12 (61.44)
   * - 15
     - 2
     - 3 (15.36)
     - 4 (20.48)
     - 12 (61.44)
   * - 16
     - 2
     - 3 (15.36)
     - 4 (20.48)
     - 12 (61.44)

Photon statistics
~~~~~~~~~~~~~~~~~

The figures below hold for random symbols whose pulse falls in any of the
16 data slots with equal odds and carries 1, 2 or 3 photons with equal odds,
with one background photon in 1,024 slots in every slot, guard slots
included, and with ``MIN_PHOTONS`` at most half of ``DWELL`` (the reset
values). A dwell of D symbols then holds at least D - 1 photons, so T always
reaches ``MIN_PHOTONS``. A pulse that lies more than a quarter slot from its
slot centre keeps at least two photons in its own slot and puts one more in
the neighbouring slot, which is a guard slot for a pulse in data slot 15 or
0. The table below and the time bound above are for pulses within a quarter
slot of their centres that keep their place in the lane's slots.

A lane clock offset of up to 200 ppm that drifts no pulse only lengthens the
dwells, as given above. Where a lane's own offset drifts its pulses against
its slots (up to 1/5000 slot per slot, section Framing at a slip), a pulse
moves by up to half a slot in a dwell of 128 symbols and spreads its photons
over two slots. The odds below do not bound such a lane, and no acquisition
time is stated for it. In the bench's runs at 200 ppm of own drift the lane
reaches TRACK again (``far_loss_200`` at ``DWELL`` 16: 88 symbols after its
reset).

A neighbour of the right offset leads it by the photons of one edge data
slot less the background of one guard slot. The first three columns of the
next table are exact sums of the binomial odds of that lead. The other
columns come from a Monte Carlo model of search and verify (300,000
attempts for each ``DWELL`` and each n from 4 to 16, run ACQ-1 in
``runs/acquisition.rst``), shown at n = 10, and the rejection odds are the
worst over n and the true offset. At 256 symbols the model drew a single
rejection, so the columns of the right offset and of the search give bounds
from the exact sums there.

.. list-table::
   :header-rows: 1
   :widths: 10 11 11 12 12 11 11 11 11

   * - ``DWELL``
     - Edge slot empty
     - Neighbour too close
     - Wrong offset passes a dwell
     - Extra verify dwell at the right offset
     - Right offset rejected
     - Search picks a wrong offset
     - Rejection per attempt
     - k
   * - 16
     - 0.36
     - 0.63
     - 1.8e-7
     - 0.85
     - 0.77
     - 0.39
     - 0.95
     - 266
   * - 24
     - 0.21
     - 0.47
     - 3.9e-7
     - 0.72
     - 0.53
     - 0.22
     - 0.78
     - 56
   * - 32
     - 0.13
     - 0.34
     - 5.6e-7
     - 0.57
     - 0.33
     - 0.13
     - 0.56
     - 24
   * - 48
     - 0.045
     - 0.17
     - 6.8e-7
     - 0.31
     - 0.097
     - 0.048
     - 0.22
     - 9
   * - 64
     - 0.016
     - 0.079
     - 5.7e-7
     - 0.15
     - 0.023
     - 0.018
     - 0.074
     - 5
   * - 96
     - 2.0e-3
     - 0.016
     - 2.4e-7
     - 0.032
     - 9.8e-4
     - 2.7e-3
     - 9.2e-3
     - 2
   * - 128
     - 2.6e-4
     - 3.0e-3
     - 7.2e-8
     - 6.4e-3
     - 4.0e-5
     - 4.4e-4
     - 1.6e-3
     - 2
   * - 256
     - 6.7e-8
     - 2.8e-6
     - 1.6e-10
     - < 5.5e-6
     - < 3.5e-10
     - < 3.2e-7
     - 6.7e-5
     - 1

A wrong offset next to the right one passes a verify dwell only when one
guard slot's background exceeds an edge data slot by the margin of 3
photons, so it reaches TRACK with odds below twice that column per attempt.
In the model no attempt at a ``DWELL`` of 48 or more reached TRACK at a wrong
offset. At shorter dwells a run of data slots that stayed empty can pass as
guard slots, and the model tracked a wrong offset in 2.3e-4, 1.1e-5 and
2.6e-7 of the attempts at 16, 24 and 32 symbols.

On random data you must therefore set ``DWELL`` to 64 symbols or more. The
shorter dwells are meant for a preamble that moves the pulse through the
data slots in turn with full counts of 3 photons, so that each edge slot
receives at least one pulse in every dwell. Such a preamble leaves no
neighbour too close and no offset with a tie, so the lane reaches TRACK after
exactly ``ceil(20/n) + 1`` dwells.

A tracking lane joins the groups at its next marker, which can come up to one
marker period later (151.5 us at the reset value of ``MARKER_PERIOD``).


Timing loop
===========

``timing_loop`` keeps the tracking lanes on slot phase with one common 32-bit
NCO and one phase accumulator per lane. A phase is two's complement with a
full scale of one slot, so it covers -0.5 to +0.5 slot. Lane i's phase
``p_i`` is cleared when the lane enters TRACK. From then on it moves with the
NCO and also by its own proportional correction, so it equals the NCO plus an
offset that follows the lane.

Lane error
----------

The measured offset m of a symbol only tells in which part of the slot the
pulse lies.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Measured offset
     - Interval that it allows (slot)
   * - m = 0
     - -1/4 to +1/4
   * - m > 0
     - +1/4 to +1/2 (open at +1/2)
   * - m < 0
     - -1/2 to -1/4

The lane error ``e_i`` is 0 while ``p_i`` lies inside the interval that m
allows. Outside it, ``e_i`` is the distance from ``p_i`` to the nearer end of
the interval, taken the short way round the slot. A phase near -0.5 slot with
m > 0 is therefore pushed across the half-slot point when the pulse has
wrapped, and the lane slips. The interval end is chosen from the top three
bits of ``p_i`` one cycle before the error is formed.

Filter
------

The errors of the tracking lanes that framed a symbol in a cycle add up to
E, and the lanes without one add 0. The filter works as follows, with
arithmetic shifts:

* When any lane delivered an error, ``integ += E >>> ki_shift``.
* In each core cycle, ``nco += doppler + integ + (E >>> kp_shift)``.
* In each core cycle, ``p_i += doppler + integ + ((E + e_i) >>> kp_shift)``.

``kp_shift`` and ``ki_shift`` come from ``LOOP_GAIN``. ``doppler`` is the
host's signed rate from ``DOPPLER_HI`` and ``DOPPLER_LO``, in phase per core
cycle. You write a pulse drift of r slots per second as
``r * 12 ns * 2**32``, about 51.5 per slot per second. A positive rate moves
the phase towards +0.5 slot.

The sums are kept as carry-save rows, and the accumulators let the carries
into bits 8, 16 and 24 wait one cycle, so that no carry runs through more
than a byte in a cycle. ``NCO_PHASE`` reads the top 16 bits of the NCO
without the waiting carries.

Slips
-----

A lane slips its live framing when its own wrap finder has seen the
transmitter wrap (see `Framing at a slip`_). While the framing shift is -1
the lane requests an advance slip and frames one 21-slot symbol, and while
it is +1 a retard slip and one 19-slot symbol. The slip is applied at the
next symbol decision, and it brings the shift back to 0 when the slipped
symbol reaches the finder. No request is made while the shift is tentative
(a wrap found on an edge pulse or by the sign alone, which a later symbol
may take back), or while the last decided symbol, or the one before it in
the finder's pipeline, is itself slipped, since that slip already clears
the shift. Each lane therefore follows its own pulses, whatever the rate of
the loop, and a lone lane whose pulses wrap at rate 0 slips at its wrap.
Slips are counted in ``LANE_SLIP_ADV`` and ``LANE_SLIP_RET``.

Release 1.2 slipped the lane when ``p_i`` crossed half a slot. After a long
hold at rate 0 the integrator keeps a residual rate, and a step to a slow
rate could drive ``p_i`` across half a slot against the drift. Release 1.3
still formed these requests, unread, because it was made on release 1.2's
layout, and release 2.0 removes them. ``p_i`` and the NCO track the pulses
as before, and ``NCO_PHASE`` shows the common phase.

Framing at a slip
-----------------

A lane slips when its wrap finder has seen the transmitter's 21- or 19-slot
symbol (its wrap), so the live framing is a slot off for the symbol in which
the wrap is found and for the symbol decided before the slip takes effect.
``slot_sync`` therefore frames each delivered symbol word by a shift of -1,
0 or +1 slot from the live framing, taken from the slips of the lane less
the wraps that it has seen. The shift of a symbol is set from the symbol
itself and can be corrected once by the next symbol, which is why each lane
keeps one symbol before it delivers it (`Keep of one symbol`_). The guard
slots of the symbols that the live framing puts a slot off are left out of
the guard test of TRACK.

A wrap is seen in the measured offsets. Before an advance wrap the pulses lie
late in their slots (m > 0), and after it they lie early (m < 0), and the
mirror holds for a retard wrap. A symbol whose pulse ties with a slot beside
it, or that has photons on both sides with m = 0, is not judged: one
background photon beside a pulse makes either, so such a symbol neither
arms the finder, finds or settles a wrap, nor clears the arming. A change of
sign without a symbol of the dead zone between (m = 0 with its decided slot
in 2 to 13) is a wrap, once three symbols of the first sign in a row have
armed the finder. After a wrap, a symbol of the other sign is a wrap back.

A wrap seen by the sign alone is tentative, because a background photon
beside a pulse of the dead zone gives that pulse a sign. The second judged
symbol of the same sign after it confirms it, since a background photon can
give the first one its sign too, and so does a pulse beside the data slots
on the side to which the wrap moved the pulses (guard slot 16 after an
advance wrap, the slot before data slot 0 after a retard wrap). A symbol of
m = 0 takes it back, an edge pulse included, since the pulses after a true
wrap lie more than a quarter slot off centre and show their neighbour
photon, and so does a symbol of the first sign, which would be a wrap back
at once. A symbol of the first sign shows the pulses still on that side, so
after it the finder stays armed for the same wrap, while a take-back by a
symbol of m = 0 ends the arming.

An edge pulse, in slot 0 or 15 of the live framing with no neighbour photon,
shows m = 0. A wrap found on an edge pulse is tentative, and the next
judged symbol settles it: a symbol of m = 0 takes it back, an edge pulse
included, and a symbol of either sign confirms it, as does a pulse beside
the data slots on the side to which the wrap moved the pulses. No slip is
requested while a wrap is tentative.

The finder also reads the sign of the host's rate. ``timing_loop`` forms it
from its registered ``DOPPLER``: positive at +0x600000 or more, negative at
-0x600000 or less, and none in between. The threshold is about 1/4096 slot
per slot, above a lane's own drift of up to 200 ppm, so that a lane whose
own offset drifts it against a slow rate is not held to the rate's
direction. A positive rate agrees with advance wraps and a negative one with
retard wraps. No edge pulse is taken as a wrap against the rate's sign, and
after a wrap an edge pulse that the rate's sign agrees with is a tentative
wrap back.

A symbol whose slot before data slot 0 or guard slot 16 holds more
photons than its data slots is not used for the sign; with the framing shift
at 0 it is a wrap toward that slot, both before a wrap and after one, so
that pulses that turn back across the edge are followed at once. The shift
and the state of the finder are cleared when the lane leaves TRACK, so a new
track starts with the live framing.

The loop supports a pulse drift of up to 1/800 slot per slot either way
(``DOPPLER`` from -32,212,255 to +32,212,255), and each lane's own drift of
up to 1/5000 slot per slot (200 ppm) beside it. At every step of the rate
between two of 0, 1/3200, 1/1600 and 1/800 slot per slot of one sign, or
between 0 and a rate of either sign, after a hold of 300 to 5,000 symbols at
the first rate, no lane slips against its drift or leaves the groups, and no
symbol is framed a slot off or erased, unless the step turns the lane's
pulses back. A lone lane whose pulses wrap at rate 0 slips at its own wraps
with no symbol off. These statements hold for the pulses of `Photon
statistics`_ without background photons, and not for a pulse beyond a
quarter slot that keeps fewer than two photons in its own slot.

A background photon can still frame a symbol a slot off, and the bounds below
do not cover it. At steps that keep the direction, one photon does so only
to the first symbol after a wrap with the photon opposite its neighbour
photon. That symbol is not judged, so it leaves at the shift from before
the wrap: its photons lie alike on either side of the wrap, so no receiver
can tell from them. Two background photons beside the pulses of the two
symbols that enter the dead zone leave the first of them a slot off, and
three confirm a false wrap, after which the lane stays a slot off until its
next wrap or its loss. In the cycle model with one background photon in
1,024 slots (run FM36 of ``runs/framing-background.rst``), the slow steps,
grids and walks framed 3,453 symbols off at steps that keep the direction
over 8,531,357 wraps of all steps, at most 3 in a lane from one step to the
next, and lost one lane, at a turn.

A step turns a lane's pulses back when the lane's next wrap goes the other
way from its last one: a reversal of the rate, or a rate of the other sign
after a hold at 0, or a lane whose own offset drifts it against a slow rate.
From such a step to the next step of the rate, a lane delivers at most
``TURN_FRAMING_BOUND`` = 1 symbol framed a slot off (decoded one slot early
or late) and at most ``TURN_ERASE_BOUND`` = 0 erased, and no lane slips
against its drift or leaves the groups. The bounds are taken from the cycle
model (`Bound at a turn`_), not proven. A turn with no symbol off is the aim,
and it is not reached.

Keep of one symbol
------------------

Each lane keeps its last framed symbol (36 bits, the slot before data slot
0, the 16 data slots and guard slot 16) until the finder has judged its next
symbol, and only then delivers it. If the next symbol takes back a
tentative wrap, found on an edge pulse or by the sign alone, the kept
symbol was framed while that wrap was open, and it leaves at the shift from
before the wrap. A wrap found on the next symbol does not move the kept
symbol. A kept pulse of m = 0 lies within a quarter slot of its centre, and
no pulse moves a quarter slot within one symbol at any rate of this
specification (at most 0.029 slot a symbol at 1/800 slot per slot and
200 ppm), so it has not wrapped. The shift of the kept symbol stays within
one slot each way.

The kept slots and the delivered word are written on the lane's symbol
strobe only, through a clock gate that the scan enable opens in shift. The
loop takes its error from the live symbol, ahead of the keep, so the loop
latency (`Loop latency`_) is unchanged. The keep delays every lane's data by
one symbol, 2 to 5 core cycles (mean 3.33, run FM35 of
``runs/framing-background.rst``), the same in every lane, so the deskew
buffer's range and alignment are unchanged. A lane that leaves TRACK drops its kept
symbol, so every track delivers one symbol fewer than it frames.

A tentative wrap can stay open for more than one symbol (up to 2 symbols
before it is taken back in run FM35), and a keep of one symbol mends only
the last of them. The symbols framed before that still leave at the
tentative offset, and they make up the bounds below.

Bound at a turn
---------------

The cycle model of the loop (``make framing-model-turn``, run FM35 of
``runs/framing-background.rst``, variant ``edge-back``, held to the RTL by
``make loop-trace``) ran every step between two of 0, +-1/3200, +-1/1600
and +-1/800 slot per slot after holds of 300 to 5,000 symbols, over
1,030,396 wraps with the lane clocks within 200 ppm and 580,977 with every
lane clock exact (0 ppm), and 64 random walks of 400 steps each at both,
which also hold lanes at 0 between rates of opposite sign. Its pulses carry
3 photons and the neighbour photon of `Photon statistics`_, and no
background.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Steps
     - Model (run FM35)
   * - Keeping the direction of every lane's wraps
     - 0 symbols off or erased, no lane lost, in every class
   * - Lone lane at rate 0, up to 200 ppm
     - 0 symbols off, a slip at every wrap
   * - Turning back, slow steps from 0
     - 2 symbols off, at most 1 in a lane from one step to the next
   * - Turning back, grid at 200 ppm
     - 156 symbols off, at most 1 in a lane from one step to the next
   * - Turning back, walks at 200 ppm
     - 662 symbols off, at most 1 in a lane from one step to the next
   * - Turning back, grid at 0 ppm
     - 121 symbols off, at most 1 in a lane from one step to the next
   * - Turning back, walks at 0 ppm
     - 730 symbols off, at most 1 in a lane from one step to the next
   * - Every turning class
     - No symbol erased, no lane lost, no slip against the drift

These are measured figures of the model. ``TURN_FRAMING_BOUND`` is the
largest of them, 1. The symbols off include the symbol between a wrap and a
wrap back at once, which the finder takes back as it takes back a false
wrap. The bench runs ``rate_reversals`` and ``rate_steps`` hold every step
that keeps a lane's direction to 0 symbols off and 0 erased, and every
turning step to the bounds that ``+turn_framing_bound`` and
``+turn_erase_bound`` give. With background photons the turning classes of
run FM36 framed up to 3 symbols off in a lane from one step to the next in
the grids and walks, and one lane 46 and then lost it in the walks at
0 ppm, where a background photon gave the symbol after a turn's edge pulse
the sign before it, besides the cases of `Framing at a slip`_.

Reacquisition
-------------

A lane that is reset, or whose pulses are lost and come back, acquires
again through SEARCH and VERIFY while its own clock offset keeps drifting
its pulses, and its finder starts again from a cleared state when it enters
TRACK. Early in the new track the finder can arm the wrong way and take the
first edge pulse of the dead zone as a wrap. The next judged symbol of the
dead zone takes it back, and the keep mends the symbol kept while it was
open. From the lane's entry into TRACK to the next step of the rate, or to
its next loss, a lane whose drift is up to 200 ppm delivers at most
``REACQUIRE_FRAMING_BOUND`` = 0 symbols framed a slot off and none erased.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Drift of the lane's clock
     - Model (run FM35)
   * - 50, 100 and 200 ppm either way (200 ppm is 1/5000 slot per slot)
     - 0 symbols off in 3,360 reacquisitions, none erased
   * - 0 ppm
     - 0 symbols off in 560 reacquisitions, none erased

In the model a lane is reset, or its pulses are blanked for 150 symbols, at
rate 0 and at the grid's rates. The model brings a lane back only on a whole
symbol with its pulses near the slot centre, and a lane brought back on or
just before a wrap starts a slot off and is lost again, with every finder
alike (``runs/framing-3.0.rst``, section Reacquisition in steady drift).
With one background photon in 1,024 slots (run FM36) the same
reacquisitions framed 109 symbols off at 50 to 200 ppm, at most 2 in a lane
after one, and 17 at 0 ppm, which the bound above does not cover.

Loop latency
------------

``LOOP_LATENCY_LIMIT`` bounds the loop. The count starts at the core edge at
which the first word that feeds an update is popped from the lane FIFO (the
word holding the slot before data slot 0). It ends at the edge at which that
update is in ``p_i``. A symbol's error needs 18 consecutive slots, which span
up to four words.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Core cycles
   * - First to last of four words popped
     - 4 (5)
   * - Last word into the lane's word window, symbol end found
     - 1
   * - Symbol slots selected from the window
     - 1
   * - Decided slot and measured offset registered
     - 1
   * - Register at the loop, interval end chosen
     - 1
   * - Lane error, sums and gain shift
     - 1
   * - Rate added
     - 1
   * - Lane phase
     - 1
   * - Total
     - 11 (12)

The first and last of four words are three lane periods apart, which is four
core cycles. A lane running 200 ppm slow, or a synchronizer that resolves
late, stretches this to five in a rare phase, which reaches but does not
exceed the limit. The count assumes that the front end presents a word in
each lane clock cycle, as *Crinoid-PPMRX interface*, section Lane words
describes. The registers at the loop and in the lane phases carry the long
wires between the loop and the four lane regions. The lane word's crossing
from its pin into the core domain comes before this count.

An assertion in ``timing_loop`` checks the bound in each simulation. It
counts the core cycles from the pop of the word that completes a symbol to
the update in ``p_i``, and adds 5 cycles for the first to last word, the
longest span in the table. A lane cycle without a word (``laneN_valid``
low) therefore adds nothing to the count, and a loop path one register
longer than the table fails the check at every symbol.


Sync marker
===========

The sync marker is 8 symbols whose decided slots are ``MARKER_SLOTS``.
``marker_detect`` delays the symbol stream by one register stage and flags
the symbol that completes a marker, which is when the lane's last eight
decided slots equal ``MARKER_SLOTS``. Markers found are counted in
``LANE_MARKERS``.

``MARKER_PERIOD`` is the number of symbols from one marker to the next. The
reset value is 3788, and tests can set shorter frames down to the minimum of
512. The minimum is at least 2 x ``RANGE_LIMIT`` (504), so that two lanes
within the deskew range of each other can pair their markers in one way
only (see `Initial alignment`_). While the lane tracks, ``marker_detect``
counts symbols since the last marker. When ``MARKER_PERIOD`` + 8 symbols pass
without one, it counts a missed marker in ``LANE_MISSED_MARKERS`` and
``EVENTS`` and restarts the count. The count also restarts when the lane
leaves TRACK. A missed marker does not change the alignment.


Lane alignment
==============

Each ``deskew_buffer`` writes each symbol word at its 8-bit write pointer
``wr_ptr``. When a symbol completes a marker, the buffer records its write
address as ``mk_addr`` and sets ``mk_valid``. A lane keeps one pending marker,
and a newer one replaces it. The occupancy of a lane is
``(wr_ptr - rd_ptr) mod 256``, the number of symbols written and not yet
read, which is its delay. ``LANE_OCCUPANCY`` reports it (0 while the lane is
not aligned). An aligned lane also has a floor, and its surplus is its
occupancy above the floor. Each lane counts the symbols it has written since
it entered TRACK, and a lane out of the groups keeps its place (see
`Kept place`_).

Initial alignment
-----------------

A lane that is not aligned runs its buffer as a delay line. Its pending
marker expires when ``wr_ptr - mk_addr`` reaches ``RANGE_LIMIT``, and if the
lane is tracking, the expiry sets its range bit in ``EVENTS``. While no lane
is aligned nothing is read and nothing enters the banks.

With no lane aligned, the initial alignment takes place when each tracking
lane has a pending marker (at least one lane), or when some pending marker is
``RANGE_LIMIT - MARKER_LENGTH`` symbols old. In the second case the lanes
that have a pending marker take part. Each lane that takes part sets
``rd_ptr`` to its ``mk_addr`` and becomes aligned. All of them take the same
surplus, the age of the youngest of their markers (``wr_ptr - mk_addr`` of
that lane) less ``FLOOR_MARGIN``. The lane with the youngest marker therefore
settles ``FLOOR_MARGIN`` symbols deep, as if its marker had just arrived, and
every other lane keeps its distance from it. Reads start once that lane has
written ``FLOOR_MARGIN`` more symbols. After an alignment by the age rule the
reads drain the excess of every lane once, at up to one group per cycle,
which is faster than any lane writes, so the first group carries the markers
and no symbol is lost. A lane that did not take part joins at its next
marker (see `Rejoin`_). The margin keeps the aligned lanes' markers pending a
little longer, so that a lane that is lost later finds them pending when its
own marker arrives.

The initial alignment never pairs markers of different frames, as long as
the lanes lie within the deskew range of each other. Markers of adjacent
frames in two lanes whose streams differ by D symbols, with D below
``RANGE_LIMIT``, arrive at least ``MARKER_PERIOD`` - D symbols apart, which
is more than 260 symbols at the minimum period. By then the older marker has
either expired at ``RANGE_LIMIT`` or reached ``RANGE_LIMIT -
MARKER_LENGTH`` and aligned its lanes by the age rule, a few cycles after
that age. Markers that are pending together therefore belong to one frame.

Group reads
-----------

A group is read when each aligned lane has a surplus of at least 1, no
alignment change or rebase is under way, and ``assembly`` can take the group.
All aligned lanes then read at ``rd_ptr`` together and advance ``rd_ptr`` by
one. Reads therefore run at the rate of the slowest aligned lane, and a
faster lane's occupancy grows while no symbol is skipped. A lane that reads
its pending marker clears ``mk_valid``. Lanes that are not aligned give an
erasure (a zero word) in each group. A group that carries the aligned lanes'
markers can wait for a marker that is late (see `Realignment`_ and
`Late return`_).

The floor keeps each lane's delay when another lane leaves the groups.
Without it the remaining lanes would drain, and a lane that lost lock could
not line up again. Because no occupancy falls below its floor, the place of
the lost lane is kept until it rejoins at its next marker. A lane whose clock
drifts while it is lost can come back later than its place allows, and the
other lanes' delays then grow to take it back.

Floor rebase
------------

A lane written faster than the others gains surplus between markers. After
each group that carries a marker, the floors are rebased. Each aligned lane
takes the surplus of the slowest aligned lane, which raises the floor of a
lane that drifted ahead. Drift thus becomes delay, and no lane can read ahead
when the lane that paced the reads drops out.

The slowest lane is the one with the smallest surplus. The write age of each
lane, the core cycles since its last write (0 to 3), tells apart lanes with
equal surpluses. A lane that wrote more recently than the slowest lane keeps
one symbol more, because without it that lane would pace the reads and add
delay at every wrap of the write phases. The slowest lane is found in
the cycle after the marker group is read, and the lanes apply the rebase in
the cycle after that, in which no group is read.

Alignment changes
-----------------

An initial alignment, a realignment or a rejoin waits until the lanes have
been quiet for five cycles, so that the registered marker distances and
frame predictions are current, and no group is read from the request until the change applies.
Initial alignment comes first, then realignment, then a rejoin.

Realignment
~~~~~~~~~~~

A marker group is checked against the marker of every aligned lane. When an
aligned lane's pending marker is due, that is ``rd_ptr`` has reached its
``mk_addr``, and another aligned lane has no pending marker, the reads are
held until each aligned lane has one. A lane whose stream lost symbols brings
its marker early and one that gained symbols brings it late, and the hold
lets both be measured. The hold ends as a Late return hold does, when a
marker is ``RANGE_LIMIT - MARKER_LENGTH`` symbols old or a lane reaches
``STALL_LIMIT``.

A hold can end before each aligned lane has a marker. The groups are counted
from the last marker group, and the aligned lanes' next markers are due at
the ``MARKER_PERIOD``-th group after it. A frame in which every aligned lane
missed its marker starts the count again at that group. If the markers that
are due came due at that group, the lanes without one have missed their
markers, and the read goes ahead as below. Markers due at any other group are
off the frame. Their lanes have lost or gained more symbols than the hold can
take back, and the other lanes' markers can no longer be measured within the
range, so these lanes leave the groups with a range error before the group is
read. They join again at their next marker if their delay is in range (see
`Rejoin`_).

The aligned lanes with a pending marker then form the set S, and each lane of
S has the distance ``d_i = (mk_addr_i - rd_ptr_i) mod 256``. One of two cases
applies:

* If each lane of S has d = 0, the markers line up and the read goes ahead.
  An aligned lane outside S has missed its marker. That is no measurement, so
  it keeps its alignment.
* Otherwise reads are held. The most common d among S, the larger on a tie,
  is taken as d*. Each lane of S with another d moves its ``rd_ptr`` to
  ``mk_addr - d*``. Its floor moves by the same step, but not below 0. A lane
  whose new occupancy would reach ``RANGE_LIMIT`` leaves the groups instead,
  with a range error. One realignment is counted in ``REALIGN_COUNT`` and
  ``EVENTS``.

Symbols removed from or added to one lane therefore give exactly one
realignment at the next marker, and one marker group, as long as a hold can
take them back. Beyond that reach the lane leaves the groups with a range
error instead, at its early marker if it lost them, or at its late marker,
which then comes due alone, if it gained them. A missed marker costs
a hold of up to about ``RANGE_LIMIT - MARKER_LENGTH`` symbol times less the
occupancy of the earliest aligned lane, after which the held groups follow
at up to one per cycle.

Rejoin
~~~~~~

A tracking lane j that is not aligned and has a pending marker rejoins while
an aligned lane has a pending marker of the same frame. With r the lowest
aligned lane that has a pending marker, it sets ``rd_ptr_j = mk_addr_j -
(mk_addr_r - rd_ptr_r)`` and becomes aligned. Its surplus is the one the
rebase would give it plus one symbol. With less, the lane could pace the
reads, and the next rebase would add the shortfall to every other lane's
delay. The rebase after its marker group then sets the exact value.

Lane j's marker is of lane r's frame when its predicted distance, its place
less the age of its marker, lies within ``MARKER_PERIOD_MIN`` / 2 (256)
symbols of ``mk_addr_r - rd_ptr_r``. Any other marker is not paired. One
whose frame's group has been read expires unpaired at ``RANGE_LIMIT``, with a
range error, and so does one whose frame the aligned lanes will not reach
within the range. A lane without a kept place pairs with lane r's pending
marker, as at the initial alignment. The prediction is ready two cycles
after the marker is written, and reads wait for it, so that lane r's marker
of that frame is still pending when it is ready.

The new occupancy must meet two conditions:

* It must lie below ``RANGE_LIMIT``. Otherwise the marker is discarded and a
  range error is flagged for lane j.
* It must reach back no further than the symbols that lane j has written
  since it entered TRACK, because older words are left from before a loss or
  a lane reset. Otherwise the marker is dropped without a flag and the lane
  waits for its next marker. The initial alignment follows the same rule.

Kept place
~~~~~~~~~~

A lane that leaves the groups keeps its place, the occupancy that it would
have if it had stayed. The place starts from its occupancy at the leave and
falls by one with each group read. It rises by one with each symbol that the
lane writes in TRACK, and out of TRACK by one for each 20 slots of the words
that the lane takes, at 8 slots a word. While a restart from
``lane_capture`` stands (a dropped word or a lane reset), the words are lost
although the front end keeps time, so 6 slots are counted for each core
cycle. A cycle with ``laneN_valid`` low carries no slots and counts no time,
so a front end that withholds words moves the lane's place back by the
symbols withheld.

A front end may also withhold its words through a lane reset, whose words
are neither taken nor seen (interface, Lane words). The symbol times
counted for lane resets since the leave are therefore kept apart as the
place's doubt. The lane may be that much further back than its place, and
the test of a late return allows for it (see `Late return`_).

The place is a signed 16-bit count. It is unknown until the lane first
leaves the groups, once no lane is aligned, and once the count leaves its
range, which takes about 1.3 ms of withheld words. Around a change in or out
of TRACK the count can be off by a few symbols, and a restart adds up to
200 ppm of its length. The rules allow ``PLACE_MARGIN`` (8) symbols for this.

Late return
~~~~~~~~~~~

A lane whose place has fallen behind the reads brings its marker after the
aligned lanes' markers are due, and the rule above cannot pair it. The group
that carries the aligned lanes' markers therefore waits while a returning
lane waits for its marker. A lane waits when all of these hold:

* It tracks, is not aligned and has no pending marker.
* It has been out of TRACK or out of the groups since its mark was last
  cleared. The mark is cleared when an alignment is applied to the lane,
  whether it joins or its marker is discarded, or when a marker group that
  waited for the lane is read. A returning lane therefore holds one marker
  group at most. A group that cannot wait leaves the mark, such as the first
  group after an alignment by the age rule, whose markers are old already.
* Its place is behind: at most ``PLACE_MARGIN`` plus its doubt and above
  -(``RANGE_LIMIT - MARKER_LENGTH``), or unknown. A lane that kept time
  through a long lane reset can therefore hold a group that it does not
  need, once. A lane with a larger place
  has written its symbol of the held group already, so its marker is
  pending or passed before the lane entered TRACK, and it joins at its next
  marker instead, without a hold. A lane further behind cannot arrive within
  a hold.

The hold ends when the lane's marker arrives and the lane rejoins by the rule
above, with a distance of 0, so that its marker is in the held group. It also
ends, one cycle late, when an aligned lane's pending marker is
``RANGE_LIMIT - MARKER_LENGTH`` symbols old or an aligned lane reaches
``STALL_LIMIT``.

While the reads wait, each aligned lane's occupancy grows by the same amount,
so their alignment is kept and no symbol is lost. The floors do not move. A
lane that rejoins comes back at a small occupancy, and the rebase after the
marker group raises the other floors, so the other lanes' delays grow by the
lane's lag behind its place. If the hold ends without the marker, the extra
occupancy drains once reads resume, and the late marker expires unpaired
with a range error. The lane then stays out of the groups, with a range
error at each of its markers, while its place stays out of reach. You start
a fresh alignment by clearing and setting ``CONTROL`` enable.

The hold can take back a place down to about -(``RANGE_LIMIT -
MARKER_LENGTH``) plus the occupancy of the earliest aligned lane.

Leaving the groups
------------------

An aligned lane whose occupancy reaches ``RANGE_LIMIT`` leaves the groups, and
its range error is flagged in ``EVENTS``. So does a lane whose marker came
due off the frame beyond a hold's reach (see `Realignment`_). A lane that leaves TRACK, or gets a
restart, leaves the groups, and drops its pending marker, within three core
cycles. The groups read meanwhile carry symbols framed in TRACK. When no lane
is aligned, nothing is read and the next alignment is an initial one.

A lane whose front end withholds its words stays in TRACK but writes
nothing, so it paces the reads and the other lanes fill up. An aligned lane
that has written no symbol for ``SILENT_LIMIT`` (128) core cycles is silent.
When another aligned lane reaches ``STALL_LIMIT`` while a lane is silent,
the silent lane leaves the groups with a range error and the reads go on.
Its place then falls behind by the words it withholds (see `Kept place`_).
A lane already within about 38 symbols of ``STALL_LIMIT`` when another lane
falls silent can reach ``RANGE_LIMIT`` first and leave with its own range
error.

Drift limit
-----------

Each lane is timed by its lane clock, and lanes whose rates differ by 400 ppm
drift apart by 10,000 symbols per second. Lockstep reads turn this drift into
occupancy in the faster lane. With 150 symbols of skew the earliest lane holds
about 150 symbols, which leaves about 100 symbols of spare range below
``RANGE_LIMIT``. When the earliest lane is also the fastest, this range lasts
about 10 ms at 400 ppm. The lane then leaves the groups with a range error,
because the lane that paces the reads keeps writing and is never silent. It
cannot rejoin while its delay stays out of range. You start a fresh
alignment by clearing and setting ``CONTROL`` enable.


Assembly and output
===================

A group is the four lane words from the deskew read registers and a marker
flag, which is set when an aligned lane read its marker. ``assembly`` writes
lane i to bank i, all at one address, so the four banks form one FIFO of 512
groups with 9-bit pointers and a wrap bit. A queue of four bank addresses
marks the groups that carry a marker.

The lane pipeline does not stall. Deskew reads pause while the banks are
full, counting the groups in flight. While they are paused, one group is read
and dropped whenever an aligned lane's occupancy reaches ``STALL_LIMIT``, and
the drop is counted in ``GROUP_DROP_COUNT`` and ``EVENTS``. ``STALL_LIMIT``
lies below ``RANGE_LIMIT``, so a long decoder stall drops groups and keeps the
alignment. With 150 symbols of skew the banks and the spare deskew range
together hold about 512 + 100 groups.

The banks are read through the read register at the bank read pins into a
four-entry output buffer, which is the output register and three entries
behind it. ``dec_valid``, ``dec_data``, ``dec_keep`` and ``dec_marker`` come
from the output register. A registered count of the groups owed to the
decoder, from bank read to transfer, paces the bank reads. A group is read
from the banks only while fewer than four are owed. ``dec_ready``
arrives late in the cycle, so it drives only the load enables of the buffer
and the choice of the next count. The port moves one group per cycle while
``dec_ready`` is high, and no group is lost or repeated under any pattern of
``dec_ready``. Bit i of ``dec_keep`` is the OR of lane i's word.


Register access
===============

``reg_port`` runs on ``reg_clk``. When ``reg_req`` is high, ``reg_ack`` is low
and no request is outstanding, it captures ``reg_write``, ``reg_addr`` and
``reg_wdata`` and pushes them (25 bits) into a two-entry request FIFO. ``csr``
pops the request, executes it in one or two core cycles and pushes a 16-bit
response (the read data, or 0 for a write) into the response FIFO. When the
response arrives, ``reg_port`` drives ``reg_rdata`` and raises ``reg_ack``,
which falls after ``reg_req`` falls. While ``reg_rst_n`` is low or the FIFOs
are stopped, no request is taken and ``reg_ack`` stays low.

The lanes and the timing loop each keep a registered copy of the settings
they use, so a written setting reaches them one core cycle after the write.

Two rules cover resets. If a core reset stops the request FIFO while a
request is outstanding, ``reg_port`` pushes the same request again when the
FIFO resumes, so the request is executed after the core reset and the host
sees one acknowledge. If the register domain is reset, ``csr`` discards the
request it holds and any response not yet pushed, in the cycle in which it
sees either register FIFO's core side stop, so no old response can answer a
later request.


Clock domains and crossings
===========================

The block has six clocks (``core_clk``, ``lane0_clk`` to ``lane3_clk`` and
``reg_clk``), asynchronous to each other. Their periods and sources are given
in *Crinoid-PPMRX integration*, section Clocks. The crossings follow the house
rules, which match "ASIC to FPGA porting in ten steps", Step 7 (CDC
analysis):

* A single bit crosses through ``sync_2ff``.
* A bus crosses through an ``async_fifo`` with Gray pointers. The block has
  six, one per lane and the request and response FIFOs of the register port.
* Each domain has one ``reset_sync``.
* Each crossing path is bounded by a maximum delay of 8 ns and a minimum
  delay of 0 ns, both with clock latency ignored, and so is each raw reset
  port in ``func``. The minimum makes the timer check each path into a
  synchronizer first stage, a FIFO word reader or a reset synchronizer
  against that flop's own hold or removal time.

"EDA tool notes", section 1.1 (timing constraints) uses clock groups and
false paths between asynchronous clocks and from asynchronous resets. The
block uses bounds instead, with no clock group or false path between its
clocks, so static timing still limits each crossing both ways. Each Gray pointer bus
must also keep its bit-to-bit arrival spread within 1.5 ns. Both figures lie
below the 12 ns core period, so a sampled pointer is at most one step
behind and is not torn.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - Functional periods
   * - ``shift``
     - 1
     - 1
     - All six clocks at 50 ns (20 MHz)

The clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``clock_gate``,
with SCE driven by ``scan_en``, so they are open during shift. While
``scan_mode`` is 1, a multiplexer in each ``reset_sync`` replaces both of its
outputs with the raw reset port, so the tester holds the flops out of reset.
The multiplexers are kit cells (``sky130_fd_sc_hd__mux2_1``), so synthesis
cannot fold the raw reset into the logic behind them, which would bypass the
synchronizer in functional mode. The scan
chains are described in *Crinoid-PPMRX integration*, section Scan.


Resets
======

The six resets (``core_rst_n``, ``lane0_rst_n`` to ``lane3_rst_n`` and
``reg_rst_n``) are active low, asserted asynchronously and released through
the domain's ``reset_sync``, as in "ASIC to FPGA porting in ten steps", Step 5
(reset synchronization). ``reset_sync`` has two outputs:

* ``rst_n`` comes from two flops with asynchronous clear. It asserts at once
  and releases after two clock edges. Ordinary logic uses it.
* ``rst_sync_n`` comes from two more flops fed from ``rst_n``, without
  asynchronous clear, so it asserts and releases two edges after ``rst_n``.
  It resets the flops that drive FIFO pointers, FIFO storage and the push
  and pop enables, and the logic that feeds them (the lane input register and
  the request capture in ``reg_port``). Its assertion is timed, so a reset
  cannot catch these flops in mid-change.

FIFO reset handshake
--------------------

Each side X of an ``async_fifo`` follows these rules with its peer Y:

* ``in_reset_X`` is the low state of X's ``rst_sync_n``. It crosses to Y
  through ``sync_2ff``.
* ``stop_X`` is ``in_reset_X`` or the synchronized ``in_reset_Y``. While it is
  high, X neither pushes nor pops and ignores the synchronized peer pointer.
* ``stopped_X``, the registered ``stop_X``, crosses to Y. It only
  acknowledges and does not stop Y.
* X clears its binary and Gray pointers while ``stop_X`` and the synchronized
  ``stopped_Y`` are both high. The storage is not cleared.
* X resumes when ``stop_X`` falls, which is when its reset has been
  released and it sees the peer's ``in_reset`` low.

Each FIFO gives its users ``wr_stop`` and ``rd_stop``, the stop of each side.

Effect of each reset
--------------------

A reset of one domain clears that domain, stops the FIFO sides that face it,
and leaves the other domains running. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During the reset
     - After the release
   * - ``laneN_rst_n``
     - Lane N's input register, FIFO lane side and drop count are cleared.
       Its words are neither taken nor counted. The FIFO's core side stops,
       so the lane restarts in SEARCH and leaves the groups, and its place
       in each group is an erasure. The other lanes go on.
     - The lane acquires again and rejoins at its next marker.
   * - ``core_rst_n``
     - All core logic returns to its reset state. Registers take their reset
       values, the lanes return to SEARCH, and the deskew buffers, banks and
       loop are emptied. The lane FIFOs' lane sides stop, so lane words are
       lost. ``reg_port`` keeps an outstanding request.
     - The outstanding request is executed. The lanes acquire and the first
       alignment is an initial one.
   * - ``reg_rst_n``
     - ``reg_port`` and the register side of both register FIFOs are
       cleared. ``csr`` discards its request and any unsent response. The
       registers in the core keep their values.
     - Requests are taken once both register FIFOs have resumed.

When several resets are asserted together, each domain behaves as above and
the block starts from its reset state. The order of their releases is free.

Minimum length
--------------

Each reset must be held for at least 500 ns with its clock and each peer
clock running. This length covers the slowest stop and acknowledge round trip
of the FIFO handshake, which is a core reset against a register FIFO, since
``reg_clk`` is the slowest clock.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step (core reset, register FIFO)
     - Time (ns)
   * - ``rst_sync_n`` falls (two core edges)
     - 24
   * - ``in_reset`` reaches the register side (up to three ``reg_clk`` edges)
     - 120
   * - Register side registers ``stopped``
     - 40
   * - ``stopped`` reaches the core side (up to three core edges)
     - 36
   * - Core side clears its pointers
     - 12
   * - Cleared Gray pointer reaches the register side (up to three edges)
     - 120
   * - Round trip
     - 352

A register reset alone takes about 325 ns by the same steps, and a lane
round trip is shorter because a lane clock is 2.5 times faster than
``reg_clk``. The 500 ns minimum leaves about 150 ns of margin, so both sides
have cleared and the cleared pointers have crossed before either side
resumes.


Overflow and error reporting
============================

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Condition
     - Effect
     - Counter
     - ``EVENTS`` bit
   * - Lane word arrives while its FIFO is full or stopped
     - Word dropped, lane restarts
     - ``LANE_WORD_DROPS`` (wraps)
     - 0 + N
   * - Aligned lane reaches ``RANGE_LIMIT``, a rejoin or realignment would
       be out of range, or a tracking lane's pending marker expires unpaired
     - Lane leaves the groups, or the marker is discarded
     -
     - 4 + N
   * - Aligned lane silent for ``SILENT_LIMIT`` core cycles while another
       aligned lane reaches ``STALL_LIMIT``
     - Silent lane leaves the groups
     -
     - 4 + N
   * - Lane enters LOST, or restarts from TRACK
     - Lane leaves the groups
     - ``LANE_LOSS_COUNT``
     - 8 + N
   * - Banks full and an aligned lane reaches ``STALL_LIMIT``
     - One group read and dropped
     - ``GROUP_DROP_COUNT``
     - 12
   * - Markers in different groups
     - Lanes realigned
     - ``REALIGN_COUNT``
     - 13
   * - No marker within ``MARKER_PERIOD`` + 8 symbols
     - None
     - ``LANE_MISSED_MARKERS``
     - 14 (any lane)
   * - Phase crosses +0.5 or -0.5 slot
     - 21- or 19-slot symbol
     - ``LANE_SLIP_ADV``, ``LANE_SLIP_RET``
     -
   * - Marker found
     -
     - ``LANE_MARKERS``
     -

The counters saturate except ``LANE_WORD_DROPS``. ``EVENTS`` and the register
behaviour are given in *Crinoid-PPMRX interface*, section Register map.


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Item
     - Size
     - Derivation
   * - Throughput
     - 1.2 symbols per core cycle
     - Each lane delivers 62.5 M words/s, which is 25 M symbols/s. Four
       lanes give 100 M symbols/s, and 100 / 83.33 = 1.2 per core cycle. The
       decoder port carries up to 4 per cycle.
   * - Lane FIFO
     - 8 words
     - The core pops faster than a lane pushes (62.5 / 83.33 = 0.75), so
       the FIFO holds only the words in flight. A word's write pointer takes
       up to 48 ns to cross and be popped, and the read pointer up to 48 ns
       to cross back, so about six words are in flight at most. Eight
       entries leave about two spare.
   * - Deskew buffer
     - 256 symbols (10.24 us)
     - 150 symbols of skew plus about 100 symbols of drift range, up to
       ``RANGE_LIMIT``. The 4 entries above ``RANGE_LIMIT`` flag a lane
       before its buffer can wrap.
   * - Stall margin
     - 4 symbols
     - ``STALL_LIMIT`` lies 4 below ``RANGE_LIMIT``, so a stall drops groups
       before a lane goes out of range.
   * - Minimum marker period
     - 512 symbols
     - At least 2 x ``RANGE_LIMIT`` (504), so that markers of adjacent frames
       in two lanes within the range arrive more than ``RANGE_LIMIT -
       MARKER_LENGTH`` symbols apart.
   * - Frame window
     - 256 symbols
     - Half the minimum marker period, so that the window around a predicted
       marker holds one frame of the aligned lanes. A kept place is off by
       at most ``PLACE_MARGIN`` (8) symbols.
   * - Kept place
     - 16 bits, signed
     - 32,767 symbols either way, or 1.3 ms of withheld words at 25 M
       symbols/s.
   * - Silent limit
     - 128 core cycles (1.54 us)
     - A lane that presents a word in each lane cycle writes a symbol every
       3.3 core cycles on average. A 21-slot symbol at the slowest lane clock
       takes 3.5 cycles, the crossing adds a cycle and a withheld lane cycle
       1.3, so a working lane writes within about 6 cycles. The limit is 20
       times that. The other lanes fill by a symbol in 3.3 cycles, so a lane
       that starts below about 210 symbols reaches ``STALL_LIMIT`` after the
       silent lane has been recognised.
   * - Banks
     - 512 groups (20.48 us)
     - 512 groups at 25 M groups/s absorb a decoder stall of 20.48 us before
       the deskew buffers start to fill.
   * - Decoder output buffer
     - 4 groups
     - The output register and three entries cover the four cycles from a
       bank read until the credit count sees the transfer, so the port moves
       one group per cycle.
   * - Marker queue
     - 4 entries
     - At the minimum ``MARKER_PERIOD`` of 512 symbols the banks hold at
       most two marker groups.
   * - Register FIFOs
     - 2 entries
     - The four-phase port has one request outstanding, and one entry is
       spare.
   * - Loop sums
     - 48 bits
     - The sum of four 32-bit errors needs 34 bits. The loop keeps its sums
       as two carry-save rows, each shifted on its own. A row 32 bits plus
       the largest shift (15) wide keeps the shifted sum right modulo 2**32,
       within one LSB.


Floorplan
=========

The core is a rectangle with its long side east-west, 1.40:1, sized for 45%
starting utilization. The first synthesis of the frozen RTL at five engines
gave 315,195 um2 of cells and 1,901,004 um2 of SRAM, so the core needs
4.92 mm2.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Figure
     - Value
     - Source
   * - Core
     - 2,623.84 x 1,874.08 um (689 rows)
     - ``flow/settings.tcl``
   * - Die, with a ring of about 10 um
     - 2,644.48 x 1,895.84 um, 5.01 mm2
     - At most 5.02 mm2
   * - Utilization at the floorplan
     - 45.6% with ten engines (341,033 um2 of cells)
     - ``make outline``

Each macro has signal pins on both horizontal edges (port 0 write pins on the
south edge and port 1 read pins on the north edge in orientation R0, on met4,
with met1 to met4 blocked over the macro), and a few address and select pins
on its west and east edges. Every macro edge with used pins needs a channel,
the outer ones too. A bank column of four 416.54 um macros leaves 207.9 um of
the core's height for its five channels, so each channel is sized from what
crosses it rather than given one width.

A channel must carry half the used pins of the two edges that face each
other, since the wires leave by both ends. A side channel also carries half
the pins of each edge beside it that faces the core edge, and the block pins
that enter it. Half of the tracks of the channel's two preferred layers
(met1 and met3 across, met2 and met4 along) are counted as free, and 5 um of
halo is added at each macro edge. ``flow/macros.tcl`` stops on a channel
that breaks this rule, and ``scripts/check_layout.tcl`` measures it again on
the placed layout.

The memories stand in two columns, the deskew SRAMs west of the centre and
the banks east of it, each with lane 0 at the north. Lanes 0 and 2 are in
orientation R0 and lanes 1 and 3 in MX, so that each channel serves like
ports: from the north, the read edge of lane 0, the write edges of lanes 0
and 1, the read edges of lanes 1 and 2, the write edges of lanes 2 and 3 and
the read edge of lane 3. Each read register is placed in the channel at its
macro's read pins, because the read gets half a cycle and ``dout`` may drive
only 27.6 fF (estimate, typical-only SRAM model). The spare height of a
column is shared among its channels in proportion to what the rule asks of
each, and the macros' top edges sit 0.8 um above a multiple of 6.9 um, where
their pins route on this kit.

.. list-table::
   :header-rows: 1
   :widths: 16 18 33 33

   * - Column
     - West edge, x (um)
     - Channels, north to south (um)
     - Rule, north to south (um)
   * - Deskew
     - 649.98
     - 48.76, 71.70, 64.80, 71.70, 27.12
     - 17.71, 29.04, 25.41, 29.04, 17.71
   * - Bank
     - 1,880.02
     - 34.96, 52.66, 45.76, 52.66, 21.88
     - 18.16, 28.13, 25.87, 28.13, 18.16

North and south rows of memories, with the logic band between them, also
meet the rule. Both arrangements were placed and routed from one netlist,
and the columns routed without overflow and with more slack and less wire
(``runs/floorplan-study.rst``).

The x values are die coordinates, and the core starts at x 10.12 um and
y 10.88 um. From west to east, the core holds these placement regions, each
a fence that other cells stay out of:

* Lane bands: four bands of equal height, lane 0 northmost to match the pins.
  Each band holds the lane's reset synchronizer and ``lane_capture`` within
  150 um of the west core edge, and its ``slot_sync`` and ``marker_detect``
  up to 560 um from that edge.
* Deskew column.
* Centre (x 1,180 to 1,820 um): ``timing_loop`` and ``skew_estimator`` in
  the 600 um around the vertical middle, at equal distance from the four
  lanes, and ``csr``, ``reg_port`` and the register reset synchronizer in the
  420 um above the south edge, near the register pins.
* Bank column.
* East strip (the 66 um east of the bank column): ``decoder_port`` by the
  ``dec_`` pins.

The rest of the logic, ``assembly`` and the deskew buffers' control among
it, is placed freely. The lane pins are on the west edge in lane order, the
scan ports on the west edge south of them, the decoder port on the east
edge with each lane's word level with its bank, the register port at the
middle of the south edge and ``core_clk`` and ``core_rst_n`` at its east end.

The power grid uses met1 rails, met4 vertical straps and met5 horizontal
straps, and the memories are joined to the met5 straps through met4. Signals
route on met1 to met4. The block is fed at the ends of its met5 straps on the
east and west edges, and IR analysis uses those points as its sources.

Spare cells
-----------

The block carries spare cells so that a later change of the logic can be
made in the metal layers alone, on the same base layers. Spares stand in
clusters, placed after global placement where the logic is, so that every
register and logic cell of the placement has a cluster within 150 um. A
cluster holds one tie cell (``conb_1``, named ``spare_<region>_tie<k>``),
one drive-4 gate of each kind (``inv_4``, ``buf_4``, ``nand2_4``,
``nor2_4``, ``and2_4``, ``or2_4``, ``mux2_4``, ``a21oi_4`` and
``o21ai_4``) and one scan flop (``sdfxtp_1``). The clusters round the lane
regions hold further ``buf_4``, ``and2_4``, ``nor2_4`` and ``nand2_4``
gates, so that every lane register reaches 8 buffers, 7 and2, 5 nor2, 3
nand2, an or2 and an inverter within 150 um. That is the size of release
1.3's change of one lane, whose loads lay within about 150 um of each
other, and a metal-only change must drive each new net from a spare with
no buffer added.

The cluster sites are planned on the global placement by
``flow/spare_sites.py``: a greedy cover of the placed cells, within 135 um
of each site to leave room for the cluster's width and legalization, then
the further lane gates, each where it brings the most lane registers still
short up by one. A cluster's flop takes the clock of most registers within
reach. A lane clock's flop stands only within the median distance of that
clock's registers from their centre, because a lane flop farther out adds
a level to the lane tree (release 1.2 put ``lane0_clk``'s mean insertion
242 ps above release 1.0's that way), so each lane has one lane-clock
spare flop and the other clusters of the lane regions carry ``core_clk``
flops, as ``slot_sync`` runs on ``core_clk`` there.

A spare is named ``spare_<region>_<n>``, and its cluster is the tie cell
that drives its inputs. Every functional input is tied low by the
cluster's tie, and gate outputs are left open. The spare gates and the tie
cells are kept from the repairs of the flow (dont_touch), so each keeps
its cell and connections, and only legalization moves it. The spare flops
are not, because the clock tree builder refuses a register that it may not
touch, and the stitcher and the scan enable tree must connect them, so the
flow's sizing may give a spare flop a stronger cell of the same function.

The spare flops are scan flops with ``SCE`` on ``scan_en``, stitched into
their clock's chains like any other register. With ``D`` tied and
``scan_en`` low, a spare flop feeds only the scan path, and the block's
function is unchanged. When you use a spare flop in a change, reconnect
its ``D`` only, and leave ``CLK``, ``SCE``, ``SCD`` and its scan output as
they are, so that the chains keep their order. The hand-off view
``views/ppmrx_spare_cells.txt`` lists each spare's cell, region, cluster,
place, tie cell and clock. ``make spare-reach`` counts the free spares of
each kind within 150 um of every register and logic cell and fails where a
region falls short.


Clocking
========

``core_clk`` enters at the southeast corner, while most flops and the deskew
macros lie to the west. Its tree is rooted on the pin side, in the east
strip, with a trunk that climbs to the middle of the core and runs west to
the lane regions. The trunk buffers are
placed by script on a non-default-rule route, so that no path doubles back.
The worst path is about 4.4 mm, about 3.4 ns of insertion at ss with derate
against the specification's 4.0 ns. A tree rooted at the flop centroid would
double back to the sinks near the pin and was estimated at about 4.1 ns. Both
figures are estimates made before placement. The
skew limit is 0.7 ns. The SRAM clock pins are on the same tree as the
registers.

Each lane clock tree stays inside its lane region, with a design target of
about 1.5 ns of insertion at ss against the specification's 3.0 ns and a skew
limit of 0.5 ns. The target is lower than the limit because lane inputs are
timed from the clock edge at the pin. At 3.0 ns of insertion the lane inputs
would miss hold by about 0.8 ns at ss, and delay is added on the lane inputs
where hold still needs it. The ``reg_clk`` tree serves the south region.

Sign-off holds the registers on each port's paths within 300 ps of their mean
clock arrival, which is tighter than the skew limits, so those registers form
a balanced leaf group per port.


Estimates
=========

The SRAM macros have a typical-only timing model, and the figures that rest
on it are estimates: the half-cycle read, the 27.6 fF ``dout`` load, and the
clock insertion figures that include the SRAM clock pins. The clock tree
figures predate placement. Run results are kept with their run records in
``runs/``.
