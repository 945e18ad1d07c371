Release 3.0: framing at a turn and after a reacquisition
========================================================

Each lane's wrap finder in ``slot_sync`` decides from the pulses of its
symbols when the transmitter has sent a 21- or 19-slot symbol, and shifts
the lane's framing by a slot. Where the pulses turn back, or where a lane
comes back into TRACK, the first pulse of the dead zone in an edge slot
looks exactly like the first symbol after a wrap. The finder then takes a
tentative wrap, and every symbol framed until it is taken back leaves a
slot off. Release 3.0 chooses how a lane frames its symbols at those
times on the cycle model (``scripts/framing_model.cpp``), with the aim of
0 symbols off at a turn and 0 after a reacquisition in steady drift at
200 ppm and at 0 ppm. This record gives the candidates, their figures per
step class, the data delay that each adds, the cause of the model's
symbols off after a reacquisition (review row E-1), and the cause of the
loop trace's 835 symbols of lane 3 off after its lane reset.

The model ranks release 2.0's finder with a keep of 6 symbols and the
kept edge pulses framed with the wrap that follows them (``keep6-back``)
first on symbols: 0 off at every turn and 0 after every reacquisition, at
200 ppm and at 0 ppm, for a data delay of 6 symbols (18 to 22 core
cycles). It does not fit the area budget, since a symbol of keep costs 144 bits
of registers over the four lanes, and release 3.0 takes RSP with a keep
of one symbol and the back rule (section Choice).

Candidates
----------

Every candidate runs on release 2.0's finder (``--metal-eco
--hold-tentative --post-guard``). RSP adds ``--turn-rate=edge
--turn-sides --turn-post`` and RMSP adds the memory of two wraps at rate
0 (``--turn-memory --memory-twice``), as release 2.1 modelled them
(``runs/eco-2.1.rst``). The options new in release 3.0:

=========================  ==================================================
Option                     Rule
=========================  ==================================================
``--keep=N``               each lane holds its last N framed symbols (36 bits
                           each) and delivers a symbol when N more have been
                           framed. A tentative wrap taken back while its
                           symbols are held moves them to the decided offset
``--keep-back``            a wrap found on a symbol that is not an edge pulse
                           (a change of the neighbour photon's side, or a
                           pulse beside the data slots) also frames the held
                           edge pulses just before it with the new offset
``--keep-erase``           a held symbol that leaves while its wrap is still
                           tentative is erased
``--erase-window=B,A``     every symbol framed from B core cycles before a
                           rate write at the loop to A cycles after it is
                           erased, with a keep deep enough to reach back B
``--restart-edge``         after a return to TRACK, no edge-pulse wrap is
                           taken before the first pulse of the dead zone
``--confirm-sign``         a tentative wrap is taken back by a pulse whose
                           neighbour photon is still on the near side
=========================  ==================================================

``--keep-back`` rests on the drift: a pulse cannot cross the dead zone,
half a slot, within one symbol at any rate of the specification (at most
0.029 slot a symbol at 1/800 and 200 ppm), so an edge pulse just before a wrap found by the
photons' side belongs after that wrap. The loop takes its error from
each symbol as it is framed, before the keep, so a keep delays the lane's
data and not the loop.

The model also reports the tentative wraps by the number of symbols
framed at their offset, taken back and confirmed apart (line
``tentative``), and the core cycles that a kept symbol waits (line
``delay``).

Runs
----

The full runs and FM14 were made on the model source with sha256
5e984ade.... FM17 to FM19 ran three side by side, each on 4 threads, on
the same source. The later change to the source touches only the replay
of a trace (the lanes' dwell and photon floor from the trace's register
writes), which no run of this table uses. FM12, FM13 and FM15 ran on earlier
states of it, before ``--keep-back`` and ``--confirm-sign`` were added,
with options that have not changed since. Every run, grid pair and walk
draws from its own seed, so the thread count does not change a figure.
The quick passes ran the eight runs of ``make framing-model-turn`` at
1,500 wraps a grid step, 16 walks of 200 steps and 10 outages, with the
target's options and seeds. The full runs are the target itself at run
LM3's sizes, one variant each, on 4 threads:

