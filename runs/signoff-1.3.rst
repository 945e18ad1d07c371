Sign-off of release 1.3 (run REC14)
===================================

Run REC14 is ``make signoff SIGNOFF_FLAGS=--record`` on commit b4db64f in a
build folder that held release 1.2's rebuilt layout. The run rebuilt
nothing of release 1.2, signed off release 1.2's level ``ppmrx``, ran the
project's checks on its layout, applied the change of ``eco/`` to that
layout (the finder change included), signed off the level ``ppmrx_eco``
and ran the project's checks on the changed layout. It wrote the figures
of both levels into ``runs/signoff.csv``. Run REC13, on commit b801508,
signed off the first release 1.3 change and left its bench open; its
figures are those of the first column below.

Verdicts
--------

::

   SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, levels, faults, record
   checks: 14 passed, 0 failed
   SIGNOFF PASS ppmrx_eco: 31 passed; not applicable: levels, faults, record
   eco-checks: 7 passed, 0 failed
   4 passed, 0 failed

Release 1.2's level is signed off again, with the figures of REC12.
Release 1.3's level passed every check, with nothing pending: the bench
ran its twelve runs to a pass, the two with the rate steps and the sign
reversals included, and coverage, mutants and gatesim measured the
patched RTL::

   PASS  bench        20 of 20 items passed, 625 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       4 of 4 items passed, 266 s
   PASS  slack        42 of 42 items passed, 352 s
   PASS  electrical   19 of 19 items passed, 351 s
   PASS  mutants      2 of 2 items passed, 888 s
   PASS  drc          3 of 3 items passed, 1892 s
   PASS  goals        3 of 3 items passed, 0 s
           note: cells_added = 882, with no bound
           note: cells_removed = 0, with no bound
           note: nets_rerouted = 1477, with no bound

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``ppmrx_eco``, REC13 (first change)
     - ``ppmrx`` (release 1.2), REC14
     - ``ppmrx_eco`` (release 1.3), REC14
   * - Setup slack, both modes, ss/tt/ff
     - +0.41724 ns
     - +0.41955 ns
     - +0.35350 ns
   * - Hold slack
     - +0.07809 ns
     - +0.07809 ns
     - +0.07809 ns
   * - Power, ``test=workload`` at tt
     - 101.51 mW
     - 101.50 mW
     - 101.81 mW
   * - Cell area
     - 476,205 um2
     - 475,495 um2
     - 483,825 um2
   * - Synthesized cells
     - 30,671
     - 30,609
     - 30,472
   * - Wire length
     - 2.4858 m
     - 2.4883 m
     - 2.5364 m
   * - Sustained symbols per core cycle
     - 1.2002
     - 1.2002
     - 1.2002
   * - Lines, branches covered
     - not measured
     - 99.3%, 99.1% (REC12)
     - 98.9%, 98.3%
   * - Mutants caught, all and control
     - not measured
     - 93.3%, 95.0% (REC12)
     - 90.0%, 95.0%
   * - Cells added, moved (frozen)
     - 100, 0
     - n/a
     - 882, 0

The synthesized cells are those of the patched RTL alone, the equivalence
reference, and not of the layout. The mutants that survive release 1.3's
draw are release 1.2's three (``reg_port``'s capture, the vote's distance
bit and the engine clock-gate enable of lane 2) and a new one in the lane
rows of the loop, bit 22 of ``a & b`` in ``lane_rows_carry``, which design
review row C-7 describes.

The project's checks of the changed layout (``make eco-checks``: clock
targets, Gray buses, outline, four-state reset, scan shift through every
chain, the timing views against the flat layout and the abstract against
releases 1.0 and 1.1) all passed. The core clock's mean insertion against
release 1.0 is +16.0, -12.9 and -18.8 ps at ss, tt and ff, its insertion
and skew at ss 3.795 and 0.445 ns, and the lane clocks at most 0.841 ns of
insertion at ss.

What was not run
----------------

* The checks that read only the RTL (loop latency, engine gate, the
  acquisition benches and the three proofs) ran on release 1.2's RTL in
  ``make checks``. After the layout was final, ``make eco-loop-latency``
  ran the twelve runs of release 1.3's bench on the patched RTL with the
  latency probe::

     loop_latency: pass loop latency: longest 12 core cycles over 879640 evaluations of the assertion, limit 12
     loop_latency: 14 passed, 0 failed

  The engine gate, the acquisition benches and the proofs were not run on
  the patched RTL. The change does not touch the engines, the acquisition
  or the SRAM and decoder port logic that they cover.
