Release 1.2
===========

Release 1.2 of ``ppmrx`` is tag v1.2, commit 4eb9a8c. It keeps release
1.1's outline, pins, macro placement, power grid, clock entries, scan
domains and constraints. It frames delivered words from the transmitter's
wrap, counts slip requests as one count, verifies against both neighbours
of the chosen offset, deselects the SRAM write port after each write and
bounds the decoder port's skid pointers. The layout adds spare cells in
every region, recovers the cell area that setup repair took, and writes an
abstract with a cut-out round each pin. The commits after 4eb9a8c change
only ``README.rst`` and ``runs/``, which the layout and the sign-off do not
read (``runs/signoff.csv`` aside, which they leave as it is).

Release run
-----------

Run REL12 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of v1.2, with an empty build folder. It rebuilt the block (synthesis,
layout to GDS, hand-off views), ran ``signoff run signoff/ppmrx.toml
--release`` and then the project's own checks on the same layout.

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ppmrx: 31 passed; not applicable: frozen, levels, faults
   checks: 14 passed, 0 failed
   2 passed, 0 failed

Nothing was pending (``tb/pending``, the one pending list, holds no row),
and the record check compared every figure with ``runs/signoff.csv``. The
GDS of REL12 is byte for byte that of REC12 (sha256 f73a3184...), two builds
of the same layout inputs. The run took 39 minutes 42 seconds of wall time.

CI (``.ci/run``, which runs ``make ci``) passed on a fresh clone of v1.2
with an empty HOME, 11 of 11 steps in 7 minutes 51 seconds.

Run REC12 (``make signoff SIGNOFF_FLAGS=--record`` on commit d1a78bc, whose
layout inputs are those of v1.2) wrote ``runs/signoff.csv``, with
``SIGNOFF PASS`` over 30 checks and the project's checks 14 of 14.

Before and after
----------------

=================================  ==================  ==================  ===================
Figure                             REL11 (1.1)         REC12 (1.2)         Target of 1.2
=================================  ==================  ==================  ===================
Words framed a slot off or         up to 4 a wrap      0 in 128 wraps of   the specification's
erased at a Doppler step           allowed             ``test=doppler``    bound, 0 there
Acquisitions at a wrong offset,    not measured (6 of  0 in 4,000 unit     none in 1,000 plus
random data                        20 seeds and 5 of   and 3,840 in 20     20 seeds
                                   4,000 fail on 1.1)  seeds
Acquisition time, random data      not measured        every one within    the specification's
                                                       the bound           bound
Loop latency                       12 cycles           12 cycles           at most 12
Symbols per core cycle             1.2002              1.2002              at least 1.2
Cells, taps, fill and spares       33,501              34,987              at most 35,000
aside
Repair cells                       2,497               2,501               at most 3,000
Standard-cell area                 504,645 um2         475,495 um2         at most 1.1's plus
                                                                           new logic and spares
Power, ``test=workload`` at tt     101.7 mW            101.5 mW            at most 110 mW
Setup slack, worst scene           +0.288 ns (ss)      +0.420 ns (ss)      0 or more
Hold slack, worst scene            +0.087 ns (ff)      +0.078 ns (ff)      0 or more
core_clk insertion, skew at ss     3.741, 0.357 ns     3.796, 0.444 ns     4.0, 0.7 ns
Mean insertion against 1.0,        +10, -17, -19 ps    +13.5, -14.0,       within 50 ps
core_clk ss/tt/ff                                      -19.3 ps
Mutants, all and control           90.0%, 90.0%        93.3%, 95.0%        85%, 70%
Lines, branches covered            99.2%, 98.9%        99.3%, 99.1%        90%, 90%
Static IR drop, VDD and VSS        0.24%, 0.23%        0.24%, 0.23%        3%
Clock pin slew at tt               98.6 ps             98.1 ps             150 ps
=================================  ==================  ==================  ===================

