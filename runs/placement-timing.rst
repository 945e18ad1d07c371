Placed timing of the first netlists
===================================

Runs P1 and P2 placed the design at ``HYPOTHESES`` = 16 with the layout
stages 1 to 8, and timed it at ``ss_100C_1v60`` with placement parasitics,
ideal clocks, the functional constraints, 5% derates and the setup
uncertainty. Hold, other corners and routing were not run.

Cause
-----

P1 missed ``core_clk`` by 0.874 ns on 35 endpoints (total -9.75 ns). The
worst paths were:

* the lockstep read decision of the deskew buffers, which combined the four
  lanes' surpluses in one cycle across 1.5 mm of the die (43 cells, -0.87 ns),
* the search and verify tests in each ``slot_sync``, which read
  ``min_photons`` straight from ``csr`` over about 1.9 mm (-0.28 ns),
* the rate sum of ``timing_loop`` into the NCO and the lane phases, a ripple
  of seven full adders (-0.28 ns).

Fix
---

The floor rebase now takes the smallest surplus one cycle after the
comparison, and the group read is held in the cycle in which it applies.
Each lane and the loop keep registered copies of the static settings. The
loop adds its rate in a stage of its own, which takes its latency from 10 to
11 core cycles, within the limit of 12 that the loop's assertion checks.

Result
------

======  ==================  ===========  ==========  ======================
Run     Netlist             WNS (ns)     TNS (ns)    Failing core endpoints
======  ==================  ===========  ==========  ======================
P1      first, 16 engines   -0.874       -9.75       35
P2      after the fix       +0.428       0.000       0
======  ==================  ===========  ==========  ======================

After the fix the worst path runs from a deskew buffer's write flag to its
occupancy count (+0.263 ns at five engines, run P3)::

   Startpoint: u_lane_align.deskew[0].u_deskew_buffer.write_valid$_DFF_PN0_
   Endpoint: u_lane_align.deskew[0].u_deskew_buffer.occupancy_count[4]$_DFFE_PN0P_

The lane clocks kept 4.4 ns or more and ``reg_clk`` 3.1 ns.
