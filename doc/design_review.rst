=============
Design review
=============

Crinoid-PPMRX is the four-lane PPM channel receiver described in
*Crinoid-PPMRX specification*. Its plan was reviewed before design work by
reviewers who had no part in it, working concrete cases through it.

Rows DR-1 to DR-17 come from that review, and rows R2-1 to R2-5 from a second
review of the same plan. The last column names what checks the fix: a bench
run by its test name, the layout check ``scripts/check_layout.tcl``, or a
layout stage in ``flow/``. Where no check exists yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 33 19

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Serious
     - The loop latency was counted from the last word of a symbol. An error
       needs 18 slots from four words, which leave the elastic buffer up to
       4 core cycles apart, so the stages gave 13 to 14 cycles from the
       first word, above the specification's 12.
     - The count starts at the first word that feeds an update. The stages
       give 11 cycles (12 with a late synchronizer), with a register at each
       end of the long wires. The crossing from the pin is stated
       separately.
     - The latency assertion in ``timing_loop``, active in every bench run,
       and ``test=doppler``
   * - DR-2
     - Serious
     - The NCO only produced whole-slot slips, and the early-late error did
       not depend on its state, so the loop was open. A 10 ppm Doppler rate
       slipped all lanes every 200 us and misframed each later symbol. One
       common slip also cannot serve lanes with different fixed offsets.
     - Closed loop. Each lane's error is the distance from its phase to the
       interval that its measured offset allows, and its phase follows the
       common NCO plus its own proportional correction. Each lane slips by
       itself, advance or retard, when its phase crosses half a slot, and
       ``slot_sync`` frames 19- and 21-slot symbols.
     - ``test=doppler``
   * - DR-3
     - Serious
     - Lanes clocked 400 ppm apart drift 1.5 symbols per codeword. Correcting
       one symbol per marker left a growing residue that overflowed small
       staging FIFOs after about 1.2 ms.
     - Deskew reads advance in lockstep after alignment, so drift becomes
       occupancy and no symbol is skipped. The drift limit is specified, and
       markers are checked each period, with a misalignment realigned and
       counted.
     - ``test=acceptance`` (two seeds), ``test=deskew_range``
   * - DR-4
     - Serious
     - A group waited for all four lanes. One lane in search or reset stalled
       the output, overflowed the other lanes' staging and left them
       misaligned, and the wait for the latest lane's first marker
       overflowed staging in the acceptance run.
     - The aligned lanes pace the groups, and a missing lane gives an
       erasure, shown on ``dec_keep``. A lane rejoins at a marker that lines
       up. Before the first alignment the deskew buffers run as delay lines
       and nothing enters the banks.
     - ``test=lane_loss``, ``test=acceptance`` (two seeds)
   * - DR-5
     - Serious
     - The acceptance run as planned lasted 150 symbols. It could not show an
       aligned group and exercised neither drift, realignment nor bank
       overflow.
     - The acceptance run covers acquisition with the fewest engines, the
       skew fill, at least three marker periods and a decoder stall longer
       than the banks hold. A directed run removes one symbol from one lane
       and expects one realignment. ``MARKER_PERIOD`` is a register so that
       tests can use short frames.
     - ``test=acceptance`` (two seeds), ``test=removed_symbol``
   * - DR-6
     - Serious
     - Each SRAM has signal pins on both horizontal edges, and a column had
       three channels for four macros. The end macros faced the core edge
       with 34 to 42 pins through 5 to 10 um, leaving no room for taps, read
       registers or rings. The bank column was taller than the core and
       narrower than the macro, and ``dout`` routed round a macro (about
       40 fF) broke its 27.6 fF limit.
     - Five channels of at least 60 um per column of four, with the columns
       allowed to set the core height. The macros are oriented so that a
       channel serves like ports, and the read registers sit at the read
       pins. The outline is derived from the first synthesis.
     - The floorplan and macro stages (``flow/floorplan.tcl``,
       ``flow/macros.tcl``), which stop on a channel under 60 um, and
       ``scripts/check_layout.tcl`` (outline, utilization, column order,
       orientations, channels and keep-outs)
   * - DR-7
     - Serious
     - A ``core_clk`` tree rooted at the flop centroid doubles back to the
       sinks near the southeast pin. Its clock path is about 5.5 mm, about
       4.1 ns at ss with derate, above the specification's 4.0 ns.
     - The tree is rooted on the pin side with a scripted trunk west to the
       lanes, for a worst path of about 4.4 mm and about 3.4 ns.
     - Stage ``9_cts`` builds the trunk, and ``make clock-targets`` measures
       3.603 ns of insertion and 0.407 ns of skew at ss (run F2).
   * - DR-8
     - Serious
     - A side's pointer, cleared by its reset, and the peer-in-reset flag
       crossed on separate synchronizers, so the peer could sample a torn or
       cleared pointer first and pop stale entries. A register reset
       replayed a write four requests old, and a core reset acknowledged the
       host with stale read data.
     - A side in reset stops and keeps its pointers, and clears them only
       after the peer acknowledges that it has stopped. A side that sees its
       peer in reset stops at once. Both resume after each sees the other out
       of reset, and the minimum reset length covers the round trip with
       ``reg_clk``.
     - ``test=resets``, ``test=lane_reset``
   * - DR-9
     - Serious
     - A register request in flight during a core reset was wiped from both
       FIFOs, and the host waited for an acknowledge that did not come.
     - ``reg_port`` keeps the request until its response arrives and sends
       it again after the core reset, where it is executed.
     - ``test=resets`` (request pending across a core reset)
   * - DR-10
     - Minor
     - At the 3.0 ns insertion limit a lane clock misses input hold by about
       0.8 ns at ss, because the words change 2.0 ns after the pin edge.
     - A design target of about 1.5 ns of lane insertion, with delay on the
       inputs where hold still needs it.
     - Lane insertion is 0.854 ns at ss, and sign-off's slack check finds
       hold met at ff in both modes (run F2).
   * - DR-11
     - Minor
     - Sign-off holds port registers within 300 ps of their mean clock
       arrival, tighter than the 0.5 ns and 0.7 ns skew limits.
     - The registers of each port form a balanced leaf group.
     - Sign-off's clocks check holds every port's registers within 300 ps
       of their mean at every corner (run F2).
   * - DR-12
     - Minor
     - A lane clock that stops without a reset leaves its FIFO write pointer
       stale across a core reset.
     - No change in the block, because a stopped clock cannot clear its
       domain. The front end must hold its lane reset while its clock is
       stopped, and each clock must run for the reset's minimum length, as
       *Crinoid-PPMRX integration*, section Resets requires.
     - ``test=resets`` holds each reset for its minimum length with the
       clocks running. Not yet covered: no run stops a clock.
   * - DR-13
     - Minor
     - An unsigned NCO carry fired on every cycle at a negative Doppler
       rate, and a one-cycle slip was lost on the quarter of core cycles
       without a word.
     - Signed slips, each held until ``slot_sync`` applies it (with DR-2).
     - ``test=doppler`` (both signs, wraps both ways)
   * - DR-14
     - Minor
     - With a base occupancy of 2, a deskew delay of 254 read the address
       being written and 255 aliased to 1.
     - A read needs an occupancy of at least 1, so the address read was
       written in an earlier cycle. A lane that reaches ``RANGE_LIMIT``
       leaves the groups with a range error and does not alias.
     - ``test=deskew_range``
   * - DR-15
     - Minor
     - In shift the reset bypass drives raw resets to every flop, which the
       reset crossing scheme fails.
     - The reset crossings are listed for ``func`` with a shift-only entry,
       and the shift constraints alone hold the reset ports inactive by case
       analysis.
     - Sign-off's crossings and slack checks pass in ``shift`` (run F2), and
       ``make scan-shift`` shifts a pattern through each of the thirteen
       chains.
   * - DR-16
     - Minor
     - ``ceil(20/H)`` dwells left engines idle in the last dwell for most H,
       so 8 engines took 3 dwells, like 7.
     - The offsets wrap, so each engine in use works in each dwell and the
       first offsets get a second measurement. The specification gives the
       dwells and acquisition time for each allowed count.
     - ``test=acceptance`` (two seeds, four engines in use)
   * - DR-17
     - Minor
     - A 32-bit symbol word has no room for a decided slot or a marker flag
       through the deskew SRAM.
     - Each lane keeps its marker position as a deskew write address in a
       register, and the decided slot is recomputed from the word where it
       is needed.
     - ``test=removed_symbol``, ``test=acceptance`` (``dec_marker``
       checked)
   * - R2-1
     - Serious
     - Lane 3 arrives 150 symbols after lanes 0 to 2, which hold about 150
       symbols each, and then loses lock. Reads advance whenever the others
       have a symbol, so they drain to about 2 symbols. When lane 3 relocks,
       its marker comes about 150 symbols after the matching markers have
       left, and it stays an erasure. Tests with little skew, or that drop an
       early lane, pass.
     - Each aligned lane has a floor at its delay, and reads do not take its
       occupancy below it. The floors are rebased at each marker group, so
       that drift becomes delay. The remaining lanes keep their delays, and
       the lost lane rejoins at its next marker onto symbols written since it
       relocked.
     - ``test=lane_loss`` (the latest lane is dropped and rejoins)
   * - R2-2
     - Serious
     - ``reg_rst_n`` asserts just before the ``reg_clk`` edge at which
       ``reg_port`` pushes a write. The request logic clears asynchronously
       while the FIFO keeps its storage and pointers, so the entry can hold a
       partly cleared address and a binary pointer can go from 011 to 111.
       The core can see the pointer before the stop and execute a wrong write
       that outlives the reset. Zero-delay simulation does not show it, and
       timing analysis does not time an asynchronous assertion.
     - The second output of ``reset_sync``, ``rst_sync_n``, asserts two edges
       after the reset, synchronously and timed. It resets the flops that
       drive FIFO pointers, storage and enables and the logic that feeds
       them.
     - The synchronous assertion of ``rst_sync_n`` in ``reset_sync`` covers
       the structure, and ``test=resets`` puts a reset at each step of a
       transfer between clocks. Zero-delay simulation cannot show the
       metastable capture. The ``rst_sync_n`` paths are timed on the routed
       layout by sign-off's slack check (run F2).
   * - R2-3
     - Serious
     - All lanes are aligned and noise hides one marker of lane 2, though no
       symbol is lost. Fewer than four markers leave together, so the lanes
       are realigned against a marker a codeword old, and lane 2 is erased or
       misplaced. At 5% missed markers per lane, 19% of marker periods are
       disturbed.
     - A missing marker is no measurement. Realignment happens only when
       markers are detected in different groups.
     - ``test=missed_marker``
   * - R2-4
     - Serious
     - The host reads register A, the core pops the request, and
       ``reg_rst_n`` asserts alone. ``csr`` holds the response and pushes it
       when the FIFO reopens. The host then reads B and gets A's data, and
       each later read is one behind.
     - ``csr`` discards its request and any unsent response in the cycle in
       which it sees a register FIFO's core side stop.
     - ``test=reg_reset`` (register reset with a read response held)
   * - R2-5
     - Serious
     - Each side sent one flag, stopped, meaning in reset or having seen the
       peer in reset. After a lane reset alone the lane still sees the core's
       flag, cannot tell it from a core reset and keeps its own set, which
       keeps the core's set. Neither side restarts, and power-up hangs the
       same way because the flags start set.
     - Two flags cross each way. ``in_reset`` depends only on the side's own
       reset and controls stopping and resuming. ``stopped`` only
       acknowledges and permits the pointer clear.
     - ``test=lane_reset`` (lane reset alone, the FIFO restarts) and
       ``test=resets``