All 99 clock and port group means of ``make clock-targets`` lie within 50
ps of release 1.0's at ss, tt and ff. The cell count is the final layout's
35,659 cells less the 336 spare cells and their 336 tie cells. The cell
area of release 1.2 includes its new logic (synthesis gave 30,609 cells
against release 1.1's 29,217) and the spare cells, and stays 29,150 um2
below release 1.1's because sizing that setup repair made on paths with
slack is taken back (``runs/area-1.2.rst``).

Cells by reason
---------------

``scripts/buffer_report.py`` on the final DEF of REC12:

===========================  ======
Reason                       Cells
===========================  ======
synthesized                  30,702
scan_en tree                 229
clock tree                   709
port buffers                 269
slew                         2,306
capacitance                  140
hold                         55
antenna diodes               83
antenna buffers              92
control trees                402
spare cells and ties         672
total, taps and fill aside   35,659
===========================  ======

Power by group
--------------

``make power-groups`` on sign-off's table of power by instance for the
layout of REC12. The table holds 61.5 mW of standard cells and the kit
SRAMs' Liberty figures, and sign-off adds 5 mW for each SRAM for its total
of 101.5 mW.

======================  ======  ========  ======
Group                   Cells   mW        Share
======================  ======  ========  ======
memories (Liberty)      8       14.211    23.1%
clock network           765     15.686    25.5%
registers               7,208   25.501    41.5%
combinational logic     23,376  3.011     4.9%
repair cells            4,051   3.095     5.0%
======================  ======  ========  ======

Views
-----

``make handoff`` wrote these views in ``build/flow/views/`` for REC12, and
``scripts/view_manifest.sh`` listed their sizes and sha256 in
``manifest.txt``. The LEF, the six models, the scan order and the spare
cell list are the ones committed in ``views/``.

::

   view                            bytes  sha256
   ppmrx.gds                   113185874  f73a3184509486e938462b5e6dbc5b9b1068f6ae38458dc6bf328b012032aa9c
   ppmrx.def                    90685754  0900adfda49f0841b58fb2b57e0f5e2b1fea3b8c65954248d980876fd55c532c
   ppmrx.v                       6241906  0c4fde99620b48f3953ba0a819373f6ec9d03dc99a909f924d791ac5859270d6
   ppmrx.lef                      139634  79bed4429fce49262ccc388bb8ddcd67397c5bf71c7d851c06fd0de931f10c4c
   ppmrx_func_ss.lib              612503  9828dca581285a0a1e1036f284f462212b55a95d1757055e3c5886ad04a57b48
   ppmrx_func_tt.lib              688546  0374d018632ba110c551ebb58b51f0151ed5fba871c217fa637c149383b3ea24
   ppmrx_func_ff.lib              685877  f5bd7ef3d81f32116ae40766d219d223f64cd8a103eb6a8407b2dfa1a0ac46f4
   ppmrx_shift_ss.lib             605568  33b13a9cb394b5d7a4690b7341c9475eb87bf94c0a2d1f7bc48dcff3e12a93cc
   ppmrx_shift_tt.lib             679959  09386ffc0526eb026c00cfac31bd4563bb2cff1a64aa10185d88a375a8328c30
   ppmrx_shift_ff.lib             677305  9419ab7462ad1d9f469f183732bbfcd784b7cfd7ed5cb1f150a613ddbc63d48f
   ppmrx_scan_chains.txt          360448  7c20156848d7dec18955e38b9524121e851a16e91b416099c043fca11d9e6d8f
   ppmrx_spare_cells.txt           38869  e52049bf6638705c0fc80c7951174c2aceea6b15ff3f23aa46ac77816baafc79
   ppmrx_ss.spef                63358366  a99eafb7914f52981bf4465f839296418c3a3ddd6900ec28d10b95ee54ad2e6c
   ppmrx_tt.spef                61544958  4fbfcbde777fdd8b206b3d6ce8005f28c96b2ecd6bfdd8cb0486c48ca36f1e02
   ppmrx_ff.spef                59449743  ba91fa8236f85ec124038169eb60ed8ac3d24234a9c995333a1419a4854944d3
   ppmrx_func.sdc                 459893  af6d81d91f86264d27ea60a691aaeedb7c929e723ac59d70a8039f71f099dc4c
   ppmrx_shift.sdc                470449  308db7b822a0622557b11baebc7c3c1d0376bd52982ada24f716533967dc5968

``make lef-compare`` found the size and every pin equal to releases 1.0 and
1.1, and the cut-outs as the integration notes give them. ``make
view-check`` passed 168 of 168 items.

Integration
-----------

``doc/integration.rst`` says what changes for the chip: the delivery
latency is unchanged, ``VERSION`` reads 0x0102 and no register moves, the
abstract obstructs the whole outline less the pin cut-outs, the spare cells
are listed, and the scan chains hold the spare flops and are ordered anew,
so the chip's scan patterns must be generated again.

Open
----

* Steps of the Doppler rate from 0 to -1/1600 or -1/3200 slot per slot
  send a lane out of the groups in the bench, and the cycle model lets a
  lane slip against the drift after a long hold at 0. ``make slow-doppler``
  fails on them and stays as a listed miss (design review row B-11).
* Rate steps that reverse the sign keep the model's bound of up to 0.69
  words off a wrap, and no bench run takes them.
* A lone lane whose pulses wrap at rate 0 does not slip (row B-12).
* On random data the specification asks for a ``DWELL`` of 64 symbols or
  more (row B-6).
* Two mutants survive the draw over all modules and one the control draw
  (``runs/mutants.rst``), each answered outside the draw or unobservable.
* The SRAM write deselect costs about 0.8 mW on the deskew memories, and
  the read port's row stays selected after a read while its clock is parked
  (``runs/sram-gate-1.2.rst``). The gate proofs assume equal starting
  state.
* The SRAM views are typical only, so the figures that rest on them are
  estimates.
* Two spare flops were sized up by the flow.
