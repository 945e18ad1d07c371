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
and background per slot), with a random dwell start, and applies the search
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

What was not run
----------------

The model is not the testbench. The RTL is checked against the
specification's rule by the sign-off testbench, whose acquisition runs use
a swept preamble, and no run of this record fed random symbols through the
RTL's acquisition.
