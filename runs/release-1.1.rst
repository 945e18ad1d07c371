Release 1.1
===========

Release 1.1 of ``ppmrx`` is tag v1.1, commit 357e276. It keeps release
1.0's outline, pins, macro placement, power grid, clock entries, scan
domains, constraints and testbench, gates the SRAM clocks in the RTL, and
lays the block out again with the fixes of ``runs/recovery.rst``. The
commits after 357e276 change only ``README.rst`` and ``runs/``, which the
layout and the sign-off do not read (``runs/signoff.csv`` aside, which
they leave as it is).

Release run
-----------

Run REL11 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of v1.1, with an empty build folder. It rebuilt the block (synthesis,
layout to GDS, hand-off views), ran ``signoff run signoff/ppmrx.toml
--release`` and then the project's own checks on the same layout.

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ppmrx: 31 passed; not applicable: frozen, levels, faults

Nothing was pending (``tb/pending``, the one list of open items, holds no
row), and the record check compared every figure with ``runs/signoff.csv``,
which run REC11 wrote on commit 5d1a062. The GDS of REL11 is byte for byte
that of REC11 and of run I3 before it (sha256 110d351b...), three builds of
the same layout inputs.

==============================  ===============  ===============  ==============
Figure                          REL1 (1.0)       REL11 (1.1)      Limit
==============================  ===============  ===============  ==============
Setup slack, worst scene        +1.754 ns (ss)   +0.288 ns (ss)   0
Hold slack, worst scene         +0.092 ns (ff)   +0.087 ns (ff)   0
Static IR drop, VDD and VSS     0.28%, 0.27%     0.24%, 0.23%     3%
Power, test=workload            120.4 mW         101.7 mW         110 mW
Symbols per core cycle          1.2002           1.2002           at least 1.2
Die area                        5.01 mm2         5.01 mm2         at most 5.02
Cells, taps and fill aside      41,564           33,501           35,000
Repair cells                    10,299           2,497            3,000
DRC, LVS, antenna, router       0                0                0
Mutants, all and control        86.7%, 90.0%     90.0%, 90.0%     85%, 70%
Lines, branches covered         99.2%, 98.9%     99.2%, 98.9%     90%, 90%
==============================  ===============  ===============  ==============

The checks that ``make signoff`` ran after the sign-off command passed, 10
of 10, with these figures:

==========================================  ===========================
Check                                       REL11
==========================================  ===========================
core_clk insertion, skew at ss              3.741 ns, 0.357 ns
core_clk insertion, skew at ff              1.392 ns, 0.150 ns
Mean insertion and port arrivals against    99 of 99 within 50 ps;
release 1.0, ss/tt/ff                       core_clk +10, -17, -19 ps
Lane clocks, worst at ss                    0.830 ns, 0.014 ns
Gray pointer buses, worst of 16             0.938 ns path, 0.181 ns
                                            spread
Outline                                     1.395:1, 45.5% at the
                                            floorplan, 49.9% final
Four-state reset, scan shift (13 chains)    pass
Loop latency                                at most 12 core cycles
Engine clock gating, 12 bench runs          no edge on an idle engine
Timing models against the flat layout       168 of 168 items
Abstract against release 1.0                297 of 297 items
SRAM gate proofs against release 1.0        3 of 3
==========================================  ===========================

Integration
-----------

