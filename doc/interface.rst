=======================
Crinoid-PPMRX interface
=======================

The four lanes of ``ppmrx`` enter on the west edge in lane order, lane 0
northmost, with the scan ports south of them. The decoder port leaves on the
east edge. The register port and ``core_clk`` are on the south edge, with
``core_clk`` at its east end. In this document N stands for
a lane number from 0 to 3, and all resets are active low.


Ports
=====

The module header lists the ports in this order: core, lanes 0 to 3,
decoder, register, scan.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 14 49

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset
   * - ``laneN_clk``
     - in
     - 1
     -
     - Slot clock forwarded by lane N's front end
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - Lane N reset
   * - ``laneN_data``
     - in
     - 16
     - ``laneN_clk``
     - Lane word, eight 2-bit slot counts
   * - ``laneN_valid``
     - in
     - 1
     - ``laneN_clk``
     - A word is present in this lane clock cycle
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - A group is offered
   * - ``dec_ready``
     - in
     - 1
     - ``core_clk``
     - The decoder takes the group offered
   * - ``dec_data``
     - out
     - 128
     - ``core_clk``
     - Symbol word of lane i in bits [32i+31:32i]
   * - ``dec_keep``
     - out
     - 4
     - ``core_clk``
     - Bit i set when lane i carries a symbol, clear for an erasure
   * - ``dec_marker``
     - out
     - 1
     - ``core_clk``
     - The group holds the last marker symbol of the aligned lanes
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Register address
   * - ``reg_wdata``
     - in
     - 16
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 13
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 13
     -
     - Scan chain outputs, tied low in the RTL until the chains are stitched

The port budgets are given in *Crinoid-PPMRX integration*, section Port
budgets.


Lane words
==========

A front end presents one word per lane clock cycle, with ``laneN_valid``
high. The slot stream of a lane is the sequence of its valid words, so a
cycle with ``laneN_valid`` low carries no slots and leaves no gap in the
stream. Withheld words delay the lane's stream against the
other lanes. While the lane is aligned, a front end that withholds its words
for more than 128 core cycles (1.54 us) can take the lane out of the groups,
and the lane joins again only if its delay can be taken back
(specification, sections Leaving the groups and Late return).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``laneN_data``
     - Content
   * - [2k+1:2k], k = 0 to 7
     - Photon count of slot k of the word (0 to 3), slot 0 earliest

The receiver finds the symbol boundaries within the stream.


Symbol words
============

Each symbol is delivered as one 32-bit word that holds its data slots. The
guard slots are not carried.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - [2k+1:2k], k = 0 to 15
     - Photon count of data slot k

The decided slot of a symbol is the index of its largest data-slot count, the
lowest index on a tie. An all-zero word is an erasure.

Near a slip of the lane the word is framed from the transmitter's wrap, one
slot away from the lane's live framing where the two differ, as
*Crinoid-PPMRX specification*, section Framing at a slip describes. After a
step of the rate that turns a lane's pulses back, the lane can deliver 1
word framed a slot off (``TURN_FRAMING_BOUND``), and after the lane is reset
or lost and acquired again, none (``REACQUIRE_FRAMING_BOUND``, section
Reacquisition of the specification). Such a word holds the slots from one
slot early or late. The lane replaces none of these words by zeros (``TURN_ERASE_BOUND`` = 0).

Each lane keeps one symbol until its next symbol has settled the kept
symbol's framing (specification, section Keep of one symbol). A symbol
therefore reaches the decoder port one symbol later than in release 2.0,
2 to 5 core cycles, and the delay is the same in every lane, so the lanes'
relative delay, the deskew buffer's range and the alignment are unchanged.
The last symbol that a lane frames before it leaves TRACK is not delivered.


Decoder port
============

The port is an ordinary valid/ready interface. A group is transferred at
each rising edge of ``core_clk`` at which ``dec_valid`` and ``dec_ready`` are
both high. While ``dec_valid`` is high and no transfer takes place,
``dec_data``, ``dec_keep`` and ``dec_marker`` hold their values and
``dec_valid`` stays high. ``dec_ready`` may change in any cycle, whether or
not ``dec_valid`` is high. While you hold ``dec_ready`` high and groups are
waiting, the port moves one group in every cycle.

``dec_data`` carries the symbol word of lane i in bits [32i+31:32i], and the
four words of a group are aligned symbols of the four lanes. Groups arrive in
symbol order. Bit i of ``dec_keep`` is the OR of lane i's word, so it is clear
for an erasure. An erasure is either a lane that is not aligned, or an
all-zero symbol, which is a word in which no data slot holds a photon. A
lane does not replace a symbol by zeros at a turn of the rate or after a
reacquisition. ``dec_marker`` is high with the group that holds the last
symbol of the aligned lanes' sync marker.

No group is lost or repeated under any pattern of ``dec_ready``. When the
decoder stalls for longer than the block can hold, whole groups are dropped
and counted in ``GROUP_DROP_COUNT``. ``dec_valid`` is low while the core is in
reset and until the first aligned group, and ``dec_data``, ``dec_keep`` and
``dec_marker`` are zero until then.