::

   make framing-model-turn MODEL_TURN_DIR=build/model30/FM5 \
     'MODEL_TURN_VARIANTS=$(filter rsp-keep2-back=%,$(MODEL_KEEP_VARIANTS))'

=====  ===========================================  =======================  ===========
Run    Variants                                     Build folder             Wall time
=====  ===========================================  =======================  ===========
FM2    ``release-2.0``                              ``build/model30/FM2``    9 min 30 s
FM3    ``keep4-back``                               ``build/model30/FM3``    9 min 52 s
FM4    ``rsp``                                      ``build/model30/FM4``    7 min 44 s
FM5    ``rsp-keep2-back``                           ``build/model30/FM5``    7 min 58 s
FM6    ``keep6-back``                               ``build/model30/FM6``    9 min 2 s
FM7    ``s-keep2-back``                             ``build/model30/FM7``    8 min 56 s
FM8    ``rsp-keep2``                                ``build/model30/FM8``    11 min 39 s
FM9    ``keep6``                                    ``build/model30/FM9``    11 min 25 s
FM10   ``rsp-keep1-back``                           ``build/model30/FM10``   6 min 24 s
FM11   ``rmsp-twice``                               ``build/model30/FM11``   5 min 59 s
FM12   quick pass, 17 variants                      ``build/model30/quick``  about 10 min
FM13   quick pass, 8 variants with ``--keep-back``  ``build/model30/quick``  about 5 min
FM14   quick pass, 10 variants                      ``build/model30/quick``  about 7 min
FM15   restart lists, release 2.0 and RSP           ``build/model30``        50 s
FM16   ``make loop-trace``, 11 runs                 ``build/trace30/all``    1 min 9 s
FM17   ``s-keep1-back``                             ``build/model30/K-*``    about 8 min
FM18   ``rmsp-keep1-back``                          ``build/model30/K-*``    about 8 min
FM19   ``keep1-back``                               ``build/model30/K-*``    about 8 min
FM20   ``make loop-trace``, 14 runs, release 3.0    ``build/loop-trace30``   about 2 min
=====  ===========================================  =======================  ===========

FM2, FM4 and FM11 give release 2.1's figures for release 2.0, RSP and
RMSP again exactly (release 2.0: 863 symbols off in the grid and 2,394 in
the walks at 200 ppm, 133 after the reacquisitions; RSP: 257, 616 and 19;
RMSP: 85, 401 and 19). A quick pass of ``rsp-keep2`` repeated through the
target (``make framing-model-turn MODEL_TURN_DIR=build/model30/check
MODEL_TURN_WRAPS=1500 MODEL_TURN_WALKS=16 MODEL_TURN_WALK_STEPS=200
MODEL_TURN_OUTAGES=10``, 1 min 25 s) gave FM12's figures in all eight
runs, and FM15's list of release 2.0 at 200 ppm came out the same from
the final source.

Quick passes
------------

The quick passes pruned the candidates that erase at steps that keep
direction or that gain nothing. Figures are symbols off at turns, with the
most in one lane from one step to the next in parentheses, then erased.
*Keep steps* gives the symbols off and erased at steps that keep each
lane's direction over all eight runs, and *Reacquired* the symbols off
after the reacquisitions at 200 ppm and at 0 ppm. In the names, *back* is
``--keep-back``, *erase open* ``--keep-erase``, *window 40/40*
``--erase-window=40,40``, *restart rule* ``--restart-edge`` and *sign*
``--confirm-sign`` (FM12 to FM14):

