Release 1.3
===========

Release 1.3 of ``ppmrx`` is tag v1.3, commit b4b88dc. It is release 1.2's
routed layout with the change of ``eco/``: each lane slips its framing at
the wraps that its own wrap finder sees, the finder holds a wrap found on
an edge pulse tentative and turns a wrap back on a pulse beside the data
slots, the guard test of TRACK leaves out the words framed a slot off, and
``VERSION`` reads 0x0103. Release 1.2's RTL, testbench, constraints and
layout scripts are unchanged; the change is ``eco/rtl.patch``,
``eco/testbench.patch`` and the layout script ``eco/change.tcl`` with its
generated entries (``runs/eco-1.3.rst``). The change adds 882 cells and
uses one spare gate, so it is not metal-only. The commits after b4b88dc
change only ``README.rst``, ``runs/``, the README picture and its make
target ``readme-picture``, which now draws the ECO layout. The layout and
the sign-off read none of them (``runs/signoff.csv`` aside, which they
leave as it is).

Release run
-----------

Run REL13 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of b4b88dc, with an empty build folder. It rebuilt release 1.2's block
(synthesis, layout to GDS, hand-off views), signed off the level ``ppmrx``
and ran the project's checks on it, applied the change of ``eco/`` to the
routed database, signed off the level ``ppmrx_eco`` and ran the project's
checks on the changed layout.

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ppmrx: 30 passed; not applicable: lock, frozen, levels, faults
   checks: 14 passed, 0 failed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ppmrx_eco: 31 passed; not applicable: lock, levels, faults
   eco-checks: 7 passed, 0 failed
   4 passed, 0 failed

Nothing was pending at either level (``tb/pending``, the one pending list,
holds no row), and the record check compared every figure of both levels
with ``runs/signoff.csv``, which run REC14 wrote; every figure of
REL13's two reports that the file holds equals it to the six significant
digits that it keeps. The rebuilt start layout equals REL12's
(``ppmrx.def`` sha256 0900adfd..., ``ppmrx.gds`` f73a3184...), and the ECO
layout equals REC14's byte for byte (``ppmrx.gds`` a8eb5c65...,
``ppmrx.def`` c6fc2ac3...), two builds of the same inputs. The LEF, the
six models, the scan order and the spare cell list that REL13 wrote equal
the committed files in ``views/``. The run took 2 hours 10 minutes 26
seconds of wall time.

The lock item was not applicable in REL13: the clean checkout stood in a
folder with no locked files beside it, so sign-off compared nothing. On a
second clean checkout of b4b88dc beside the locked files, ``signoff run
signoff/NAME.toml --only lock`` passed for both levels (``0 of 2 locked
files are missing or changed``), which is the lock item alone and no
sign-off. By the sign-off report the bench's twelve runs took 63 s in
REL13 and 47 s in REC14.

CI (``.ci/run``, which runs ``make ci``) passed on a fresh clone of commit
61eccbe, whose sources are those of b4b88dc but for the README picture's
target and the records, with an empty HOME and an empty build folder: 13
of 13 steps, the bench and early sign-off of ``ppmrx_eco`` on the patched
sources among them, in 23 minutes 52 seconds.

Before and after
----------------