A group that carries a marker can wait for a marker that is late: an aligned
lane's marker after the lane's stream gained or lost symbols, or a missed
one, and the marker of a lane that comes back to TRACK behind its place. The
sections Realignment and Late return of *Crinoid-PPMRX specification*
describe both. No group arrives during the wait, which lasts at most about
``RANGE_LIMIT - MARKER_LENGTH`` symbol times (244 symbols, or 9.8 us). If the
lane rejoins, the groups go on at their usual rate, delayed by about the
wait. Otherwise the groups held back follow at up to one per cycle.


Register port
=============

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. A transfer runs in four steps:

#. The host drives ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``. It holds them stable until
   ``reg_ack`` rises.
#. The block executes the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high. For a write it
   holds 0.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host may raise ``reg_req`` again once
   ``reg_ack`` is low.

``reg_rdata`` has no defined value while ``reg_ack`` is low. A request that
the host raises while the port cannot take it (during ``reg_rst_n``, or while
a core reset stops the register FIFOs) waits, and it is taken once the port
resumes.


Register map
============

Registers are 16 bits wide at 8-bit addresses. Unmapped addresses read 0,
ignore writes and are acknowledged. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 70

   * - Access
     - Meaning
   * - RO
     - Read only. Writes are ignored.
   * - RW
     - Read and write.
   * - RW1C
     - Read. Writing 1 clears a bit, and writing 0 leaves it.
   * - RC
     - A read returns the value and clears it. Writes are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5052
     -
   * - 0x01
     - ``VERSION``
     - RO
     - 0x0300
     - [15:8] major, [7:0] minor release. Release 2.0 reads 0x0200,
       release 1.3 reads 0x0103, release 1.2 reads 0x0102, and releases 1.0
       and 1.1 read 0x0100.
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x0A01 (``HYPOTHESES`` = 10)
     - [0] enable, [12:8] engines in use. See below.
   * - 0x03
     - ``DWELL``
     - RW
     - 128
     - [9:0] symbols per dwell, stored even, minimum 16
   * - 0x04
     - ``MIN_PHOTONS``
     - RW
     - 64
     - [15:0] photon count that a dwell must reach
   * - 0x05
     - ``MARKER_PERIOD``
     - RW
     - 3788
     - [15:0] symbols from one marker to the next, minimum 512
   * - 0x06
     - ``DOPPLER_LO``
     - RW
     - 0
     - [15:0] write to the shadow, read of the committed rate [15:0]
   * - 0x07
     - ``DOPPLER_HI``
     - RW
     - 0
     - [15:0] write commits the rate, read of the committed rate [31:16]
   * - 0x08
     - ``LOOP_GAIN``
     - RW
     - 0x00C6
     - [3:0] ``kp_shift`` (6), [7:4] ``ki_shift`` (12)
   * - 0x09
     - ``LOCK_STATUS``
     - RO
     - 0
     - [2N+1:2N] state of lane N, [11:8] aligned lanes
   * - 0x0A
     - ``EVENTS``
     - RW1C
     - 0
     - Event flags. See below.
   * - 0x0B
     - ``REALIGN_COUNT``
     - RC
     - 0
     - [15:0] realignments, saturating
   * - 0x0C
     - ``GROUP_DROP_COUNT``
     - RC
     - 0
     - [15:0] dropped groups, saturating
   * - 0x0D
     - ``NCO_PHASE``
     - RO
     - 0
     - [15:0] top 16 bits of the NCO, up to 2^-8 slot low for one cycle
       while a carry is pending
   * - 0x10 + 8N
     - ``LANE_OFFSET``
     - RO
     - 0
     - [4:0] framing offset at the lane's last entry into TRACK
   * - 0x11 + 8N
     - ``LANE_OCCUPANCY``
     - RO
     - 0
     - [8:0] deskew occupancy in symbols, 0 while not aligned
   * - 0x12 + 8N
     - ``LANE_WORD_DROPS``
     - RO
     - 0 (lane reset)
     - [7:0] words dropped, wrapping, cleared by ``laneN_rst_n`` only
   * - 0x13 + 8N
     - ``LANE_LOSS_COUNT``
     - RC
     - 0
     - [7:0] losses of lock, saturating
   * - 0x14 + 8N
     - ``LANE_SLIP_ADV``
     - RC
     - 0
     - [7:0] advance slips, saturating
   * - 0x15 + 8N
     - ``LANE_SLIP_RET``
     - RC
     - 0
     - [7:0] retard slips, saturating
   * - 0x16 + 8N
     - ``LANE_MISSED_MARKERS``
     - RC
     - 0
     - [7:0] missed markers, saturating
   * - 0x17 + 8N
     - ``LANE_MARKERS``
     - RC
     - 0
     - [7:0] markers found, saturating

