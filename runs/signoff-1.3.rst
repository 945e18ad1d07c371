Sign-off of release 1.3 (run REC13)
===================================

Run REC13 is ``make signoff SIGNOFF_FLAGS=--record`` on commit b801508 in a
build folder that held release 1.2's rebuilt layout. The model's make
targets, edited at the time, were committed later (56c7608), and no step of
the run reads them. The run rebuilt nothing of release 1.2, signed off
release 1.2's level ``ppmrx``, ran the project's checks on its layout,
applied the change of ``eco/`` to that layout, signed off the level
``ppmrx_eco`` and ran the project's checks on the changed layout. It wrote
the figures of both levels into ``runs/signoff.csv``.

Verdicts
--------

::

   SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, levels, faults, record
   checks: 14 passed, 0 failed
   SIGNOFF OPEN ppmrx_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults, record

Release 1.2's level is signed off again, with the figures of REC12. Release
1.3's level passed every check of layout, timing, equivalence, crossings,
power and IR drop, and the frozen table and the goals. Its bench passed 18
of 20 items, and the two runs that fail are listed in ``tb/pending``::

   OPEN  bench        18 of 20 items passed, 432 s
     fail run/test=removed_symbol,then=deskew_range+rate_reversals: BENCH FAIL, after: 55223700 removed_symbol: lane 0 symbol 13788 removed, realignment expected at index 14266
     fail run/test=reg_reset,then=lane_reset+rate_steps: BENCH FAIL, after: 1467743700 ERROR: 2 symbols off by a slot or erased near 488 wraps at +1/800 after the step from 0

(The first line quotes the last line before the failure that the run
printed, which is from the earlier test of the run. The failure is
rate_reversals', ``runs/tests-1.3.rst``.) Coverage and mutants ran no
measurement, because they need every run of the bench to pass on the RTL,
and gatesim failed the same two runs on both netlists. They are listed too.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ppmrx`` (release 1.2)
     - ``ppmrx_eco`` (release 1.3)
   * - Setup slack, both modes, ss/tt/ff
     - +0.41955 ns
     - +0.41724 ns
   * - Hold slack
     - +0.07809 ns
     - +0.07809 ns
   * - Power, ``test=workload`` at tt
     - 101.50 mW
     - 101.51 mW
   * - Cell area
     - 475,495 um2
     - 476,210 um2
   * - Synthesized cells
     - 30,609
     - 30,671
   * - Wire length
     - 2.4883 m
     - 2.4858 m
   * - Sustained symbols per core cycle
     - 1.2002
     - 1.2002
   * - Cells added, moved (frozen)
     - n/a
     - 100, 0

The project's checks of the changed layout (``make eco-checks``: clock
targets, Gray buses, outline, four-state reset, scan shift through every
chain, the timing views against the flat layout and the abstract against
releases 1.0 and 1.1) ended in ``eco-checks: 7 passed, 0 failed``. The core clock's mean insertion against release 1.0 is
+12.7, -14.6 and -19.7 ps at ss, tt and ff, its insertion and skew at ss
3.795 and 0.445 ns, and the lane clocks at most 0.841 and 0.013 ns at ss.
The Gray pointer buses have at most 0.900 ns of data path and 0.143 ns of
spread.

What was not run
----------------

* No release run (``--release`` on a clean checkout) was made, since
  release 1.3's level has open items and the release bars allow none, and
  no tag was set.
* The checks that read only the RTL (loop latency, engine gate, the
  acquisition benches and the three proofs) ran on release 1.2's RTL in
  ``make checks``. After REC13, ``make eco-loop-latency`` ran the twelve
  runs of release 1.3's bench on the patched RTL with the latency probe::

     loop_latency: pass loop latency: longest 12 core cycles over 855100 evaluations of the assertion, limit 12
     loop_latency: 12 passed, 2 failed

  The two failures are the bench runs listed above, whose latency stayed
  within 12 cycles too. The engine gate, the acquisition benches and the
  proofs were not run on the patched RTL. The change does not touch the
  engines, the acquisition or the SRAM and decoder port logic that they
  cover.