The figures of release 1.3 are those of REC14, which REL13 printed again,
from the project's checks on the same layout, from the bench
record ``runs/tests-1.3.rst`` and from the cycle model's run LM3
(``runs/loop-model-1.3.rst``). Release 1.2's column is REC12 and REL12.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.2 (REC12, REL12)
     - Release 1.3 (REC14, REL13)
     - Target of 1.3
   * - Words off or erased, the Doppler run
     - 0 in 128 wraps
     - 0, with the slip counts held exactly
     - 0, held exactly
   * - Steps between 0 and 1/1600 or 1/3200, either sign, holds to 5,000
       symbols
     - bench fails 3 of 4; model up to 1,129,040 symbols off
     - bench: 0 off, no lane lost, no slip against the drift (seeds 1 to
       6); model LM3: 38 off over the slow steps at 200 ppm, all at a turn,
       0 lost
     - 0 off, no lane lost, no slip against the drift; in the sign-off
       bench
   * - Sign-reversing steps
     - up to 0.69 a wrap in the model; no bench run
     - bench: at most 2 off at one turn (seed 1), 4 (seeds 2 to 6); model
       LM3: at most 6 at one turn, 0 lost
     - 0 the aim, else the specification's derived bound (6) held by a
       bench run
   * - Lone lane wrapping at rate 0
     - does not slip
     - slips at each of its 26 wraps, 0 off
     - slips at its wrap, 0 off
   * - Model against RTL
     - unexplained difference
     - equal line for line on the bench's stimulus but one symbol line after
       a lane reset (design review row C-6); release 1.1's difference
       explained (row C-1)
     - equal, or each difference explained
   * - Acquisition on random data
     - 0 wrong offsets, every one within the bound
     - 0 wrong offsets in the bench
     - unchanged
   * - Loop latency; symbols per core cycle
     - 12; 1.2002
     - 12 (879,640 evaluations); 1.2002
     - at most 12; at least 1.2
   * - Cells, taps and fill aside
     - 35,659 placed
     - 36,541 placed (all-layer change, 882 added)
     - all-layer: at most 37,000
   * - Repair cells; power at tt
     - 2,501; 101.5 mW
     - 2,501 (the change adds none); 101.8 mW
     - at most 3,000; at most 110 mW
   * - Setup and hold, both modes, ss/tt/ff
     - +0.420 / +0.078 ns
     - +0.354 / +0.078 ns
     - 0 or more
   * - core_clk insertion, skew at ss; mean arrivals against 1.0
     - 3.796 / 0.444 ns; +13.5, -14.0, -19.3 ps
     - 3.795 / 0.445 ns; +16.0, -12.9, -18.8 ps
     - within 4.0 / 0.7 ns; within 50 ps of 1.0
   * - Frozen
     - not applicable
     - PASS: base_layers, pins, pin_order, outline, clock_tree
     - PASS
   * - Cells added, moved, removed
     - not applicable
     - 882, 0, 0; 1,477 nets rerouted
     - metal-only 0; all-layer moved 0
   * - Mutants all / control; coverage lines / branches
     - 93.3 / 95.0%; 99.3 / 99.1%
     - 90.0 / 95.0%; 98.9 / 98.3%, on the patched RTL
     - at least 85 / 70%; 90 / 90%

The bench's slow steps keep each lane's direction, and the model's 38
symbols off in its slow steps lie at turns where a lane's pulses change
direction, which the specification's bound at a turn covers
(``runs/loop-model-1.3.rst``).

Views
-----

The ECO stage wrote these views in ``build/eco/flow/views/`` for REC14.
The LEF, the six models, the scan order and the spare cell list are the
ones committed in ``views/``. ``make lef-compare`` found the LEF equal to
release 1.2's, and ``make view-check`` passed in the ECO level's checks.

=========================  ===========  ==================
View                       Bytes        sha256 (first 16)
=========================  ===========  ==================
``ppmrx.gds`` (ECO)        114,516,106  a8eb5c65...
``ppmrx.lef``              139,634      79bed4429fce4926
``ppmrx_func_ss.lib``      612,527      570a6ba60de813be
``ppmrx_func_tt.lib``      688,545      c6b5e844037e5b50
``ppmrx_func_ff.lib``      685,879      85cfbbb2751dbc8c
``ppmrx_shift_ss.lib``     605,589      c6930eddb192367f
``ppmrx_shift_tt.lib``     679,952      d9235afbe40e995c
``ppmrx_shift_ff.lib``     677,306      3694e870d08b6620
``ppmrx_scan_chains.txt``  360,448      7c20156848d7dec1
``ppmrx_spare_cells.txt``  42,232       9f529d7065364152
=========================  ===========  ==================

Open
----

* At a turn a lane can still frame up to 6 symbols a slot off; 0 was the
  aim. The bound is the cycle model's largest over 4.5 million wraps, not
  a proof, and the bench holds it.
* The change is not metal-only: it adds 882 cells on the base layers, on
  filler sites of the lane regions, and moves none.
* The loop's own slip requests stay in the layout and the patched RTL,
  unread.
* Mutant survivor 5, bit 22 of ``lane_rows_carry``, is seen only by ``make
  loop-trace`` and not by the bench (design review row C-7).
* The model's replay after a lane reset in the middle of a run differs
  from the RTL in one symbol line (row C-6).
* The bench's twelve runs took 47 s (REC14) and 63 s (REL13) in
  sign-off, over the 40 s that ``eco/design.json`` gives, which sign-off
  notes as slowing gatesim and mutants.
* The chip's scan patterns must be generated again: the chain order is
  release 1.2's, the captured values are not.
* Release 1.2's open items (``runs/release-1.2.rst``) other than the rate
  steps, the reversals and the lone lane stay as they were.
