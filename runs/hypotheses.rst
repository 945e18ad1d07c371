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
