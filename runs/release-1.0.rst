Release 1.0
===========

Release 1.0 of ``ppmrx`` is the layout of commit bbb5425: ten hypothesis
engines per lane, the SRAMs in two columns on the 45% outline. The commits
after it change only ``README.rst``, ``doc/`` and ``runs/``, none of which
the layout or the sign-off reads.

Release run
-----------

Run REL1 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of bbb5425, with an empty build folder. It rebuilt the block (synthesis,
layout to GDS, hand-off views), ran ``signoff run signoff/ppmrx.toml
--release`` and then the project's own checks on the same layout.

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ppmrx: 31 passed; not applicable: frozen, levels, faults

Nothing was pending (``signoff/pending`` holds no row), and the record
check found every figure within 2% of ``runs/signoff.csv``, which run G3
wrote on the same layout (``runs/signoff-45.rst``). The DEF, netlist,
parasitics, abstract and timing models that REL1 built were byte for byte
those of G3; the GDS differs only in its header, where the writer stamps a
date.

==============================  ===============  ==================
Figure                          REL1             Limit
==============================  ===============  ==================
Setup slack, worst scene        +1.754 ns (ss)   0
Hold slack, worst scene         +0.092 ns (ff)   0
Static IR drop, VDD and VSS     0.28%, 0.27%     3%
Power, test=workload            120.4 mW
Symbols per core cycle          1.2002           at least 1.2
Die area                        5.01 mm2         at most 5.02 mm2
Cells, taps and fill aside      41,564
DRC, LVS, antenna, router       0                0
Mutants, all and control        86.7%, 90.0%     85%, 70%
Lines, branches covered         99.2%, 98.9%     90%, 90%
==============================  ===============  ==================

The checks that ``make signoff`` ran after the sign-off command passed, 8 of
8, with the same figures as the checks of G3:

==========================================  ===========================
Check                                       REL1
==========================================  ===========================
core_clk insertion, skew at ss              3.796 ns, 0.465 ns
core_clk insertion, skew at ff              1.422 ns, 0.178 ns
Lane clocks, worst at ss                    0.837 ns, 0.010 ns
Gray pointer buses, worst of 16             1.171 ns path, 0.425 ns
                                            spread
Outline                                     1.395:1, 45.6% at the
                                            floorplan, 49.5% final
Four-state reset, scan shift (13 chains)    pass
Loop latency                                at most 12 core cycles
Engine clock gating, 12 bench runs          no edge on an idle engine
Timing models against the flat layout       168 of 168 items
==========================================  ===========================

Views
-----

``make handoff`` wrote these views in ``build/flow/views/``, and
``scripts/view_manifest.sh`` listed their sizes and sha256 in
``manifest.txt``. The LEF and the six models are the ones committed in
``views/``.

::

   view                            bytes  sha256
   ppmrx.gds                   111745058  b9f4e1f387d9a77373d2d6b5bbf6851ccfe7150bbe5fe2d98a472405b66f6f0d
   ppmrx.def                    91176799  67f25e39e5a164ea98e0f693bffbc2731cc2c0881bfed21587297cb23382752b
   ppmrx.v                       6494344  5cd9557a1e28802b730936fc69bee2818e8c680360be75be6c8c410c1c19c4ed
   ppmrx.lef                      334942  ea23ba2ea32a1a605c4ab8145478e5f0feabbe62fe74a8ee31735f0a95c32ad6
   ppmrx_func_ss.lib              610702  5c33a265081f720c0ee31f2adadaf1ce7d60eefdcc86053a321ec46dfb41c97e
   ppmrx_func_tt.lib              687133  4f038e2c03ce3f22b3362e0723a5067ce060ed7905b629e8d9133a8194c918d3
   ppmrx_func_ff.lib              701084  671e9066140dcc1dc56522ea92d656c9b20dd484afaaf9036337a8727183c046
   ppmrx_shift_ss.lib             603595  c0073f4b7a8131766cf9418efa77397061681fe53a423c7b23f94e3e0019bf78
   ppmrx_shift_tt.lib             678883  cb4bc0462d5c0490ec8b20a11bb2d6d2a5bb08308c19958c2bc69e1309e99bd2
   ppmrx_shift_ff.lib             692566  4e7effcf5f16bc7f770a097ef7b5816760c88a59442be68b903b8feefcf661b6
   ppmrx_ss.spef                62259272  e7b4f27c20396cf1e171b57508ab558a28ac8b98e1ff17781b5c6f9e26b8c501
   ppmrx_tt.spef                60314995  df224b8a7e1e535bf55d34c37534addfb57ef0b6fe1a0821a998fa80c88afb8e
   ppmrx_ff.spef                58098466  22a8f50b42d8dc4e22daee3995e842656bcd31d82741482c495967bf9f083abf
   ppmrx_func.sdc                 455913  c92507942256238f2f18d38ea87d97d9a9f5037b1e8412c1b1f9a492d4cb0fa5
   ppmrx_shift.sdc                466945  db6f5c2cfda6ab4bd6f642792ce9824f37551bf6993d6329798e4ecc7f96ab45

Time
----

``make signoff`` from the clean checkout took 33 minutes 11 seconds of wall
time on this machine (111 minutes of processor time): about 5 minutes to
the routed, filled GDS, 1 minute for the hand-off views, 18 minutes for the
sign-off command and 9 minutes for the project's checks. Its last line was
``2 passed, 0 failed``.

CI (``.ci/run``, which runs ``make ci``) passed on a fresh clone of bbb5425
with an empty HOME, 6 of 6 steps in 5 minutes 20 seconds.

Open
----

* At a step of the Doppler rate, words up to five symbols from a slip can
  be framed one slot off, and the specification gives no bound for them.
* Four mutants of the draw over all modules and two of the control draw
  survive (``runs/mutants.rst``); the two engine clock-gate mutants are
  caught by ``make engine-gate``, and two others were not analysed.
* No test shows the gating of a returning lane's hold of the marker group.
* The SRAM views are typical only, so the figures that rest on them are
  estimates.
