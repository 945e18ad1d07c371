Number of hypothesis engines
============================

``HYPOTHESES`` sets the size of the design within 4 to 16, and the
specification asks for the value that comes nearest 37,000 cells as
placed. Runs P3, P3-h6 and P3-h8 synthesized the RTL of commit 1197c77 with
5, 6 and 8 engines, placed each with stages 1 to 8, and counted the placed
cells without taps. The first synthesis at 16 engines (run P2) placed 44,488.

=========  =================  ============  =================
Engines    Synthesized cells  Placed cells  core_clk WNS (ns)
=========  =================  ============  =================
5          25,502             37,220        +0.263
6          26,073             38,038        +0.120
8          29,254             39,449        +1.081
16         32,784             44,488        +0.428
=========  =================  ============  =================

Each engine adds about 500 synthesized cells over the four lanes, and
placement adds about 46% at this size, most of it buffers from the repair
of slew, load and fanout (about 11,700 cells at 16 engines, of which 791 are
the ``scan_en`` tree). Four engines were not placed; by the same steps they
would give about 36,400 cells, so five
come nearest the target and ``HYPOTHESES`` is 5. With five engines a search
pass takes four dwells and no engine idles in any dwell.

The engine count alone does not explain the slack: the placer's result
moves by some tenths of a nanosecond between nearby netlists.

The RTL grew after this choice, through the fixes of the alignment and the
timing loop: run R1 synthesized 28,202 cells and placed 38,605. Five
engines stay, as chosen at the first synthesis.

New outline
-----------

The outline was cut to 45% starting utilization, placement stopped keeping
the buffers of its early timing repair, and the rejoin of a late lane
changed the RTL (runs/floorplan-study.rst, commit 5380ee3). All three
changed the placed count, so the choice was made again. Runs H5, H9, H10,
H11 and H12 synthesized the RTL of commit 5380ee3 with 5 to 12 engines and
placed each with stages 1 to 8 of that commit on the new outline.

=========  =================  ============  =================
Engines    Synthesized cells  Placed cells  core_clk WNS (ns)
=========  =================  ============  =================
5          26,612             32,494        +0.074
9          28,512             34,959        +0.096
10         30,838             37,099        -0.054
11         31,373             37,677        -0.014
12         31,928             38,281        -0.756
=========  =================  ============  =================

Ten engines come nearest 37,000, so ``HYPOTHESES`` is 10. A search pass
over the 20 offsets then takes two dwells, and every engine works in both.
The synthesized count moves by more than one engine's worth between nearby
netlists (five engines gave 28,225 cells before the rejoin change and
26,612 after it, though that change added 41 registers), so the placed
counts carry that much noise. The slack plays no part in the choice.

Release 1.1
-----------

Release 1.1 takes out the repair cells that release 1.0's layout added
without a measured cause (``runs/recovery.rst``), and synthesis runs at
high effort. With ten engines the same RTL, with its memory clocks gated,
now synthesizes to 29,225 cells and places 32,108 (stages 1 to 8 of run
REC11), against 30,838 and 37,099 for release 1.0. The count that chose
ten engines was an estimate of the design's size, and the engine count is
part of the released interface, so ``HYPOTHESES`` stays 10.
