Acquisition on random data
==========================

A lane that searched and verified on random symbols could take an offset
one slot off. The search ties the right offset with a neighbour whose edge
data slot stayed empty for the dwell, and VERIFY measured only the chosen
offset, so it passed the neighbour and the lane framed a dwell of wrong
symbols before it was lost. VERIFY now measures the chosen offset against
both neighbours and passes it only with a lead of ``VERIFY_MARGIN`` photons,
as the specification's section Slot synchronization describes. The figures
of its section Acquisition time come from the run below.

Run ACQ-1
---------

``make acquisition-model`` builds ``scripts/acquisition_model.cpp`` and runs
it with 300,000 attempts (a search pass and its verify) for every ``DWELL``
of 16, 24, 32, 48, 64, 96, 128, 256, 512 and 1022 symbols and every engine
count from 4 to 16, at a margin of 3 photons. The traffic is the random
run's: a pulse in a random data slot with 1 to 3 photons, one background
photon in 1,024 slots, and ``MIN_PHOTONS`` at most half of ``DWELL``. The
model draws the slot sums of each dwell directly (binomial counts of pulses
and background per slot) and applies the search
of the specification, its ties included, and the verify rule. Saturation of
a slot at 3 photons is left out, which can only add background. The single
neighbour odds are exact binomial sums. The model also bounds the odds at
the long dwells where too few rejections are drawn.

Lines at n = 10 from ``build/acquisition/acquisition_model.txt``::

   dwell   edge_empty  unjudgeable       beaten    not_above reject_bound
      64    1.608e-02    7.923e-02    5.730e-07    1.653e-02    5.817e-02
     128    2.584e-04    3.016e-03    7.250e-08    3.205e-04    6.775e-04

   dwell   n     reject    worst_o  wrong_ver  right_ext  right_rej  wrong_rej  wrong_trk   k
      64  10  4.066e-02  5.553e-02  1.774e-02  1.533e-01  2.331e-02  1.000e+00          0   4
     128  10  4.767e-04  1.200e-03  4.367e-04  6.416e-03  4.002e-05  1.000e+00          0   2

Choice of the margin
--------------------

The same model at a margin of 2 photons (``make acquisition-model
ACQUISITION_MARGIN=2``) lets a wrong offset pass a verify dwell with odds of
2.9e-5 at 64 symbols, and it tracked a wrong offset in 4 of 3.9 million
attempts there. At 3 photons the odds are below 7e-7 at every dwell, and no
attempt at 48 symbols or more tracked a wrong offset. The larger margin
costs more extra verify dwells (15% against 8% of right verifies at 64
symbols) and more rejections of the right offset (2.3% against 0.6%), which
raise k from 4 to 5 at 64 symbols and leave it at 2 at 128.

=================================  ===============  ===============
Figure at 64 symbols, n = 10       Margin 2         Margin 3
=================================  ===============  ===============
Wrong offset passes a dwell        2.9e-5           5.7e-7
Wrong offset tracked (attempts)    4 in 3.9e6       0 in 3.9e6
Extra verify dwell, right offset   0.078            0.153
Right offset rejected              6.4e-3           0.023
k (odds of more below 1e-6)        4                5
=================================  ===============  ===============

Dwells below 64 symbols
-----------------------

At 16 to 32 symbols many data slots stay empty in a dwell, and a run of
them passes as guard slots, so the model tracked a wrong offset in 2.3e-4,
1.1e-5 and 2.6e-7 of the attempts at 16, 24 and 32 symbols, whatever the
margin. The specification therefore asks for a ``DWELL`` of 64 symbols or
more on random data and keeps the short dwells for a swept preamble.

RTL runs
--------

A first unit bench, written with the RTL at commit dda1b86, ran one lane's
``slot_sync`` alone on the same traffic, with words in three core cycles of
four, true offsets 0 and 19 first and then random ones, and failed on a
track at a wrong offset or on an acquisition past the specification's
bound. It was dropped at the merge in favour of the unit bench written
separately from the specification (``tests/acquisition/acquisition_tb.sv``,
``make acquisition-unit``, recorded in ``runs/tests-1.2.rst``), which now
also runs the bad case below. Run ACQ-U1 of the first bench:

==========  =======  ======  =====  ==========  ===========  =============
``DWELL``   Engines  Trials  Wrong  Rejections  Extra dwell  Longest words
==========  =======  ======  =====  ==========  ===========  =============
64          10       1,000   0      45          127          2,021
64          4        1,000   0      35          113          3,171
64          7        500     0      23          72           1,519
128         10       1,000   0      0           7            1,318
128         4        500     0      0           9            2,287
256         5        200     0      0           0            3,244
1022        10       20      0      0           0            7,699
==========  =======  ======  =====  ==========  ===========  =============

The rejections (about 4.5% of acquisitions at 64 symbols) and extra dwells
agree with the model. The bad case ``acquisition_leads_ignored.tcl``, a
VERIFY that passes without the leads, tracked 4 wrong offsets in 1,000
trials and failed. Short dwells on random data were run once by hand, not in
the check: at 48, 32 and 16 symbols 1,000, 500 and 200 acquisitions gave no
wrong offset and 0.17, 0.67 and 5.6 rejections each, as the model gives.

The sign-off testbench (``signoff run signoff/ppmrx.toml --only
lock,design,bench,coverage,mutants``, run BENCH-ACQ at commit 154d35c)
passed lock and design, and 11 of the 12 bench runs::

   FAIL  bench        19 of 20 items passed, 124 s
           fail run/test=missed_marker: BENCH FAIL, after: 152583700 ERROR:
           lanes tracking 4.80 us after the enable in reacquisition 1,
           3 dwells take 2.88 us

The failing reacquisition runs at a dwell of 24 symbols on swept data with
decoys. A decoy took the place of the one swept pulse in data slot 0 of
lane 3's verify dwell, so engine 2 (o + 1) and engine 1 (o) both held 0
photons, with 6 in engine 0 and T = 69. VERIFY took its extra dwell, as the
specification requires, passed it with leads of 6 and 6, and tracked at the
right offset one dwell later than the testbench's check of exactly
``ceil(20/n) + 1`` dwells allows. The run stays failing until that check
counts the extra verify dwell of the specification. Coverage and mutants
did not run, since both first need every bench run to pass.

Area
----

``make synth THREADS=4`` gave 29,225 cells at release 1.1 (commit 334c481)
and 29,406 with the new VERIFY, 181 more for the four lanes. A first form
with 16-bit leads gave 29,763. The leads are formed on the low 12 bits of
the guard sums, because the ratio test passes only with a centre sum below
2,048, and a neighbour of 4,096 or more then leads by far more than the
margin.

What was not run
----------------

No run of the sign-off testbench fed random symbols through the RTL's
acquisition, since its runs sweep the data slots until the lanes track. The
engine clock gate probe, which now counts engines 3 and above as idle in
VERIFY, ran on the workload test only (run ENGINE-GATE-ACQ, ``make
engine-gate GATE_RUNS=+test=workload``, 0 clock edges on idle engines over
95,113 lane cycles in TRACK). The sign-off mutant draw did not run, so no
figure is given for mutants of the new VERIFY lines.