==========================  =========================  ==========================  ========================  =========================  ==========  =======================
Candidate                   Grid 200                   Walks 200                   Grid 0                    Walks 0                    Keep steps  Reacquired
==========================  =========================  ==========================  ========================  =========================  ==========  =======================
Release 2.0                 137 (4)                    321 (4)                     52 (3)                    254 (4)                    0 / 0       61 / 13
RSP                         38 (1)                     89 (2)                      16 (1)                    38 (2)                     0 / 0       8 / 0
RMSP, memory twice          13 (1)                     59 (2)                      16 (1)                    38 (2)                     0 / 0       8 / 0
Release 2.0, restart rule   137 (4)                    321 (4)                     52 (3)                    254 (4)                    0 / 0       13 / 2
RSP, restart rule           38 (1)                     89 (2)                      16 (1)                    38 (2)                     0 / 0       13 / 2
Keep 1                      74 (3)                     185 (3)                     26 (2)                    138 (3)                    0 / 0       17 / 4
Keep 3                      51 (2)                     139 (2)                     17 (2)                    106 (3)                    0 / 0       1 / 0
Keep 6                      49 (2)                     136 (2)                     17 (2)                    104 (3)                    0 / 0       0 / 0
Keep 8                      49 (2)                     136 (2)                     17 (2)                    104 (3)                    0 / 0       0 / 0
RSP, keep 1                 19 (1)                     49 (2)                      4 (1)                     23 (2)                     0 / 0       1 / 0
RSP, keep 2                 19 (1)                     46 (2)                      4 (1)                     23 (2)                     0 / 0       0 / 0
RSP, keep 3                 19 (1)                     46 (2)                      4 (1)                     23 (2)                     0 / 0       0 / 0
RSP, keep 4                 19 (1)                     46 (2)                      4 (1)                     23 (2)                     0 / 0       0 / 0
RMSP, keep 3                8 (1)                      31 (2)                      4 (1)                     23 (2)                     0 / 0       0 / 0
RSP, keep 1, erase open     19 (1), 352 erased (6)     46 (2), 1048 erased (5)     4 (1), 198 erased (3)     22 (1), 1034 erased (5)    0 / 3143    0 / 0 (256 / 44 erased)
RSP, keep 2, erase open     19 (1), 24 erased (3)      46 (2), 56 erased (2)       4 (1), 12 erased (1)      23 (2), 57 erased (2)      0 / 197     0 / 0 (18 / 4 erased)
RSP, keep 12, window 40/40  14 (1), 76312 erased (34)  15 (2), 179216 erased (35)  0 (0), 30039 erased (34)  0 (0), 152753 erased (35)  0 / 401789  0 / 0
Keep 2, back                7 (2)                      15 (2)                      1 (1)                     10 (2)                     0 / 0       3 / 0
Keep 3, back                2 (1)                      3 (1)                       0 (0)                     2 (1)                      0 / 0       1 / 0
Keep 4, back                0 (0)                      0 (0)                       0 (0)                     0 (0)                      0 / 0       0 / 0
Keep 5, back                0 (0)                      0 (0)                       0 (0)                     0 (0)                      0 / 0       0 / 0
Keep 6, back                0 (0)                      0 (0)                       0 (0)                     0 (0)                      0 / 0       0 / 0
RSP, keep 1, back           0 (0)                      11 (1)                      2 (1)                     4 (2)                      0 / 0       1 / 0
RSP, keep 2, back           0 (0)                      4 (1)                       2 (1)                     4 (2)                      0 / 0       0 / 0
RSP, keep 3, back           0 (0)                      4 (1)                       2 (1)                     4 (2)                      0 / 0       0 / 0
RMSP, keep 2, back          0 (0)                      4 (1)                       2 (1)                     4 (2)                      0 / 0       0 / 0
S, keep 1, back             5 (1)                      20 (2)                      4 (1)                     13 (2)                     0 / 0       2 / 0
S, keep 2, back             0 (0)                      1 (1)                       0 (0)                     2 (1)                      0 / 0       0 / 0
S, keep 3, back             0 (0)                      0 (0)                       0 (0)                     1 (1)                      0 / 0       0 / 0
RS, keep 2, back            0 (0)                      3 (1)                       1 (1)                     2 (1)                      0 / 0       0 / 0
RSP, sign                   38 (1)                     89 (2)                      16 (1)                    38 (2)                     0 / 0       8 / 0
RSP, keep 1, back, sign     0 (0)                      12 (1)                      1 (1)                     7 (1)                      0 / 0       1 / 0
RSP, keep 2, back, sign     0 (0)                      5 (1)                       1 (1)                     6 (1)                      0 / 0       0 / 0
S, keep 2, back, sign       0 (0)                      6 (1)                       1 (1)                     7 (1)                      0 / 0       0 / 0
Keep 6, back, sign          2 (2)                      5 (1)                       1 (1)                     6 (1)                      0 / 0       0 / 0
==========================  =========================  ==========================  ========================  =========================  ==========  =======================