The views replace release 1.0's in place. ``make lef-compare`` found the
size and all 288 pins (286 signal, 2 supply) equal to release 1.0's, and
the same layers obstructed. The obstructions differ inside the die (met2
0.233 mm2 outside release 1.0's, met3 0.012, met4 0.011, met1 0.003),
which the integration notes allow, since no chip wiring may cross the
block below met5. The scan chains keep their domains and lengths, but
stitching by location ordered their registers anew:
``views/ppmrx_scan_chains.txt`` gives the new order, and the chip's scan
patterns must be generated again for release 1.1.

Views
-----

``make handoff`` wrote these views in ``build/flow/views/``, and
``scripts/view_manifest.sh`` listed their sizes and sha256 in
``manifest.txt``. The LEF, the six models and the scan order are the ones
committed in ``views/``.

::

   view                            bytes  sha256
   ppmrx.gds                   109518946  110d351b60c4a64a3f11215e9548786531dc315c87d70f017038922cb450b0ae
   ppmrx.def                    87421173  534a86a53dea6a5517af50e88f6acb08caffb9add82fcf42c047f85dfbaa8070
   ppmrx.v                       5965878  56fbbfa09caff327715e081b78dc99f6a413c8a0afa7e0de256fe1a8513bf8f0
   ppmrx.lef                      343810  c7c45912e9db558ecb102a2f420c93096a80a84d1020b6eecddcc8dcbf958928
   ppmrx_func_ss.lib              617627  1273f41ebe34355bfa46bd189553ec1627254fc45d3a13e4ec9cac99c3b46cd5
   ppmrx_func_tt.lib              690409  3340aac8711a995adec215db50636f42ddb91cf5cb0cc1874c8a90a9b16d6ae8
   ppmrx_func_ff.lib              692944  3eaabe386f1df5c2385ab7cb08bbfcd9c521715bc311a801ea89e7f9ad9b2959
   ppmrx_shift_ss.lib             610489  3693673ee2d030e720fb44e58e79402a1a54bd47513b882c7b9804d19288445f
   ppmrx_shift_tt.lib             682124  87f751031e9785e95ba07cb8dd7fe82b21970c4a3c61b10a29b311e3b2e017e1
   ppmrx_shift_ff.lib             684666  50c380d8cb6fd18cb994a72cb6fa009cecbc714f6ecb83a048ec119d7cfc1ec3
   ppmrx_scan_chains.txt          357492  ebb01347c3c82b7596bd99dd57debb117bcce61122f7084e2c063f79b7325018
   ppmrx_ss.spef                61015042  f450129a747dc3ea32668dfa3b8b84f2d44c011ce0a352bb9c623fbaef9f96e2
   ppmrx_tt.spef                59187592  52012dde4929e09b5fde212914f444d677cedba63d7feb1380472bc0d7f90178
   ppmrx_ff.spef                57112397  2e7261ab1508afe62dac160c8e12b129f240d0aefeab33aec9cbad744ad75cf7
   ppmrx_func.sdc                 456777  89044c5e0d670968e2909f5914bf89690ee9569c0bb71b64cd34e0263a3be93b
   ppmrx_shift.sdc                467809  84f01fe7049d0f2627ac1630bf16ccd28aa6c7b0e546b1fe6e45883ce4334900

Time
----

``make signoff SIGNOFF_FLAGS=--release`` from the clean checkout took 34
minutes 0 seconds of wall time on this machine, including the sign-off
command and the project's checks, which passed 10 of 10. Its last line
was ``2 passed, 0 failed``.

CI (``.ci/run``, which runs ``make ci``) passed on a fresh clone of v1.1
with an empty HOME, 7 of 7 steps in 10 minutes 12 seconds.

Open
----

* At a step of the Doppler rate, words up to five symbols from a slip can
  be framed one slot off, and the specification gives no bound for them.
* Three mutants of the draw over all modules and two of the control draw
  survive (``runs/mutants.rst``). The two engine clock-gate mutants are
  caught by ``make engine-gate``, and the inverted ``phase_outside`` codes
  were not analysed.
* No test shows the gating of a returning lane's hold of the marker group.
* The SRAM write port's clock also runs in read cycles, because the
  testbench's macro model needs a fresh write request ahead of each read.
  The macro's netlist needs it as well (``runs/sram-gate-1.2.rst``).
  The gate proofs assume equal starting state and say nothing of X at
  power-up, and they take the kit cells on both sides as equal.
* The SRAM views are typical only, so the figures that rest on them,
  the memory power among them, are estimates.
* The slew ECO's three ways of buffering a net repeat the code that finds
  a net's driver and loads; they were left as they are in release 1.1 so
  that the released layout inputs stay those of the record run.