The lane registers therefore sit at 0x10 to 0x17 for lane 0, 0x18 to 0x1F for
lane 1, 0x20 to 0x27 for lane 2 and 0x28 to 0x2F for lane 3. The reset values
are those after ``core_rst_n``, except ``LANE_WORD_DROPS``.

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - [0]
     - enable (reset 1). While it is 0 the lanes are held in search with
       their engines idle.
   * - [7:1]
     - Reserved
   * - [12:8]
     - Engines in use, n (reset ``HYPOTHESES``). Values below 4 store 4, and
       values above ``HYPOTHESES`` store ``HYPOTHESES``.
   * - [15:13]
     - Reserved

DWELL and MARKER_PERIOD
-----------------------

``DWELL`` stores bits [9:0] of the write with bit 0 cleared, and a result
below 16 stores 16. ``MARKER_PERIOD`` stores the written value, and a value
below 512 stores 512.

DOPPLER_LO and DOPPLER_HI
-------------------------

The Doppler rate is a signed 32-bit value in phase per core cycle, with a
full scale of one slot. A write to ``DOPPLER_LO`` goes to a shadow register
only. A write to ``DOPPLER_HI`` commits the written value and the shadow
together as the new rate, so the loop never uses half of a new rate. Reads of
both return the committed rate. You write ``DOPPLER_LO`` first, then
``DOPPLER_HI``.

LOCK_STATUS
-----------

Bits [2N+1:2N] give the state of lane N: 0 search, 1 verify, 2 track, 3 lost.
Bit 8 + N is set while lane N is aligned. It clears three core cycles after
lane N leaves TRACK, so a read can show the lane aligned in state 3 or 0.
The other bits are reserved.

EVENTS
------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Set when
   * - [N]
     - Lane N dropped a word
   * - [4 + N]
     - Lane N is out of range: its occupancy reached ``RANGE_LIMIT``, its
       rejoin or realignment would have been out of range, its pending
       marker expired unpaired while it tracked, its marker came due off
       the frame beyond a marker hold's reach, or it left the groups silent
       while another lane reached ``STALL_LIMIT``
   * - [8 + N]
     - Lane N lost lock
   * - [12]
     - A group was dropped
   * - [13]
     - The lanes were realigned
   * - [14]
     - A lane missed a marker
   * - [15]
     - Reserved

Each bit stays set until you clear it by writing 1.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register
or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Hardware event and a write of 1 to the same ``EVENTS`` bit, in one
       cycle
     - The bit stays set.
   * - Events of several lanes on bit 14 of ``EVENTS`` in one cycle
     - The bit is set once.
   * - Read of an RC counter and a new event in one cycle
     - The read returns the old value and the counter is left at 1.
   * - Event on a counter at its maximum
     - The counter stays at its maximum. ``LANE_WORD_DROPS`` wraps instead.
   * - Write to ``DOPPLER_LO`` without a write to ``DOPPLER_HI``
     - The rate is unchanged, and reads return the committed rate.
   * - Write to ``DOPPLER_HI`` without a new write to ``DOPPLER_LO``
     - The rate commits with the last shadow value, which is 0 after a core
       reset.
   * - Write to ``DWELL`` or the engine count while a lane searches or tracks
     - The lane uses the new value from its next search pass.
   * - Register request outstanding when ``core_rst_n`` is asserted
     - ``reg_port`` keeps the request and sends it again when the request
       FIFO resumes. It is executed once after the core reset, on the reset
       register values, and the host sees one acknowledge.
   * - ``reg_rst_n`` asserted while ``csr`` holds a request or an unsent
       response
     - ``csr`` discards both. ``reg_ack`` stays low during the reset, and no
       later request is answered with old data. If the host keeps
       ``reg_req`` high across the reset, the request is taken again after
       it and can be executed twice, so a read-clear then returns the count
       since the first execution.
   * - ``core_rst_n`` asserted after the response has reached ``reg_port``
     - The handshake completes normally, and the access took effect before
       the reset.
   * - ``core_rst_n`` and ``reg_rst_n`` asserted together
     - Both register FIFOs are cleared and no request survives.
   * - Request raised during ``reg_rst_n``, or while a core reset stops the
       register FIFOs
     - It is not taken and ``reg_ack`` stays low. It is taken once the port
       resumes, if the host still holds ``reg_req``.
   * - Lane words while the core is in reset
     - Words presented while ``core_rst_n`` is low, or within about 110 ns
       after it rises, are lost. Those that the lane side refuses while its
       FIFO is stopped are counted in ``LANE_WORD_DROPS``, so the count can
       differ slightly from the number of words lost. The word-drop bit of
       ``EVENTS`` may be set after the release, and you clear ``EVENTS``
       after a core reset before you rely on it.
   * - Lane words while the lane is in reset
     - They are neither taken nor counted. Words at the first five
       ``laneN_clk`` rising edges after ``laneN_rst_n`` rises may also be
       ignored. From the sixth edge on, each valid word is taken.
   * - Lane word when its FIFO is full
     - The word is dropped and counted, the ``EVENTS`` bit is set, and the
       lane restarts in search.
   * - ``dec_ready`` while the core is in reset
     - It is ignored and ``dec_valid`` stays low. A core reset discards the
       groups held in the banks and the output buffer.