Every erasing candidate fails the rules before its symbols are counted.
The window of ``--erase-window=40,40``, which covers the rate reaching
the loop from 16 cycles before to 32 after the drift changes plus the
framing stages, needs a keep of 12 symbols a lane and erases 34 symbols a
lane at every step, those that keep direction included. Erasing a symbol
that leaves while tentative erases at steps that keep direction with a
keep of 1 or 2, since most tentative wraps there are true wraps that are
confirmed later. ``--confirm-sign`` removes the offs of a lane whose phase
dips back across the dead zone's edge after a wrap back, but adds others
in the walks, and ``--restart-edge`` is treated below.

Full runs
---------

Symbols off at turns in LM3's sizes, with the most in one lane from one
turning step to the next in parentheses, and symbols off after the
reacquisitions at 200 ppm and at 0 ppm (most in one reacquisition). Every
candidate here gave 0 symbols erased, 0 off and 0 erased at steps that
keep each lane's direction, 0 lanes lost, 0 slips against the drift, and 0
off for the lone lane, in every run:

=========================  ==========  ============  =============  ==========  ===========  ==================
Candidate (run)            Slow steps  Grid 200 ppm  Walks 200 ppm  Grid 0 ppm  Walks 0 ppm  Reacquired 200 / 0
=========================  ==========  ============  =============  ==========  ===========  ==================
Release 2.0 (FM2)          38 (3)      863 (5)       2394 (6)       339 (4)     2114 (5)     133 (4) / 27 (2)
RSP (FM4)                  21 (2)      257 (2)       616 (3)        64 (2)      325 (2)      19 (2) / 0 (0)
RMSP, memory twice (FM11)  2 (1)       85 (2)        401 (3)        64 (2)      325 (2)      19 (2) / 0 (0)
Keep 6 (FM9)               14 (2)      338 (2)       998 (3)        121 (2)     905 (3)      0 (0) / 0 (0)
RSP, keep 2 (FM8)          11 (2)      124 (2)       314 (3)        21 (2)      177 (2)      0 (0) / 0 (0)
Keep 4, back (FM3)         0 (0)       2 (1)         6 (2)          0 (0)       3 (1)        0 (0) / 0 (0)
Keep 6, back (FM6)         0 (0)       0 (0)         0 (0)          0 (0)       0 (0)        0 (0) / 0 (0)
RSP, keep 1, back (FM10)   1 (1)       14 (1)        82 (2)         11 (1)      43 (2)       2 (1) / 0 (0)
RSP, keep 2, back (FM5)    0 (0)       4 (1)         39 (2)         5 (1)       35 (2)       0 (0) / 0 (0)
S, keep 2, back (FM7)      0 (0)       0 (0)         7 (1)          0 (0)       11 (2)       0 (0) / 0 (0)
S, keep 1, back (FM17)     1 (1)       45 (1)        114 (2)        17 (1)      99 (3)       7 / 0
RMSP, keep 1, back (FM18)  0 (0)       8 (1)         66 (2)         11 (1)      43 (2)       2 / 0
Keep 1, back (FM19)        5 (2)       158 (4)       371 (5)        51 (3)      350 (4)      36 / 8
=========================  ==========  ============  =============  ==========  ===========  ==================

