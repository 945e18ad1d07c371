Framing at a slip
=================

At a step of the Doppler rate, release 1.1 framed symbols near a slip one
slot off or erased, because the dead zone of m = 0 lets the lane phase lag or
lead the pulses and the slip lands before or after the transmitter's wrap.
Its Doppler run showed 180 such symbols near 128 wraps, within the four a
wrap that the testbench allows. The mechanism was chosen on a cycle model of
the loop before the RTL changed.

Model
-----

``scripts/framing_model.cpp`` (``make framing-model``, output in
``build/model/framing_model.txt``) runs four lanes bit for bit as the RTL
does: the carry-save lane phases with carries waiting at bits 8, 16 and 24,
the integrator, the gain shifts (``kp_shift`` 6, ``ki_shift`` 12), the
interval end chosen a cycle early, the slip test's lead of 8 cycles of
``doppler + integ``, the slip applied to the first symbol whose slot 18 is
not yet framed, and the framing stages of ``slot_sync`` (error 3 cycles after
the word, phase 4 cycles after that). The NCO, which feeds no lane, is left
out. The transmitter is the testbench's: a pulse of 3 photons, one photon in
the neighbouring data slot when its phase fraction is 0.25 or more (or -0.25
or less), and a 21- or 19-slot symbol at each wrap. Lane words arrive every
16 ns against a 12 ns core cycle. A rate step changes ``DOPPLER`` and the
transmitter's drift within 16 cycles of each other. Slips land on both sides
of the wrap (columns early and late below).

Run FM1 (commit 0cd4255) ran 400 copies of the testbench's Doppler sequence
(0, +1/800 for 600 symbols, 0 for 75, -1/800 for 600, 0 for 75) and the
grid of the specification, section Framing at a slip: every step between two
of 0, +-1/3200, +-1/1600 and +-1/800 slot per slot, held for 300 to 900
symbols, until at least 10,000 wraps had passed at each rate.

Against the RTL
---------------

At release 1.1's behaviour the model frames 150,249 symbols off in 48,000
wraps of the testbench sequence, 3.1 a wrap (median of the 400 runs 2.0,
10% to 90% from 1.75 to 7.1). The RTL's Doppler run gave 180 in 128 wraps,
1.4 a wrap, which only 2 of the 400 model runs reach. The model's slips land
from 10 symbols before a wrap to 8 after it, where the testbench's comment
reports 4 either way. So the model is harsher than the RTL at release 1.1,
and the cause was not found. With the change both give 0: the model over
48,000 wraps, and the RTL's Doppler run over 128.

Mechanisms
----------

Late framing as planned holds the last K symbols of a lane (36 bits each)
ahead of delivery and frames them again once the wrap is known. The model
showed that the wrap is visible in the first symbol after it (m turns from
one sign to the other), and the slip is known before the next symbol is
framed, so the shift of every symbol is known when it is delivered and K = 0
suffices. A finer phase detector was not modelled: the testbench's pulses
give m only three values, and the ends of the dead zone, the only places
where the phase shows, are already what the detector uses.

The model also showed a fault of the loop itself. When the phase crosses
half a slot, dips back by one step and crosses again, release 1.1 sets both
requests and they cancel at the framing, so the slip is lost and the lane
stays a slot off until it goes LOST. The requests are now one count.

The table gives the testbench sequence over its 48,000 wraps.

====================================  ===========  ============  ===========
Variant                               Symbols off  Symbols held  Added cells
====================================  ===========  ============  ===========
Release 1.1                           150,249      0             0
Requests as a count, live framing     95,703       0             not built
Wrap finder, requests as two flags    54,387       0             not built
Wrap finder and count (chosen)        0            0             890
====================================  ===========  ============  ===========

The chosen design adds no latency and holds no symbol. Over the grid it
gives 0 at every step between 0 and +-1/800 and between two rates of one
sign (16 of 42 steps). Steps that reverse the sign give 98 to 6,950 symbols
off in about 10,000 wraps (edge pulses taken for a wrap when the phase turns
back). Steps between 0 and +-1/1600 or +-1/3200 give 174,775 to 1,129,040:
after a long hold at 0 the integrator's residual rate leaves the lane phase
at the far end of the dead zone, the lane slips against the drift, and its
live framing ends two slots off ("2 off" up to 769,069), which a shift of
one slot cannot mend. The model has no lock states, so such a lane counts on
where the receiver could go to LOST. These are bounds of the loop as
specified, and they are stated as such in the specification.

RTL and checks
--------------

``timing_loop`` keeps the requests as a count. ``slot_sync`` holds a shift
(-1 to +1), the finder's zone, an arming count and a flag to take back a
wrap found on an edge pulse, 12 registers a lane, and frames ``sym_data``
from the 36 slots that stage 1 already holds. ``sym_slot`` is decided from
the registered word. The first build decided it from the shift in the same
cycle, which was the block's latest path and cost 1,716 cells. The arming
count came from the random-traffic run (seed 3), where a background photon
beside a pulse armed the finder and the next pulse in slot 1 was delivered a
slot early.

==============================  ===========  ===========
Synthesis (``make synth``)      Release 1.1  This change
==============================  ===========  ===========
Cells                           29,225       30,115
Registers                       7,112        7,144
Area (um2)                      2,235,259.6  2,242,406.5
``slot_sync`` (one lane)        2,046        2,311
``timing_loop``                 5,360        5,373
==============================  ===========  ===========

``signoff run signoff/ppmrx.toml --only lock,design,bench,coverage,mutants``
(``--out build/bench-frame``, commit 0cd4255) passed: bench 20 of 20 items,
the Doppler run at "0 symbols off by a slot near 128 wraps", lines 99.153%,
branches 98.855%, mutants 26 of 30 over all modules (86.7%) and 18 of 20 in
control logic (90%). ``make loop-latency`` (on the RTL, no layout needed)
passed all 12 runs: "longest 12 core cycles over 330859 evaluations of the
assertion, limit 12".

What is open
------------

* Two surviving mutants lie in the new decision of the delivered slot
  (``framed_three`` and ``framed_one``, ``slot_sync.sv`` lines 956 and 958):
  no run has a symbol whose decision they change. A test with shifted
  symbols of two counts is needed. The testbench was not changed here.
* The branch that restarts the arming count on a change of sign is not
  covered.
* The testbench still allows four symbols off a wrap. The Doppler run now
  gives 0, so the bound can be tightened to 0 in the testbench.
* Sign reversals and steps from 0 to slow rates keep the bounds above. The
  second is a fault of the loop's integrator after a long hold at 0.
* The model's release 1.1 figures are harsher than the RTL's, cause not
  found.
