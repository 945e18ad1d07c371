=============
Design review
=============

Crinoid-PPMRX is the four-lane PPM channel receiver described in
*Crinoid-PPMRX specification*. Its plan was reviewed before design work by
reviewers who had no part in it, working concrete cases through it.

Rows DR-1 to DR-17 come from that review, rows R2-1 to R2-5 from a second
review of the same plan, and rows F-1 onwards from what the first signed-off
layout (run F2) and its tests left weak. Rows RR-1 to RR-5 come from a
review of the release 1.1 plan, and rows A-1 onwards from the causes of
release 1.0's repair cells and power that ``runs/recovery.rst`` measured.
Rows RR2-1 to RR2-5 come from a review of the release 1.2 plan, and rows
B-1 onwards from what release 1.2's models, tests and layout found. Rows
RR3-1 to RR3-5 come from a review of the release 1.3 plan, and rows C-1
onwards from what release 1.3's model, tests and change found. Rows RR4-1
to RR4-5 come from a review of the release 2.0 plan, and rows D-1 onwards
from what release 2.0's layout and records found. Rows RR5-1 to RR5-5 come
from a review of the release 2.1 plan, and rows E-1 onwards from what its
model, trial and mappings found. Rows RR6-1 to RR6-5 come from a review of
the release 3.0 plan, and rows G-1 onwards from what release 3.0's model,
bench, spare plan and layouts found. The last column names what checks the fix: a bench run by its test name, the
layout check ``scripts/check_layout.tcl``, or a layout stage in ``flow/``.
Where no check exists yet, the row says so.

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
     - Every macro edge with used pins gets a channel sized from those pins
       and the tracks it offers, and the arrangement of the macros is chosen
       so that the outline keeps 45% starting utilization at 1.4:1. The
       first fix, five channels of at least 60 um with the columns setting
       the core height, started at 39.9% and was withdrawn (row F-1). The
       macros are oriented so that a channel serves like ports, and the read
       registers sit at the read pins.
     - The macro stage (``flow/macros.tcl``), which stops on a channel short
       of the rule, ``scripts/check_layout.tcl`` (memory order, channels and
       keep-outs), ``make outline`` and sign-off's ``die_area_um2`` goal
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
   * - F-1
     - Serious
     - The layout of run F2 started at 39.9% utilization on 5.65 mm2 of die,
       because the bank column of DR-6's first fix set the core height. The
       specification asks for 45% at about 1.4:1, at most 5.02 mm2 of die.
     - The core is 2,623.84 x 1,874.08 um, 45.6% at the floorplan, and each
       channel is sized by the pin rule. Columns and rows of memories were
       placed and routed from one netlist, and columns were kept for less
       overflow, more slack and less wire.
     - ``make outline`` (starting utilization, bad case
       ``outline_start_sparse.def``), sign-off's ``die_area_um2`` goal, and
       ``runs/floorplan-study.rst``
   * - F-2
     - Serious
     - A channel rule of a fixed 60 um could not serve 45%, and the layout
       check measured only that width.
     - The macro stage sizes each channel from the used pins of the edges
       that face it and the free tracks of its layers, and stops on a short
       one. The layout check measures every memory edge with pins against
       the same rule on the placed layout, by its own query.
     - ``scripts/check_layout.tcl`` (``channels``, bad case
       ``check_layout_narrow_channel.tcl``)
   * - F-3
     - Minor
     - Placement added 46% to the synthesized cells (25,502 to 37,220 in run
       P3), most of it buffers. Timing-driven placement kept the buffers of
       a repair made while the cells were still spread out, a fanout limit
       of 16 applied to every net, the legalizer pushed repair buffers out of
       the regions they served, and setup repair resized the whole design
       for one failing end.
     - Placement keeps its timing weights but not those buffers, no fanout
       limit is set, new buffers join the region they stand in, and setup
       repair changes only cells of failing paths. The same netlist placed
       as 34,002 cells instead of 39,432.
     - ``runs/floorplan-study.rst`` and the cell counts by reason in the
       sign-off run record (``scripts/buffer_report.py``)
   * - F-4
     - Minor
     - The constraints dropped the hold check (``set_false_path -hold``) of
       every synchronizer input, FIFO word and raw reset port, so no timer
       checked those paths from below.
     - Each is bounded by ``set_min_delay 0.0 -ignore_clock_latency`` beside
       its 8 ns maximum, in both modes, so hold and removal are checked and
       repaired. No clock group or false path remains between the clocks.
     - Sign-off's ``sdc``, ``constrained``, ``exceptions``, ``crossings`` and
       ``slack`` checks on the routed layout
   * - F-5
     - Minor
     - The scan stitcher and the layout check took synchronizer first
       stages from one rule on the netlist, so an error in that rule passed
       both. The rule missed 18 of the 108 first stages.
     - The layout check reads the first stages from the elaborated RTL
       (every ``sync_2ff`` and ``reset_sync`` instance) and fails when a
       chain ends on one, when the list is missing or short, or when the
       layout lacks a listed flop.
     - ``scripts/check_layout.tcl`` (``sync_list``, ``scan_chains``; bad
       cases ``check_layout_sync_chain_end.tcl`` and
       ``check_layout_sync_name_lost.tcl``)
   * - F-6
     - Serious
     - Lane 2, the latest lane, loses signal for 1 ms while its forwarded
       clock runs 200 ppm slow, then returns with the same optical skew. It
       comes back about five symbols later than before, after the aligned
       lanes' marker group has been read, so it never rejoins without a new
       initial alignment. The longest fade that rejoined was 600 us.
     - Each deskew buffer keeps the occupancy it had when its lane left. A
       returning lane whose marker is overdue holds the read of the marker
       group until its marker arrives, within the age limit of the initial
       alignment, and the rebase that follows keeps the other lanes' extra
       delay. The slow lane now rejoins after fades up to 24.6 ms and the
       fast one up to 48.8 ms.
     - ``test=fade``. A variant with the overdue test forced true also passes
       every run, so that gating is not yet covered by a test.
   * - F-7
     - Minor
     - A mutant that masks slot 9 in the search for the first full count of
       ``slot_sync`` survived every run. It needs full counts in slots 9
       and 10, slot 11 partly lit and the lane phase in the upper quarter of
       a slot, which no run reached.
     - A directed run parks the phase at 0.387 slot with a slow Doppler ramp
       and then sends 2,000 symbols with full counts in slots 9 and 10 and
       one photon in slot 11. A copy of the RTL with the mask fails it.
     - ``test=full_pair`` (run after ``test=doppler``); the sign-off mutant
       draw now catches the mutant
   * - F-8
     - Minor
     - Three mutants that leave an engine's clock gate open while the lane
       tracks survived, since the engines' sums restart at the next search
       and no port shows the gating that the specification requires.
     - A probe bound into each lane's ``slot_sync`` counts gated clock edges
       of every engine that the specification calls idle (above n in
       search, all but engine 0 in verify, all in track and lost, all while
       disabled) and fails on any. On the RTL every run gives 0 edges; with
       a gate held open in track a run gives about 125,000.
     - ``make engine-gate`` (bad case ``engine_gate_track_open.tcl``). The
       sign-off draw cannot see the probe, so the three mutants still count
       as survivors there.
   * - F-9
     - Minor
     - ``reg_port`` capturing the request on every cycle survived.
     - None. The held request is pushed only between capture and
       acknowledge, while the protocol holds the inputs stable, so no
       legal host sequence shows the difference.
     - Listed as unobservable in ``runs/mutants.rst``
   * - F-10
     - Minor
     - The Doppler run's window of misframed symbols around a transmitter
       wrap had been widened from two symbols to three without a derivation.
     - Derived from the loop: the dead-zone detector pulls the phase only at
       its interval ends, a quarter slot apart, by at most 5/64 of the
       offset a symbol, and the integrator (``KI_SHIFT`` 12) rings for
       hundreds of symbols. Slips land up to 4 symbols from a wrap in the
       bench and up to 5 in a cycle model of the loop, so two symbols is not
       the bound. The window is five symbols each side of a wrap, and the
       count per wrap was tightened from 5 to 4. The derivation stands
       beside the check.
     - ``test=doppler``. The specification gives no bound for misframed
       symbols near a slip, and a cycle model of the loop once reached 4
       over long drifts.
   * - F-11
     - Minor
     - Acquisition data swept the data slots in order, so no run fed random
       symbols through acquisition and tracking.
     - A seeded run sends random PPM symbols with 1 to 3 signal photons,
       one background photon in 1,024 slots, seeded skews, clocks within
       200 ppm and a random engine count, through acquisition, tracking and
       one realignment from a removed symbol. The sweep is kept.
     - ``test=random_traffic +seed=3`` (seeds 1 to 10 passed). With random
       slots during acquisition one seed locked a slot off and lost lock
       after its first tracking dwell, which the search rules allow.
   * - A-1
     - Serious
     - Setup repair on release 1.0 (run REL1-R) added 5,042 buffers. Every
       failing endpoint started at ``deskew[1].write_valid``, whose 609 um
       net crosses the memory columns, and ended at the deskew counters
       through 27 to 34 levels, and the buffers went on wires that the
       600 um cut had already split.
     - Setup repair sizes and swaps cells only, with a margin of 0.25 ns
       taken from the placed-against-routed slack of the 1,000 worst
       endpoints (1st percentile -0.232 ns) in place of a flat 0.5 ns.
     - ``make slack-correlation``, ``runs/recovery.rst``
   * - A-2
     - Serious
     - The platform's wire values lie near the kit's lowest RC rules, and
       sign-off extracts ss with the highest. On REL1-R's 200 longest nets
       placement read slew 1.23 times low at the median and 1.65 at the
       95th percentile, and the flat 20% margins and 600 um cut gave 4,954
       slew and 155 wire-length buffers.
     - Per-layer values fitted to sign-off's extraction of a trial routed
       without the cut (run CAL1-R) in ``flow/wire_rc.tcl``, margins of 10%
       from the fitted spread, no cut, drivers sized before buffering, and
       the slew ECO on the extracted layout.
     - ``scripts/wire_calibration.py``, sign-off check ``electrical``
   * - A-3
     - Minor
     - ``a222oi_1``, the only size of its kind, drives past the slew limit
       at ss, and the layout gave most of its 869 uses a buffer or two.
     - Synthesis leaves it unused and runs at high effort, which builds the
       netlist in 28,971 cells against 31,245.
     - The equivalence check of the synthesized netlist
   * - A-4
     - Minor
     - The 128 read data pins of the deskew memories load 27.6 fF each, and
       their registers were placed away from them, which took 128 load
       buffers.
     - Placement puts each read register beside its memory's read pin.
     - ``flow/global_place.tcl``
   * - A-5
     - Minor
     - Repair strung the ``scan_en`` net (874 buffers) and the reset nets
       (531) from small buffers, and setup repair shrank them further.
     - Placement builds each net of over 200 loads, and ``scan_en`` and
       ``scan_mode``, as a tree of buf_16 over placement bins, kept from
       setup repair. The scan controls have the 50 ns of a shift cycle.
     - Sign-off check ``electrical`` with the scan controls free
   * - A-6
     - Serious
     - Sign-off charges each SRAM's clk0 and clk1 energy on every edge
       whether or not the port is selected. The memories took 31.4 mW of
       REL1-R's 80.4 mW power table, while on ``test=workload`` they are
       idle in most cycles.
     - Each SRAM port gets a kit clock gate, enabled by a read or write of
       that port and opened by ``scan_en`` (the write port also on a read),
       proven equivalent to release 1.0's RTL at every port (RR-5).
     - ``make sram-gate-proof``, the locked testbench, sign-off check
       ``power``
   * - A-7
     - Minor
     - The tap balance padded every tap to within a step of the latest, and
       a padded tap that overshot became the new latest, so the tree's mean
       insertion wandered by over 0.2 ns between nearby layouts.
     - The taps are padded, earliest first, until the registers' mean
       arrival reaches a fixed target derived from release 1.0 (RR-1).
     - ``make clock-targets``
   * - RR-1
     - Serious
     - Retuning the clock trees moves core_clk insertion by up to 0.2 ns at
       ss, while integration balanced the chip against release 1.0's mean
       arrivals (3.404, 1.935 and 1.304 ns at ss, tt and ff).
     - Each clock's insertion and each port group's mean arrival stay
       within 50 ps of release 1.0's at ss, tt and ff, and lane trees
       within 1.5 ns. The tree aims at a mean arrival derived from release
       1.0 (row A-7).
     - ``make clock-targets`` against ``scripts/clock_reference.csv``
   * - RR-2
     - Serious
     - Sign-off holds clock pins to 150 ps at tt while the flow loads only
       ss and ff, so a looser sink target fails a check that no stage sees.
     - The sink target is 150 ps through the measured ss-to-tt ratio
       (0.709) and routed increase (1.4%), less 5%: 0.19 ns.
     - ``make clock-slew``, sign-off check ``clocks``
   * - RR-3
     - Serious
     - Release 1.0 cut every net at 600 um, so its extraction holds no long
       net to calibrate on, and the router's timer reads long nets low and
       gives constant nets no slew.
     - The fit comes from a trial routed without the cut, binned by length;
       slew is judged after extraction with the scan controls' case
       analysis lifted (row A-2).
     - ``scripts/wire_calibration.py``, ``flow/eco.tcl``
   * - RR-4
     - Serious
     - Stitching by location reorders every chain on a new placement, and
       the LEF and Liberty carry no chain order.
     - Each chain's register order is the hand-off view
       ``views/ppmrx_scan_chains.txt`` with a rebuilt check, and the scan
       patterns must be generated again for release 1.1.
     - Sign-off check ``rebuilt``, ``make scan-shift``
   * - RR-5
     - Serious
     - Equivalence compares a netlist with the RTL it came from, so after an
       RTL edit it cannot show the edit harmless.
     - The one RTL edit (row A-6) stands on a sequential equivalence proof
       against release 1.0's RTL over every port, and the locked testbench
       runs on it.
     - ``make sram-gate-proof``, the locked testbench
   * - RR2-1
     - Serious
     - Late framing that looks back from a slip at the guard counts cannot
       mend it. An advance slip at symbol S with the 21-slot symbol at
       S + 4 leaves S + 1 to S + 4 framed a slot late, and a pulse moved by
       a late slip reaches a guard slot only from edge slot 15, so five held
       random symbols show nothing in 72% of late slips.
     - Each delivered word is framed -1, 0 or +1 slot from the live
       framing, by the lane's slips less the transmitter's wraps. A wrap is
       found where the measured offsets change sign with no dead-zone symbol
       between, so slips before and after the wrap are both mended, and no
       symbol is held back. The cycle model of the loop has early and late
       slips (``runs/framing-model.rst``).
     - ``test=doppler``, held at 0 symbols off a wrap, and ``make
       framing-model`` (run FM1)
   * - RR2-2
     - Serious
     - Engine e tests the base offset plus e, so in VERIFY the neighbours
       measure o + 1 and o + 2 and never o - 1. A true offset of 19 whose
       slot 0 stays empty for a dwell ties with 0, the tie takes 0, and
       VERIFY passes it one slot off.
     - VERIFY sets the base to o - 1 modulo 20 (19 below 0), engines 0, 1
       and 2 measure o - 1, o and o + 1, and the lane tracks at o only when
       engine 1 leads both neighbours by 3 photons.
     - ``test=acceptance,then=random_acquisition`` (offsets 0 and 19 in
       every acquisition), ``make random-acquisition`` (20 seeds), ``make
       acquisition-unit`` (4,000 acquisitions)
   * - RR2-3
     - Serious
     - A caught wrong offset costs a search pass plus the failed verify
       dwell, ceil(20/n) + 1 dwells, and at a dwell of 64 an empty edge slot
       in a neighbour makes VERIFY reject the right offset in 3 to 15% of
       verifies, so the released acquisition check would fail 12 to 48% of
       four-lane random runs.
     - A neighbour less than 3 photons from the centre gives one more
       verify dwell instead of a new pass. The specification's bound counts
       k rejections of ceil(20/n) + 2 dwells each, with k from the photon
       statistics beside it, and the bench counts the extra verify dwell
       explicitly.
     - ``make acquisition-model``, ``make acquisition-unit``, and the
       acquisition checks of ``test=missed_marker`` and
       ``test=random_acquisition``
   * - RR2-4
     - Serious
     - An obstruction on li1 to met4 over the whole outline covers all 286
       signal pins, and the router finds no access point on a pin covered
       on its own layer, so the chip cannot connect to the block.
     - The abstract obstructs li1 to met4 over the whole outline less each
       pin shape with one routing pitch of clearance on its own layer
       (0.46 um on met2, 0.68 um on met3).
     - ``make lef-compare`` against releases 1.0 and 1.1, with the cut-outs
       checked, and its bad cases ``lef_cutout_*``
   * - RR2-5
     - Serious
     - The scan swap turns every flip-flop, spares included, into a scan
       flip-flop, and the stitcher stops at a tied clock, so spares added
       after stitching fail the layout check and the chain check.
     - The spares are placed after global placement and before stitching.
       Spare flip-flops are scan flip-flops on their region's clock,
       stitched into that domain's chains, with their functional inputs
       tied, and the chain order view counts them.
     - ``make check-layout``, ``make scan-shift``, sign-off check
       ``rebuilt`` on ``views/ppmrx_spare_cells.txt``
   * - B-1
     - Serious
     - The loop sets an advance and a retard request when the phase crosses
       half a slot, dips back and crosses again. Both pending together
       cancel at the framing, so the lane is left a slot off. The cycle
       model found it.
     - Each lane's slip requests are one count from -1 to +1, so a crossing
       back takes back a request not yet applied.
     - ``make framing-model``, ``test=doppler``
   * - B-2
     - Minor
     - Release 1.1's cell area rose to 504,645 um2 while its count fell by
       8,063, because setup repair resized 10,961 cells, 9,951 of them
       larger, mostly on paths that already met, and the power recovery of
       run R11 was not carried into the flow.
     - After setup repair, each cell that it made larger goes back to its
       old size where more than 0.75 ns of setup slack runs through it, and
       a repair of the paths that then fail follows
       (``runs/area-1.2.rst``).
     - ``make cell-area``, sign-off checks ``size`` and ``record``
   * - B-3
     - Serious
     - Release 1.1's notes put the SRAM write gate's opening on reads down
       to the testbench's macro model. In the kit's netlist the write port
       registers its select on clk0 and keeps the word line and write
       drivers on while clk0 is low, so with clk0 parked after a write a
       read of that address meets a held write in the silicon too.
     - Each wrapper gives the write port one rising edge with ``csb0`` high
       after every write and no longer opens it on reads
       (``runs/sram-gate-1.2.rst``). This costs about 0.8 mW more than
       release 1.1's gate on the deskew memories.
     - ``make sram-gate-proof`` (with the assertion that no write is held)
       and the testbench's macro model
   * - B-4
     - Minor
     - The decoder port's three-entry skid arrays were read and written
       with 2-bit pointers that could index a fourth entry, and synthesis
       warned on every build.
     - The pointers wrap to 0 from 2, and an assertion keeps them below 3.
       Synthesis gives no warning.
     - ``make decoder-port-proof`` against release 1.1's port
   * - B-5
     - Minor
     - The core side learns of a lane reset only through the lane's reset
       synchronizer. A lane clock that stops within two lane clock edges of
       the reset leaves the lane tracking and stalls the group reads.
     - The integration notes require the clock to run for the whole
       minimum reset length before it stops.
     - ``test=lane_loss,then=stopped_clock``
   * - B-6
     - Minor
     - On random data, dwells under 64 symbols can hold runs of empty data
       slots that pass as guard slots, and the model tracked a wrong offset
       in 2.3e-4 of attempts at 16 symbols, whatever the margin.
     - The specification asks for a ``DWELL`` of 64 or more on random data
       and keeps shorter dwells for a swept preamble.
     - ``make acquisition-model``
   * - B-7
     - Minor
     - A variant with the hold of the marker group always allowed for a
       returning lane passed every run of release 1.1.
     - A lane returns early, before its place, and the run fails when a
       marker group waits for it.
     - ``test=missed_marker,then=early_return``
   * - B-8
     - Minor
     - The mutant that inverts ``phase_outside`` for three codes of the
       interval choice survived the control draws of release 1.1.
     - A step of the phase across half a slot must give exactly one slip
       ahead in each lane, and a step of one lane alone, with the others
       mid-slot, must move the NCO ahead.
     - ``test=registers,then=phase_step``, ``test=resets,then=lane_step``
   * - B-9
     - Minor
     - The mutant of the realignment vote's distance bit survived every
       draw, and the sign-off prover does not settle it.
     - A sequential proof from reset shows the mutant equal to the RTL at
       every output.
     - ``make vote-proof``
   * - B-10
     - Minor
     - The decision of the delivered slot, which feeds marker detection,
       left two mutants alive, since no run put counts of 1 and 3 beside a
       marker's slot.
     - Markers of 1 to 3 photons, with decoys that hold a stronger or an
       equal lower count beside the marker's slot in every data slot, must
       give every marker and no decoy in every lane.
     - ``test=random_traffic,then=marker_counts``
   * - B-11
     - Serious
     - A step of the rate from 0 to -1/1600 or -1/3200 slot per slot, after
       900 symbols at 0, sends one lane out of the groups in the bench, and
       the cycle model of the loop lets a lane slip against the drift after
       a long hold at 0. The integrator's residual rate leaves the phase at
       the far end of the dead zone.
     - None in release 1.2. The specification gives the model's figures for
       these steps, and the loop needs a change of its integrator or of its
       detector.
     - ``make slow-doppler``, which fails, as a listed miss
   * - B-12
     - Minor
     - A lone lane whose pulses wrap at rate 0 does not slip. Its phase
       creeps to about 0.496 slot and does not cross, and with pulses in the
       edge slots its guard photons send it to LOST.
     - None in release 1.2. No test holds a slip of one lane alone.
     - No check
   * - RR3-1
     - Serious
     - A lone lane whose pulses wrap at rate 0, with the other three still,
       must slip at its own wrap. A clear of the integrator on a host write
       never fires there, a bound on slips can only remove slips, and
       release 1.2 lets the lane's phase creep towards half a slot without
       crossing. No listed candidate makes it slip.
     - Slips come from the wrap that each lane's own wrap finder sees. The
       cycle model ran every candidate, the per-lane integrator among them,
       on the lone lane and the slow steps first (``runs/loop-model-1.3.rst``),
       and only the finder's slips make the lone lane slip.
     - ``test=registers,then=phase_step+lone_lane``
   * - RR3-2
     - Serious
     - A slip bounded by the sign of ``doppler + integ + e_i`` blocks
       nothing: inside the dead zone every error is 0, so after a step from
       0 to +1/1600 with a residual below -1/1600 the bound has the sign of
       the loop's own motion, and the retard slip against the drift passes.
     - No bound by the loop's sum is used. The framing no longer takes the
       loop's requests, so the integrator's residual cannot slip a lane.
     - ``test=reg_reset,then=lane_reset+rate_steps``
   * - RR3-3
     - Serious
     - Per-lane core_clk registers in ``slot_sync`` cannot be spares: the
       lane regions' spare flops are on the lane clocks, and the centre's
       lie 775 to 1,245 um away.
     - The change adds no register. Its in-flight test reads the lane's
       existing ``previous_length`` and stage-1 slip flags.
     - ``signoff run signoff/ppmrx_eco.toml`` (frozen, clocks)
   * - RR3-4
     - Serious
     - A used spare flop keeps its spare name, so a check that pairs
       registers by name fails a correct change.
     - The change uses no spare flop. The ECO still writes the pairing file
       (empty), and the equivalence step renames a paired spare in its copy
       of the netlist (``tools/pair_registers.tcl``).
     - ``make eco-equivalence``
   * - RR3-5
     - Serious
     - A change that places a cell where release 1.2 has fill removes a
       filler, which a [frozen] table that keeps the base layers and goals
       of zero cells added and removed reject.
     - ``signoff/ppmrx_eco.toml`` keeps pins, pin order, outline and clock
       tree, records the cells added and removed, and holds cells moved at
       0. The release notes say that the change is not metal-only.
     - ``signoff run signoff/ppmrx_eco.toml`` (frozen, goals)
   * - C-1
     - Serious
     - The cycle model of release 1.2 (run FM1) started the drift about ten
       cycles after the rate reached the loop, where the testbench starts it
       eight cycles before, and removed a slip whose request a crossing back
       had cancelled. Its bounds were not the RTL's, and that was the
       release 1.1 difference of 3.1 against 1.4 symbols off a wrap.
     - The model takes the bench's timing and the RTL's request rule, and
       ``make loop-trace`` holds it to the RTL symbol by symbol.
     - ``make loop-trace``
   * - C-2
     - Serious
     - After a slip that lands after the wrap, the live framing is a slot
       off for two symbols, and a data pulse in an edge slot then counts in
       the guard test of TRACK. At a constant 1/800 slot per slot three such
       pulses in one dwell of 64 symbols send a lane to LOST, about once in
       300 dwells, in release 1.2 as with slips from the finder alone.
     - The guard test leaves out words while the framing shift is other
       than 0.
     - ``test=reg_reset,then=lane_reset+rate_steps`` (5,000 symbols at
       1/800)
   * - C-3
     - Serious
     - The spare gates of the lane regions, drive 2 and up to 300 um from
       their loads, met setup through the change but left 35 of their nets
       over the 0.5 ns slew limit at ss.
     - The lane part of the change adds cells on filler sites beside their
       pins, behind a buffer on each register that it reads
       (``runs/eco-1.3.rst``). The change is not metal-only.
     - ``signoff run signoff/ppmrx_eco.toml`` (electrical)
   * - C-4
     - Serious
     - At a step that turns a lane's pulses back (a reversal of the rate,
       or a hold at 0 between rates of opposite sign), the first release
       1.3 finder kept the zone of the last wrap and missed a pulse beside
       the data slots at the next wrap, and confirmed a wrap found on an
       edge pulse by a further edge pulse. A symbol or more was framed a
       slot off, and rarely the lane left the groups (104 lanes lost in the
       model's grid).
     - The finder keeps an edge wrap tentative over a further edge pulse in
       the zone after the wrap, and after a wrap turns it back on a pulse
       beside the data slots with the shift at 0 (``eco/rtl.patch``). No
       lane is lost in the model, and the symbols off at a turn are bounded
       by ``TURN_FRAMING_BOUND`` = 6, the model's largest.
     - Run LM3, ``test=removed_symbol,then=deskew_range+rate_reversals``
       and ``test=reg_reset,then=lane_reset+rate_steps``
   * - C-5
     - Serious
     - The finder's next state of ``shift``, ``zone`` and ``tentative`` and
       the select of the delivered word arrive late at ss (0.16 to 0.65 ns
       of slack in release 1.2), so the change's first layout, with its
       logic after them, missed setup by 2.4 ns. The copies of the symbol
       registers then took lane 1's word select 0.07 ns short, and left
       register outputs just over the 0.5 ns slew limit.
     - Each register takes one gate after its late next state, fed by
       signals formed early from the registers. The word is not touched
       after its select: each bit's shift-0 leg reads a multiplexer of the
       turned symbol. A copy of lane 1's select gate drives its inverter
       alone, and registers near the slew limit are copied from their own
       inverters (``runs/eco-1.3.rst``).
     - ``make eco-layout`` (``eco_timing.log``), ``signoff run
       signoff/ppmrx_eco.toml`` (slack, electrical)
   * - C-6
     - Minor
     - The model's replay of ``test=reg_reset,then=lane_reset+rate_steps``
       delivered a symbol that the RTL does not, the first after the lane
       reset. The replay framed and delivered a lane's symbols while its lock
       state read TRACK, where ``slot_sync`` uses ``stay_track``, which is
       also low in the cycle in which the lane leaves TRACK (a restart or a
       failed guard test), so the RTL drops the symbol in stage 1 then.
       ``lane_loss`` showed the same line at a loss of lock.
     - Closed in release 2.0. The replay reads one cycle ahead and takes a
       lane that tracks in this cycle and not in the next as leaving TRACK
       in this one. Every line of the eleven runs of ``make loop-trace`` is
       equal, and of ``resets``, ``lane_reset``, ``lane_loss`` and ``fade``.
     - ``make loop-trace``
   * - C-7
     - Minor
     - Since the lanes frame from their own finders, a lane's loop phase
       reaches the outputs only through the common loop, and the bench's
       checks of words and slips no longer see a small fault in it. The
       mutant of bit 22 of ``a & b`` in lane 1's rows of the lane carry
       survived the draw of release 1.3.
     - Closed in release 2.0. The doppler test ends with rates that the
       still pulses do not have (2^-11, then 2^-12 slot per core cycle, then
       0), and ``NCO_PHASE`` must move only the way of each change, by at
       most half a slot and 1/8 slot more, and never 1/8 slot against it
       (``tb/rate_takeup_check.sv``). The RTL moves 0 to 1,125 counts
       against it over seeds 1 to 6. The mutant moves 40,036 against it and
       is caught by ``test=doppler,then=full_pair`` in sign-off's draw
       (mutants caught, all: 28 of 30).
     - ``signoff run signoff/ppmrx.toml`` (bench, mutants),
       ``tests/cases/bench_lane_rows_carry22.tcl``
   * - RR4-1
     - Serious
     - Marking every spare so that no stage sizes, buffers or removes it
       also marks the spare flops, and the tree builder stops on a flop that
       it may not touch, so the spare flops are left off the clock trees and
       the clock and chain checks fail.
     - The spare stage keeps the gates and the tie cells from every repair
       and leaves the flops free. It connects each flop's clock and scan
       enable when it places it, the stitcher chains it with its domain,
       and the spare view records its final master (61 sdfxtp_1, 4 sdfxtp_2
       and 5 sdfxtp_4 in REC21).
     - ``make clock-targets``, ``make scan-shift``, ``signoff run``
       (clocks, rebuilt)
   * - RR4-2
     - Serious
     - A lane-clock spare flop in every lane-region cluster spreads each
       lane tree over the lane strip. In release 1.2 one lane 0 spare flop
       150 um from the other lane registers added a tree level and put
       ``lane0_clk``'s mean insertion 242 ps above release 1.0's.
     - A lane clock's spare flop stands only within the median distance of
       that clock's registers from their centre, and the other clusters take
       ``core_clk`` or the clock of most registers within reach. Each lane
       has one lane-clock spare flop, and the lane clocks' mean insertions
       lie 32 ps below to 19 ps above release 1.0's at ss (REC21).
     - ``make clock-targets`` at ss, tt and ff
   * - RR4-3
     - Serious
     - A cluster holds one gate of a kind, so a check of the distance to the
       nearest spare passes with 3 to 5 clusters in reach while the sized
       change needs 8 buffers, 7 and2, 5 nor2 and 3 nand2 within about 150
       um of each other.
     - The clusters round the lane regions take further buf, and2, nor2
       and nand2 gates until every lane register reaches the mix within the
       planned 135 um. The spare reach check counts each kind within 150 um
       of every register against the mix and fails where a region falls
       short, and a trial change of that shape made of spares alone is timed
       and checked for slew (``runs/release-2.0.rst``).
     - ``make spare-reach``, ``make spare-reach-cases``
   * - RR4-4
     - Serious
     - The abstract comparison skipped every ANTENNA line, so an abstract
       whose pins' antenna figures changed still compared equal.
     - The comparison with release 1.3 holds pin shapes, obstructions and
       cut-outs equal, and ``make antenna-compare`` compares each pin's
       antenna figures with release 1.3's. 56 of 286 signal pins are worse,
       so the integration notes ask for the chip's antenna check to be run
       again.
     - ``make lef-compare``, ``make antenna-compare``,
       ``tests/cases/lef_antenna_metal_up.tcl``
   * - RR4-5
     - Serious
     - ``VERSION`` 0x0103 and 0x0200 differ in bits 0, 1, 8 and 9, so a
       proof that leaves ``VERSION`` out drops those bits of the read data
       path for every register, and a fault there passes.
     - ``make respin-equivalence`` builds release 1.3's patched RTL from
       its commit with ``VERSION_VALUE`` set to 0x0200 and proves release
       2.0's synthesized netlist equal to it at every port. With 0x0103 left
       in, the same proof fails at ``reg_rdata[0]``, on exactly bits 0, 1, 8
       and 9. The removed registers drive nothing, so their absence changes
       no port.
     - ``make respin-equivalence``, in CI
   * - D-1
     - Major
     - The spare plan cannot hold both its reach and its budget. Every lane
       register must reach the sized mix, 25 gates, within 150 um, and the
       lane regions cover about 1.05 mm2, so even a perfect covering needs
       about 18 full clusters there, and the rest of the block needs about
       40 plain ones, close to 1,000 cells before any margin.
     - Not fixed. Reach and mix are kept, and the count budget is missed:
       1,272 spares and ties in 70 clusters, 3.55% of the 35,799 placed
       cells in REC21, against 3%. Their area, 13,777 um2, is 2.87% of the
       standard-cell area and within the budget.
     - ``make spare-reach`` (prints the budget)
   * - D-2
     - Minor
     - The engine gate and SRAM clock probes named the bench's files by
       hand, so a new bench file broke ``make engine-gate``.
     - Every file list of the bench comes from ``design.json``.
     - ``make engine-gate``
   * - D-3
     - Minor
     - The synthesis stamp holds the file list and thread count of the
       command, so an equivalence run against another RTL, or with another
       thread count, synthesizes that RTL into ``build/syn`` in place of
       the block's.
     - ``make respin-equivalence`` keeps the block's synthesis as it is
       (``-o``), and thread counts are left at their defaults.
     - ``make respin-equivalence``
   * - D-4
     - Minor
     - The layout tool's own extraction differs from sign-off's: it adds
       about 0.13 fF a pin and 0.05 fF a via and reads met3 and met4 6% and
       12% light. On release 1.3's ECO this made its timing read +0.030 ns
       where sign-off read +0.354 ns. On release 2.0 it reads the worst
       setup 25 ps and the fast hold 20 ps optimistic.
     - The ECO timing script extracts the written DEF as sign-off does and
       agrees within 1 ps. The flow's stages still use the layout tool's
       extraction (``runs/correlation-2.0.rst``).
     - ``eco/timing.tcl``, ``make slack-correlation``
   * - D-5
     - Minor
     - On output ports with a reference pin, sign-off's timer reads setup
       0.26 ns better at ss and hold 0.10 ns better at ff than the flow's
       timer on the same parasitics, taking the reference pin's late
       arrival for setup and its early one for hold. Whether this is
       intended was not settled.
     - None. The flow's own figures, the more pessimistic, leave these
       ports at least 4.6 ns of setup and 0.15 ns of hold.
     - ``runs/correlation-2.0.rst``
   * - D-6
     - Major
     - The spare clusters are planned on the global placement, and the
       repair stages then add slew, capacitance and antenna buffers, most of
       them in the macro channels where no logic stood, and move some
       synthesized cells. On the routed layout of run REC21, 529 logic
       cells, mostly such buffers, and 2 registers of the free region (an
       inverter and an a21oi short) have no spare of some kind within 150
       um, so ``make spare-reach`` fails. Every lane register reaches the
       lane mix.
     - Open. Covering the cells short on REC20's layout took 42 more
       clusters, which the budget of row D-1 cannot hold. The check keeps
       every logic cell.
     - ``make spare-reach``
   * - D-7
     - Minor
     - Synthesis chose ``and2_0``, which the layout stages never use
       because its npc layer breaks rule npc.2 beside some neighbours, and
       one of them failed sign-off's DRC in run REC20 at (383.10, 281.28).
     - The scan swap stage replaces every synthesized ``and2_0`` by
       ``and2_1``, of the same size and pins.
     - ``signoff run`` (drc)
   * - D-8
     - Serious
     - Synthesis folded the constant D of two lane FIFOs' read reset
       synchronizers into the core reset, which reaches them through the
       core reset synchronizer's scan multiplexer, so the stitcher took
       their first stages for plain flops and ended chains 8 and 9 on them.
       Sign-off's crossings item failed in run REC20.
     - The stitcher traces a flop's D through buffers, inverters and a
       reset synchronizer's scan multiplexer, and finds 156 first stages in
       place of 144.
     - ``signoff run`` (crossings), ``make check-layout``
   * - RR5-1
     - Serious
     - The finder arms toward a wrap in the direction of the lane's last
       wrap, so "erase while tentative against the last wrap" never fires
       where a lane turns, while it fires on true wraps of a lane that has
       already turned. At a step from a rate to 0, lanes at 200 ppm both
       turn and keep direction, and one symbol cannot tell the two apart.
     - The cycle model counts symbols off and erased by step class
       (reversal, to 0, from 0, keeping direction, lone lane, reacquired)
       and compares 21 candidate variants, among them the host rate's sign against
       a wrap. Erasing while tentative erased up to about 13,000 symbols at
       steps that keep direction, and erasing on a rate change 81 to 103;
       the rate's sign (R), the side slots (S) and a wrap back after a wrap
       (P) keep them at 0 and lower the turn bound from 6 to 3
       (``runs/eco-2.1.rst``).
     - ``make framing-model-turn`` (runs TM1 to TM5)
   * - RR5-2
     - Serious
     - A register that remembers a lane's last wrap must sit on a spare
       flop without a reset, and a lane that reacquires in steady drift
       must not erase its first edge-pulse wrap. The model never lost a
       lane, and the trace replayed lane resets only at 0 ppm.
     - The model gains lanes reset or blanked and acquired again at up to
       200 ppm (``--reacquire``, ``--outages``), and the testbench patch
       adds ``reset_drift_ahead``, ``reset_drift_back``,
       ``loss_drift_ahead`` and ``loss_drift_back``, each followed by an
       edge-pulse wrap that keeps the lane's direction, with 0 off and 0
       erased. A register added by the change is written without a reset
       and cleared while the lane is out of TRACK (``--rate-delay``).
     - ``make framing-model-turn``, bench runs of ``eco/design.json``,
       ``tests/cases/bench_tentative_erased.tcl``,
       ``bench_tentative_live.tcl``
   * - RR5-3
     - Serious
     - An erasure zeroes the whole 32-bit word, 32 two-input gates a lane,
       and gating the framing select instead lands on the finder's latest
       logic. The reach check and the trial covered only release 1.3's
       25-cell shape.
     - The free and2 and mux2 spares within 150 um of each lane's 32 symbol
       register D pins, matched one to a pin, cover 26, 26, 24 and 32 bits,
       so every erasing candidate is rejected. The non-erasing candidates
       were mapped gate by gate onto each lane's proven nets and placed by
       an integer program under the net rule: RSP, S and R with the sign
       one cycle late do not fit, so release 2.1 is not made
       (``runs/eco-2.1.rst``, section Outcome).
     - Open: the SAT miters and placements of each lane's finder cone ran
       in the build folder and are not a committed check
   * - RR5-4
     - Serious
     - The change script reroutes each touched net whole, and one spare
       buffer of the nearest cluster after a weak driver put 14 pins over
       the slew limit in release 2.0's trial.
     - The trial was made again on release 2.0's released layout under the
       net rule and passed sign-off's slack and electrical items (run
       TR21). Its slews set the added wire per driver class: 100 um from a
       drive-1 output, 150 um from drive 2, 300 um from a spare buf_4,
       and2_4, or2_4 or nand2_4 and 80 um from a spare nor2_4.
     - ``make eco-layout ECO_CHANGE=eco/trial.tcl``, ``signoff run
       signoff/ppmrx.toml --only slack,electrical``
   * - RR5-5
     - Serious
     - The change uses lane spares that the reach check counts, and release
       2.0's spare reach, spare count and power cannot change in metal.
     - Power stays held to 101.8 mW and the reach check's failure, the
       spare count budget and power stay listed misses of release 2.0's
       base layers. No change was made on the layout, so no spares left
       per region were counted.
     - ``make eco-checks`` (spare-reach), when a change is made
   * - E-1
     - Serious
     - After a reset in steady drift at up to 200 ppm the finder can arm the
       wrong way and take the first edge pulse of the dead zone as a wrap.
       The model frames 133 symbols off in its reacquisitions at 200 ppm
       (at most 4 in a lane) and 27 at 0 ppm. The bench's runs, at 1/16000
       slot per slot and 0 ppm, do not show it.
     - Release 3.0 keeps one symbol a lane with RSP's finder: 2 off at 200
       ppm (at most 1 in a lane) and 0 at 0 ppm in the model (run FM10).
       The bench's ``far_reset_200``, ``far_loss_200`` and ``far_reset_0``
       rebuild the model's failing cases; release 2.0's RTL fails the first
       and the last with 3 off.
     - ``make framing-model-turn`` (reacquire), bench runs
       ``far_reset_200``, ``far_loss_200``, ``far_reset_0``
   * - E-2
     - Minor
     - The change script's timing of the changed pins left out paths that
       end at a used spare flop's data input, where the trial's worst hold
       of the layout lay (0.053 ns at ff).
     - The data inputs of used spare flops join the changed pins.
     - ``make eco-layout`` (``eco_timing.log``)
   * - E-3
     - Minor
     - Release 2.0's spare tie cells drive only their low output, so no
       spare input can be held high in metal: an and2 used as a buffer
       takes its signal on both inputs, and a mux2 cannot select a 1.
     - Release 3.0's tie cells give every cluster a low and a high net
       (``flow/spare_cells.tcl``, ``flow/spare_gates.tcl``).
     - ``make spare-reach`` (``spare_reach_tie_low_only.tsv`` fails)
   * - RR6-1
     - Serious
     - A keep of one symbol lets symbol k leave when k+1 is judged, but a
       tentative wrap is taken back up to 6 symbols later with release
       2.0's finder and 3 with RSP, so the earlier symbols still leave at
       the tentative offset.
     - The keep depth is a parameter of the model (``--keep``), which
       reports the tentative runs: taken back after up to 6 symbols with
       release 2.0's finder and 3 with RSP. A kept edge pulse just before a
       wrap found off an edge pulse is framed with that wrap
       (``--keep-back``). With a keep of 1, RSP frames at most 1 off a lane
       from one step to the next in the grid and 2 in the walks (FM10).
     - ``make framing-model-turn`` (runs FM2 to FM19,
       ``runs/framing-3.0.rst``)
   * - RR6-2
     - Serious
     - The area left under release 1.2's is about 8,700 um2, and a keep of
       several symbols or an erasing window costs more than that.
     - Every candidate was synthesized and its layout area projected
       before the choice. Keeps of 2 or more symbols and every erasing
       candidate exceed 475,495 um2 and were rejected; RSP with a keep of 1
       projects to 474,873 um2 with the scan swap of its 168 flops.
     - ``runs/framing-3.0.rst`` (section Data delay and cost)
   * - RR6-3
     - Serious
     - Release 2.0 is already over the power budget, and kept symbols and
       more spare flops add clock power.
     - Kept words are clocked through a gate on the symbol strobe, and
       every spare flop sits behind a clock gate whose enable is held by
       an enable flop with its data tied low, opened by the scan enable in
       shift. A gate over N spare flops saves 4.547 N - 4.021 uW at tt, so
       the flops share gates (up to 6 a gate within 350 um).
     - ``make clock-gate-model``, sign-off's power item
   * - RR6-4
     - Serious
     - The flow's routed timing used the router's own extraction and read
       release 2.0's worst path 25 ps optimistic, a full adder's inputs
       that share a signal were timed as switching together (53 ps), and
       repair worked on estimates 0.448 ns optimistic with default margins.
     - The routed stages extract the written DEF as sign-off does, the
       router times such inputs one by one (``tools/timer.tcl``), and on
       release 2.0's layout every endpoint among each timer's 20 worst
       agrees within 3 ps, the referenced output ports aside. Repair keeps
       0.41 ns of setup and 0.07 ns of hold, the measured spread.
     - ``make slack-correlation`` (``runs/correlation-3.0.rst``)
   * - RR6-5
     - Serious
     - A spare trial run on the released layout after the release cannot
       stop the release.
     - The trial runs on the release candidate's routed database before the
       release run, placed by the planning step (``make eco-trial-plan``)
       and checked with sign-off's slack and electrical items.
     - ``runs/spare-trial-3.0.rst``
   * - G-1
     - Major
     - The spare budget of 3% of the cells cannot hold a 150 um reach over
       the block (row D-1).
     - The budget moves from count to area: spares, clock gates, enable
       flops and ties at most 3% of the standard-cell area, with the count's
       share reported. Run S31: 2.91% of the area and 3.44% of the cells.
     - ``make spare-reach`` (``spare_reach_budget_area.tsv`` fails)
   * - G-2
     - Serious
     - A spare clock gate with its enable on a tie reads as a constant
       clock to the timer, whatever the scan enable, so every spare flop
       was unclocked in both modes and sign-off's constrained item found 61
       unconstrained scan inputs after them (run S30).
     - The gates' enable comes from an enable flop of each clock with its
       data tied low, so the gate is shut in function and the timer sees a
       clocked flop. Run S31 passes constrained, clocks, slack and
       electrical.
     - ``signoff run --only constrained,clocks``, ``make spare-reach``
       (``spare_reach_gate_tied.tsv`` fails)
   * - G-3
     - Major
     - Taps of weak drivers broke the slew limit in the trials on release
       2.0: logic cells of drive 0 or 1 gave up to 0.80 ns at one spare
       buffer's input 58 um away, and the finders' next-state drivers of
       lanes 1 and 3 are all of drive 0 or 1.
     - The planning step taps no logic cell of drive 0 or 1 and feeds a
       start net to one spare buffer or flop input. The change tier's
       targets are sized to drive 2 in the spare stage.
     - ``make eco-plan-cases`` (``eco_plan_lane3_side_confirm.py``,
       ``eco_plan_lane3_unbuffered.py``)
   * - G-4
     - Minor
     - The loop trace numbered symbol starts from the bench's stream
       origin, which does not move when a lane reset drops words from the
       lane FIFO, so it scored about 835 symbols of lane 3 off after its
       lane reset where the RTL framed them right.
     - The trace follows each word's slot through the FIFO pointers: the
       score falls to 0 with the same 225,224 symbols. The replay also
       takes the lanes' dwell and photon floor from the bench's writes.
     - ``make loop-trace`` (14 runs, 0 lines different)
   * - G-5
     - Minor
     - The model brings a lane back exactly on a symbol boundary, which the
       RTL reaches only with short dwells, so the bench's reacquisition
       runs use a dwell of 16 and a photon floor of 40 to reach the model's
       failing states.
     - Stated in the runs' comments and the record; no bench run covers a
       loss at 0 ppm on the far side of the dead zone.
     - Bench runs ``far_reset_200``, ``far_loss_200``, ``far_reset_0``
   * - G-6
     - Major
     - The change tier stands beside each lane's ``tentative`` and
       ``stage1_extract`` registers and their next-state drivers, but a
       change of the finder also moves the loads of its ``zone``,
       ``shift`` and ``arm_count`` registers. On the candidate layout of
       run C32 the trial's shape places in lanes 0 and 1 and at the loop,
       and not in lanes 2 and 3, whose zone and shift loads lie 87 to 192
       um from the nearest change-tier gate of the kind.
     - Open. The change tier's targets must take in the finder's other
       registers and the loads they drive, and the trial must place in
       every lane before the release.
     - ``make eco-trial-plan`` (``runs/spare-trial-3.0.rst``)
   * - G-7
     - Serious
     - Each enable flop's output net had the flop's own name, which the
       sign-off netlist reader cannot hold, so the parasitics, gate-level
       simulation, equivalence, structure, crossings and power items
       failed on run REC30's layout.
     - The enable nets are named ``NAME_q``. Run C32 passes those items.
     - ``signoff run`` (parasitics, equiv, gatesim)
   * - G-8
     - Minor
     - With the routed stages timed as sign-off extracts them, the slew
       ECO found 685 pins over its target and left 3 after three rounds,
       the worst 0.947 ns at ss against 0.5 ns (run REC30).
     - The ECO runs five rounds (685, 97, 36, 3, 0 in run C31).
     - ``signoff run`` (electrical)
   * - G-9
     - Minor
     - A drive-1 spare clock gate with no tree below it gave 171 ps of
       clock slew at tt at a spare flop 100 um away (run REC30, limit
       150 ps), and the core clock's mean insertion landed 81 ps over
       release 1.0's at ss.
     - Such gates take drive 2, and the tree aims 50 ps lower (3.14 ns in
       the flow's estimate).
     - ``signoff run`` (clocks), ``make clock-targets``
   * - G-10
     - Major
     - The standard-cell area with the spares aside is about 478,800 um2
       on the candidate layouts, over release 1.2's 475,495 um2: the new
       mechanism's synthesis adds 7,800 um2, the clock tree about 2,500
       um2 (the trees below the spare gates and the kept words' gates) and
       repair about 1,600 um2 (capacitance buffers at the deskew SRAMs'
       read pins, whose read registers stand farther away than in release
       2.0).
     - Open. The keep was chosen on a projection that held every other
       cost at release 2.0's (``runs/framing-3.0.rst``).
     - The flow's cell area report (``runs/area-3.0.rst``)