Per step class over the grid and the walks at both offsets (symbols off,
most in one lane from one step to the next):

==================  =========  ==========  ============  ===============
Candidate           Reversals  Steps to 0  Steps from 0  Steps that keep
==================  =========  ==========  ============  ===============
Release 2.0         4295 (6)   523 (4)     892 (5)       0 (0)
RSP                 752 (3)    468 (2)     42 (2)        0 (0)
RMSP, memory twice  752 (3)    81 (2)      42 (2)        0 (0)
Keep 6              1789 (3)   221 (2)     352 (2)       0 (0)
RSP, keep 2         391 (3)    221 (2)     24 (1)        0 (0)
Keep 4, back        10 (2)     0 (0)       1 (1)         0 (0)
Keep 6, back        0 (0)      0 (0)       0 (0)         0 (0)
RSP, keep 1, back   122 (2)    27 (1)      1 (1)         0 (0)
RSP, keep 2, back   83 (2)     0 (0)       0 (0)         0 (0)
S, keep 2, back     16 (2)     0 (0)       2 (1)         0 (0)
==================  =========  ==========  ============  ===============

Data delay and cost
-------------------

A keep of N symbols delays every lane's data by N symbols, 40 ns or 3.33
core cycles each. The model's ``delay`` line gives the spread in core
cycles from the framing of a symbol to its delivery, over the runs of the
grid. Every lane keeps the same depth, so the lanes' relative delay, and
with it the deskew buffer's range and alignment, is unchanged. The loop
takes its error from each symbol as it is framed, ahead of the keep, so
its latency from a lane word to the phase update is unchanged too.

Each candidate's RTL was synthesized with the project's rule (8 threads,
``ss_100C_1v60``, 12.0 ns), and its power at tt priced from release 2.0's
sign-off power run (``make power-candidates``, run PW6 of
``runs/power-3.0.rst``): flops by clock, gated or free, and logic cells,
at the bench's toggle rates, as a change against release 2.0. The keep
candidates clock their kept words through a gate on the symbol strobe.
The keep and erase RTL of the rows marked *sketch* was written to be
synthesized and run on the bench, not as the release's design. The layout
figure adds the synthesized change and the scan swap of each added flop
(6.256 um2 from ``dfxtp_1`` to ``sdfxtp_1``) to release 2.0's 466,748 um2,
against the cap of 475,495 um2; scaled by release 2.0's ratio of layout
to synthesized area (1.363) it reads higher, and only the layout settles
it.

========================  ===============  ===================  =====  ==========  ==========  ===========  ===========
Candidate                 Delay (symbols)  Delay (core cycles)  Flops  Synthesis   Layout,     Layout,      Power at tt
                                                                       change um2   +swap um2  x1.363 um2   change mW
========================  ===============  ===================  =====  ==========  ==========  ===========  ===========
Release 2.0               0                0                    7,120  0           466,748     466,748      0
RSP                       0                0                    7,120  +1,094      467,842     468,239      +0.022
RSP, keep 1 (sketch)      1                2 to 5               7,280  +5,987      473,736     474,908      -0.047
RSP, keep 1, back         1                2 to 5               7,288  +7,074      474,873     476,389      not priced
RMSP, keep 1, back        1                2 to 5               7,305  +7,300      475,205     476,696      not priced
RSP, keep 2 (sketch)      2                5 to 9               7,440  +7,959      476,709     477,596      +0.342
RSP, keep 3 (sketch)      3                8 to 12              7,600  +12,553     482,304     483,858      +0.807
Keep 3 (sketch)           3                8 to 12              7,600  +11,670     481,421     482,654      +0.793
Keep 6 (sketch)           6                18 to 22             8,080  +22,255     495,009     497,081      +2.075
RSP, erase 10 (sketch)    10               up to 40             8,497  +35,913     511,275     515,692      +3.112
========================  ===============  ===================  =====  ==========  ==========  ===========  ===========

Synthesis folders: ``build/syn30/rel20``, ``build/syn30`` (RSP),
``build/rtl30/candidates/NAME/syn`` (sketches) and ``build/syn30k``
(RSP, keep 1, back, the release's RTL), ``build/rtl30k/candidates``
(RMSP, keep 1, back). Synthesis noise is of the order of 850 um2 between
thread counts. Power with the spare flops' gating and the projected total
are in ``runs/power-3.0.rst``.

Tentative runs (RR6-1)
----------------------

A keep can only mend a tentative wrap taken back while its symbols are
still held. The runs of symbols framed at a tentative offset, from FM2 and
FM4 (grid and walks at 200 ppm, taken back and confirmed):

===========  ==========  =====================================  ================
Finder       Runs        Taken back, by symbols at the offset   Longest confirmed
===========  ==========  =====================================  ================
Release 2.0  grid, FM2   1:288 2:73 3:15 4:9 5:2                6
Release 2.0  walks, FM2  1:827 2:181 3:43 4:13 5:4 6:1          8
Release 2.0  reacquired  1:69 2:21 3:6 4:1 (200 ppm)            5
RSP          grid, FM4   1:129 2:2                              5
RSP          walks, FM4  1:254 2:25 3:1                         5
RSP          reacquired  1:15 2:2 (200 ppm)                     4
S            walks, FM7  1:1008 2:61 3:3                        5
===========  ==========  =====================================  ================

Release 2.0's finder leaves a tentative wrap open for up to 6 symbols
before it is taken back, and RSP's for up to 3, as the review expected. A
keep shorter than that leaves the rest framed at the tentative offset:
``keep6`` (FM9) against ``keep4-back`` (FM3) shows what the edge pulses
before a wrap add beyond the take-backs.

Reacquisition in steady drift (row E-1)
---------------------------------------

The model's reacquisition is idealized. A lane is reset (even outages) or
its pulses are blanked for 150 symbols until the lock test drops it (odd
outages), and 506 lane words later it comes back on the transmitter's own
symbol boundary, on a 20-slot symbol, with its pulses within 0.35 slot of
the slot centre. The finder starts cleared.

Every symbol framed off after a reacquisition, in release 2.0 and in RSP,
has the same cause. The lane comes back on the side of the dead zone that
its drift leaves, usually at the 0.35 limit just after a wrap (for
example 37 symbols after a 21-slot wrap at +1/5000 slot per slot, phase
-0.356). Its first three symbols have the neighbour photon before the
pulse, and the cleared finder arms for a retard wrap, the wrong way. In
steady tracking that cannot happen, since a lane only arms after it has
seen the dead zone, and after a wrap it is in its post zone. When the
phase enters the dead zone, about 27 symbols later at 1/5000, the first
dead-zone pulse in slot 14 (slot 1 for a negative drift), before any
pulse of slots 2 to 13 has disarmed the finder, is taken as a tentative
edge wrap, and 1 to 4 symbols leave a slot off before an interior pulse
takes it back. Every one of the 97 failing reacquisitions of release 2.0
at 200 ppm (133 symbols), its 19 at 0 ppm (27) and RSP's 17 at 200 ppm
(19, all at rate 0) has its first symbol off on such a pulse. The list,
with each case's seed, lane, drift, phase at the restart, wraps and pulse
slots, was written for the testbench by run FM15, the reacquisition runs of
``make framing-model-turn`` with ``--list-restarts`` added (for example
``framing_model --reacquire=200,-200,100,-100,50,-50
--rates=0,3200,-3200,1600,-1600,800,-800 --hold=300-5000 --outages=20
--ppm=200 --threads=4 <options> --list-restarts``). ``--job=N`` reruns
one case alone.

The fix that the model supports is the keep. A keep as deep as the
finder's longest tentative run after a restart frames every such symbol at
the decided offset: 0 off after the reacquisitions at 200 ppm and at 0
ppm with ``keep6`` and ``rsp-keep2``, and with every ``-back`` candidate
above. The restart rule alone cannot reach 0, because the first symbol
after a true wrap shortly after a restart on the other side is the same
edge pulse: ``--restart-edge`` lowered release 2.0's quick figures from 61
to 13 at 200 ppm and from 13 to 2 at 0 ppm, and raised RSP's from 8 to 13
(FM12).

Lane 3 after its lane reset
---------------------------

``make loop-trace`` scored about 835 symbols of lane 3 off in
``test=reg_reset,then=lane_reset+rate_steps`` (834 in release 2.1's
``build/rtl21/loop-trace``, replayed again here with 0 lines different),
all from the lane's return to TRACK after its reset to the next core
reset, and none within 5 symbols of a wrap. The framing is right and the
score is wrong. The trace wrote each symbol start of the transmitter in
slots from the stream origin, and the model counts slots from the words
that the core took. A lane reset mid-traffic empties the lane FIFO and
drops the words sent while it lasts, but the stream origin does not move,
so every symbol start after the reset stood short by the dropped slots.
The bench itself does not compare the lane's ``LANE_OFFSET`` with the
transmitter after such a reset, because the reset clears its
``offset_known``.

``tests/loop/loop_trace_tb.sv`` now follows each word's first slot
through the FIFO: it notes the slot on the lane's pins, the slot of the
input register, and each FIFO entry's slot by the write pointer, and
takes the slot of each word that the core pops from its entry by the read
pointer. Symbol starts are written in the core's slot count, and starts
in words that the core never took are left out (counted at the end of
the simulation log). Run FM16, ``make loop-trace
LOOP_TRACE_DIR=build/trace30/all LOOP_TRACE_RTL=build/trace30/src/rtl
LOOP_TRACE_TB=build/trace30/src/tb MODEL_DIR=build/trace30/model
LOOP_TRACE_JOBS=2 LOOP_TRACE_MODEL='<RSP options>'`` on release 2.0's
RTL and bench with ``eco/rtl.patch`` and ``eco/testbench.patch`` applied,
gave 11 passed with 0 lines different in every run, and the score of
``reg_reset_then_lane_resetrate_steps`` fell from 834 to 0 symbols off
with the same 225,224 symbols delivered. The other ten runs kept their
scores (0 off) and symbol counts exactly::

   loop_trace: reg_reset_then_lane_resetrate_steps: 191848 cycles replayed
   from 2 resets, 3512 dwell lines, 0 differ; 1722 slip lines, 0 differ;
   225224 sym lines, 0 differ
   loop_trace: reg_reset_then_lane_resetrate_steps: model's score of the
   testbench's symbols: 225224 delivered, 0 off (0 within 5 symbols of a
   wrap)

Choice on symbols
-----------------

Every full candidate erases nothing, frames and erases nothing at steps
that keep each lane's direction, loses no lane, slips no lane against its
drift and frames nothing off for the lone lane, so the model ranks them on
the symbols off at a turn (all runs of the table above), then after a
reacquisition:

====  ==================  ============  =======================  ===========  =====
Rank  Candidate           Off at turns  Most a lane, step to     Reacquired   Keep
                                        step                     200 / 0
====  ==================  ============  =======================  ===========  =====
1     Keep 6, back        0             0                        0 / 0        6
2     Keep 4, back        11            2                        0 / 0        4
3     S, keep 2, back     18            2                        0 / 0        2
4     RSP, keep 2, back   83            2                        0 / 0        2
5     RSP, keep 1, back   151           2                        2 / 0        1
6     RSP, keep 2         647           3                        0 / 0        2
7     RMSP, memory twice  877           3                        19 / 0       0
8     RSP                 1,283         3                        19 / 0       0
9     Keep 6              2,376         3                        0 / 0        6
10    Release 2.0         5,748         6                        133 / 27     0
====  ==================  ============  =======================  ===========  =====

The first, release 2.0's finder with a keep of 6 symbols and
``--keep-back``, reaches both aims in the model: its bound is 0 symbols
off and 0 erased at a turn, and 0 off after a reacquisition in steady
drift at 200 ppm and at 0 ppm, over LM3's grid and walks (4,510,563
wraps at 200 ppm and 3,970,075 at 0 ppm) and 3,920 reacquisitions. It
needs no rate at the lanes. Its cost is a delay of 6 symbols (18 to 22 core cycles) and
864 kept bits, and RR6-2's estimate puts that far over the area left
under release 1.2's. If area rejects it, the model's next choices with a
keep of 2 are ``s-keep2-back`` (at most 2 symbols off in a lane from one
step to the next, 0 after a reacquisition) and ``rsp-keep2-back`` (the
same bounds, more symbols off in all), and with a keep of 1
``rsp-keep1-back`` (at most 2 off at a turn, at most 1 after a
reacquisition at 200 ppm, 0 at 0 ppm). The area and power settle the
choice below.

Choice
------

The budgets reject every candidate with a keep of 2 or more and every
erasing one: their layout figures exceed 475,495 um2 on both projections
(RSP with a keep of 2 at 476,709 um2 with the scan swap alone), and keep
6 with the back rule, first on symbols, needs 864 kept bits, about 28,000
um2. Of those left, RSP with a keep of 1 and the back rule and RMSP with
the same keep frame the fewest symbols off at a turn. Both hold at most 1
symbol off a lane from one step to the next in the grids and 2 in the
walks, erase nothing, and frame 2 symbols off (at most 1 in a lane) after
the reacquisitions at 200 ppm and none at 0 ppm. RMSP frames fewer in all
(128 against 151) with the same bounds, for 17 more flops and about 330
um2 more layout area, which leaves 290 um2 under the cap with the scan
swap and none on the scaled projection. Between equal bounds the rule
takes the smaller, so release 3.0 takes ``rsp-keep1-back``: RSP's finder
with a keep of one symbol a lane, and the kept edge pulse framed with the
wrap that follows it. The specification states its bounds from FM10:
``TURN_FRAMING_BOUND`` = 2 off and ``TURN_ERASE_BOUND`` = 0 at a turn, and
``REACQUIRE_FRAMING_BOUND`` = 1 after a reacquisition with a clock
offset, 0 at 0 ppm. The aims of 0 off at a turn and 0 after a
reacquisition at 200 ppm are therefore missed.

The RTL was held to the model with ``make loop-trace`` (FM20, model
options of ``rsp-keep1-back``) on the 11 runs of earlier releases and the
bench's three new reacquisition runs: 14 passed, 0 lines different. The
trace's ``sym`` lines follow the live symbol (``err_valid``), since a
lane's ``sym_valid`` now marks a kept symbol that leaves. The three new
runs write the lanes' dwell and photon floor, so the trace now writes
those registers and the replay takes them, each lane latching its dwell
when it starts a search as the RTL does. Before that, 38 to 55 dwell
lines differed in each of them while every ``sym`` line agreed.

Not run or open
---------------

* The power of the keep with the back rule was not priced apart from the
  sketch of a keep of 1 (-0.047 mW), and the candidates' power is an
  estimate from toggle rates, not a simulation of their netlists, which
  crashed the simulator (``runs/power-3.0.rst``).
* The model delivers a lane's kept symbol in the cycle in which the lane
  leaves TRACK, and the RTL drops it. The trace compares live symbols and
  does not see this.
* The model's reacquisition stays idealized (return on the transmitter's
  boundary, on a 20-slot symbol, within 0.35 slot of the centre). A lane
  brought back on or just before a wrap starts a slot off and is lost, in
  every candidate alike, as release 2.1 found.
* The loop trace's score is printed and not judged, so no check fails on
  a score like the 834 above.
* The quick passes ran from a script in the build folder with the
  target's sizes overridden. Only ``rsp-keep2`` was repeated through
  ``make``.
* The model's zeros are counts over its runs, not proofs. A lane whose
  tentative wrap stays open longer than the keep still leaves symbols at
  the tentative offset (RR6-1), and the longest run taken back was 6 with
  release 2.0's finder.
