Release 3.0: spare-only trial of the change tier
================================================

Release 3.0 places a change tier of spares around each lane's wrap finder
in ``slot_sync`` and beside the timing loop's rate and phase registers,
sized from what release 2.1's mappings needed. Before the release run, a
change of that tier's shape is built from spares alone on the release
candidate's routed database, routed with ``make eco-layout``, proven equal
to the candidate's RTL with ``make eco-equivalence`` (with no patch in
``eco/``, the ECO level's reference is the sources as they are) and checked
with sign-off's slack and electrical items. The change keeps the netlist's function, so it tests the spares,
their reach and their timing and not a new function. This record holds the
method. The trial's figures are added when it runs on the release
candidate.

Method
------

Planning step
~~~~~~~~~~~~~

A metal change is planned from a change description, a small Python file
that names the new gates, the loads they take over and the functions that
the changed netlist must compute. ``eco/plan/plan.py`` reads the start
layout's routed DEF (cells, places and nets) and its spare view, and then:

1. proves each expected function with a SAT miter of the cut-out cone, on
   the netlist with the change made, against the description's reference.
   Cones stop at register outputs and ports. A reference may read any net
   or register of the start layout, so you can prove a net of the start
   layout equal to its RTL term and then use it;
2. proves each invariant true at reset and inductive on the changed
   netlist, and assumes it in every miter;
3. places the gates on free spares by an integer program (OR-Tools CP-SAT)
   that uses each spare once, keeps every net under the net rule and
   minimizes the added wire;
4. writes the change file for ``make eco-layout`` and a placement report.

Run it on a routed database (the DEF beside it is read, or written from
it with the router) or on a DEF::

   make eco-plan ECO_PLAN=change.py ECO_START=build/flow/14_eco.odb
   make eco-layout ECO_CHANGE=build/eco/plan/change.tcl

``ECO_PLAN_SPARES`` names the spare view, by default
``views/ppmrx_spare_cells.txt``. The step needs the Python package
``ortools``. Its integer program runs the workers interleaved in one
thread, so a plan repeats exactly for the same inputs and thread count. It prints each miter and the placement as it goes, and stops
with a line that begins ``eco-plan: FAIL``. A failed miter lists the
inputs at 1 of its counterexample. A gate that no free spare can take is
named with the nearest spare of its kind and the pins that it misses.

A description calls these names:

===================================  ==========================================================
Name                                 Meaning
===================================  ==========================================================
``title(text)``                      Title of the change file and the report
``scope(prefix)``                    Prefix tried first on every cell and register name
``spares(*regions, tier=None)``      Spare regions (and tier) that the change may use
``register(name)``                   Output of a register, by its RTL name
``net(name)``, ``pin("CELL/PIN")``   A net of the start layout, by name or by a pin on it
``register_input(name)``             The ``CELL/D`` pin of a register
``gate(name, kind, *inputs)``        A gate on a spare: ``inv``, ``buf``, ``nand2``,
                                     ``nor2``, ``and2``, ``or2``, ``mux2`` (A0, A1, S),
                                     ``a21oi`` and ``o21ai`` (A1, A2, B1); an input is a
                                     net, a gate, 0 or 1
``flop(name, data, clock)``          A spare flop of that clock; ``register=`` pairs it with
                                     a register of the new RTL for equivalence
``move("CELL/PIN", source)``         Moves a load to a gate or a net
``move_loads(net, source)``          Moves every functional load of a net (scan inputs stay)
``loads_of(net)``                    The functional loads of a net, as cell and pin
``expect(target, reference)``        Target is a ``CELL/PIN``, a net or a gate
``invariant(reference)``             A condition on registers that every miter assumes
``mux(s, one, zero)``, ``any_of``,   Build references, with ``~``, ``&``, ``|`` and ``^``
``all_of``
===================================  ==========================================================

An input at 1 needs a spare whose cluster tie drives its high output, and
a used spare flop behind a clock gate has the gate's enable tied high by
the change file. Each gate's output net is named ``eco_`` and the gate's
name.

The net rule limits the added wire of each net by the class of its driver.
The wire is the half perimeter of the box round the driver and the pins
that the change adds to the net, from cell centres. A start net (one that
a cell of the start layout drives) may feed one spare input, of a buffer
or of a spare flop's D, since run TR21 measured its reach with one buf_4
input as the new load. A change therefore takes each signal of the start
layout through a spare buffer first. It taps registers and cells of drive
2 or more only. Spare kinds that TR21 did not measure take the limit of
the nearest measured kind: the inverter and multiplexer that of drive 2,
the a21oi and o21ai that of the nor2, since their rising output also
passes two series PMOS devices.

============================================  ===============
Driver                                        Wire
============================================  ===============
Register of drive 1                           100 um
Register or cell of drive 2 or more           150 um
Logic cell of drive 0 or 1                    not to be tapped
Spare buf_4, and2_4, or2_4, nand2_4           300 um
Spare inv_4, mux2_4                           150 um
Spare nor2_4, a21oi_4, o21ai_4                80 um
============================================  ===============

The two load limits come from the tries on release 2.0's layout below.
There, logic cells of drive 0 and 1 gave 0.26 to 0.80 ns of slew at one
buf_4 input 27 to 84 um away, three of seven over the limit of 0.5 ns (an
o21ai_0 gave 0.80 ns at 58 um). A register of drive 1 that kept its loads
gave 0.50 to 0.54 ns at a nand2_4 or mux2_4 input 79 to 95 um away, and
0.40 to 0.49 ns at a buf_4 input 73 to 86 um away.

Cases
~~~~~

``make eco-plan-cases ECO_PLAN_CASES_DEF=<release 2.0's routed DEF>`` runs
each ``tests/cases/eco_plan_*.py`` on release 2.0's layout, whose DEF it
checks by its sha256, with ``views/release-2.0/ppmrx_spare_cells.txt``.
The correct case clears lane 3's ``stage1_advanced`` at its loads while a
wrap is tentative, read from registers only. It is a test of the step and
no proposal for the design. The others fail:

==================================  =======================================================
Case                                Result
==================================  =======================================================
``eco_plan_lane3_advance_hold``     passes: 5 gates placed, the tightest net 76 of 100 um
``eco_plan_lane3_advance_wrong``    fails: an or2 stands where the nor2 belongs (miter)
``eco_plan_lane3_false_invariant``  fails: the invariant is not inductive
``eco_plan_lane3_unbuffered``       fails: the and2 reads a register without a buffer
``eco_plan_lane3_side_confirm``     fails: the confirming term of S taps o21ai_1 and
                                    o21ai_0 outputs
``eco_plan_lane2_advance_hold``     fails: no free buffer within 100 um of lane 2's
                                    ``stage1_advanced`` and ``tentative`` registers
==================================  =======================================================

Trial generator
~~~~~~~~~~~~~~~

``eco/plan/trial.py`` writes the trial's change description from the
start layout. In each lane it takes the finder's registers (``tentative``,
``stage1_extract``, ``shift``, ``zone``, ``arm_count``, ``arm_negative``,
``stage1_advanced``, ``stage1_retarded``), and at the loop the rate bits
``loop_doppler[31:21]`` that a rate decode reads:

* a register's output is taken through a spare buffer, which drives the
  register's functional loads through one or two branches, its scan load
  staying on the register;
* a register's next state is passed from its driver to its D through a
  spare buffer and a branch, where the driver is one that the net rule
  lets a change tap;
* a branch is one gate that passes its signal or two that each invert it,
  with the spare inputs tied (to 1 where the ties drive a high output, or
  else to the signal itself);
* a spare flop of ``core_clk`` holds a buffered register output and is
  read by nothing, with its clock gate's enable tied high.

Every moved load is expected to see the function that it saw before, so
the planning step proves the netlist's function unchanged at each moved
pin. The shape is the change tier's groups less one of each kind, which is
what release 2.1's mappings needed:

==========  ===  ===  ====  =====  =====  ====  =====
Region      buf  or2  mux2  o21ai  nand2  nor2  flops
==========  ===  ===  ====  =====  =====  ====  =====
Each lane   12   2    8     2      4      5     2
Loop        3    0    0     0      7      7     0
==========  ===  ===  ====  =====  =====  ====  =====

Reach is judged among the chosen tier's spares, and a next state whose
driver has no such buffer within reach is left out with a line.

With a spare view that has a ``tier`` column, the trial uses the spares of
tier ``change`` only (``--tier`` names another). Plan it, route it and
check it on the release candidate::

   make eco-trial-plan ECO_START=<candidate's 14_eco.odb>
   cp build/eco/plan/trial.tcl eco/trial.tcl
   make eco-layout ECO_CHANGE=eco/trial.tcl ECO_START=<candidate's 14_eco.odb> ECO_START_CHECK=
   make eco-equivalence ECO_CHANGE=eco/trial.tcl ECO_START=<candidate's 14_eco.odb> ECO_START_CHECK=
   signoff run signoff/ppmrx.toml -D flow=build/eco/trial --only slack,electrical --out build/eco/trial-signoff

For a try on another layout, ``ECO_TRIAL_FLAGS`` takes ``--shape pieces``
(one branch of each kind a region), ``--regions`` and ``--skip-short``,
which leaves out the registers that no free spare reaches and names them.

Tries on release 2.0's layout
-----------------------------

The pieces were tried on release 2.0's routed database
(run REL20's ``14_eco.odb``, DEF sha256 388661578...) with its spare view, whose clusters have no tiers and whose
ties drive no high output. Each change was planned with ``make eco-plan``
or ``make eco-trial-plan`` and routed with ``make eco-layout ECO_DIR=build/eco30
ECO_THREADS=4 ECO_START=<that database> ECO_START_CHECK=``, on the working
tree's flow scripts of the day. The trial took ``ECO_TRIAL_FLAGS="--shape
pieces --regions lane1,lane3,loop --skip-short"``, since lanes 0 and 2 have
no spare in reach of their finder registers (as release 2.1 found). The
slews are the worst at ss of ``eco/timing.tcl``'s extraction.

=========================  ======  =====  ============  ===============  ======
Change                     Spares  Moved  Nets over     Setup ss / hold  Wall
                                   pins   slew limit    ff, changed      (s)
                                                        pins (ns)
=========================  ======  =====  ============  ===============  ======
Trial, inputs doubled      27      23     5             0.230 / 0.280    226
Trial, one input a net     27      21     4             0.694 / 0.280    228
Trial, next states         33      25     1             0.213 / 0.286    236
buffered
Trial, final               30      22     0             0.773 / 0.284    326
Side confirm of S          7       2      6             0.933 / 0.436    226
Side confirm, buffered     14      2      2             0.749 / 0.511    240
Advance hold (case)        5       2      0             1.995 / 0.646    315
=========================  ======  =====  ============  ===============  ======

The first trial tied both inputs of and2, nand2, a21oi and o21ai spares to
the signal, since no tie drives high, and put 0.78 to 1.80 ns of slew on
next-state drivers of drive 0 and 1. The nets over the limit went from 5
to 0 as the step learned the two load limits of the net rule. In the final
trial, the worst setup of the whole layout is 0.239 ns at ss and its
worst hold 0.062 ns at ff, and the router reported no DRC and no antenna
violation.

``signoff run signoff/ppmrx.toml -D flow=build/eco30/trial --only
slack,electrical --out build/eco30/trial-signoff`` on the final trial (413
s)::

   PASS  electrical   19 of 19 items passed, 409 s
   PASS  slack        42 of 42 items passed, 410 s
   figures: period_ns=12 setup_slack_ns=0.23957 hold_slack_ns=0.061725

Release 2.0's figures are those of run TR21's record (Release 2.1: framing
at a turn in metal, section Spare trial on the released layout):

================  ===========  ===========
func mode         Release 2.0  Final trial
================  ===========  ===========
Setup, ss (ns)    0.23957      0.23957
Setup, tt         3.3199       3.3199
Setup, ff         4.383        4.3830
Hold, ss          0.38432      0.33090
Hold, tt          0.14177      0.14175
Hold, ff          0.061726     0.061725
Pins over limits  0            0
================  ===========  ===========

The equivalence of the trial's netlist was not run here, since the
working tree's RTL is no longer release 2.0's.

The trial's full shape (``--shape tier``, every lane and the loop, 160
gates) does not fit release 2.0: lane 2's ``arm_count[0]``,
``arm_negative`` and ``zone[0]`` have no free buffer within 100 um (109
to 113 um). Every next-state driver of the finder registers in lanes 1
and 3 is a logic cell of drive 1 or 0, so the generator left every next
state out there.

Trials on release 3.0's candidate layouts
-----------------------------------------

The change script gained one rule for release 3.0's gated spare flops: a
change names a used flop's clock gate with its ``GATE`` alone, tied to the
high net of a spare tie cell, and the script checks that the pin's net
traces back through repair's buffers to its clock's enable flop. An
enable flop is never a free spare.

On run S31's layout (release 2.0's netlist with the two tiers), the
generator's full shape was planned in every lane and at the loop (139
gates, 8 flops and their 4 gates, 3,596 um of added wire, 259 s) and
routed (``make eco-layout``, 4 min), with 0.752 ns of setup at ss and
0.252 ns of hold at ff through the changed pins (``eco/timing.tcl``). It
was not signed off.

On run C32's layout, the candidate of ``runs/signoff-3.0.rst``, the
shape places in lanes 0 and 1 and at the loop but not in lanes 2 and 3
(``make eco-trial-plan ECO_TRIAL_FLAGS="--skip-short --regions ..."``,
one region at a time)::

   lane 2: the integer program has no placement that keeps the net rule
   with each spare used once
   lane 3: gate lane3_zone1_q1_1 (nor2) has no free spare in reach:
   nearest spare_lane3_26: _29629_/A 102.8/80 um, _33679_/A 87.4/80 um

The change tier stands beside the ``tentative`` and ``stage1_extract``
registers and their drivers, while the trial also moves the loads of the
finder's ``zone``, ``shift`` and ``arm_count`` registers, and in lanes 2
and 3 ``make spare-reach`` finds the change groups themselves short.
Run TR32 planned lanes 0 and 1 and the loop together (79 gates, 2,580 um
of added wire), routed them on C32's database and passed sign-off's slack
and electrical items::

   signoff run signoff/ppmrx.toml -D flow=build/trial32/trial \
     --only slack,electrical -j 4 --out build/trial32/signoff
   PASS  electrical   19 of 19 items passed, 502 s
   PASS  slack        42 of 42 items passed, 503 s
   figures: period_ns=12 setup_slack_ns=0.091827 hold_slack_ns=0.046193

``eco/timing.tcl`` gave the changed pins 0.091 ns of setup at ss and
0.276 ns of hold at ff, so the trial's own paths are the layout's worst
setup. The trial's netlist was not proven equal to C32's. The trial in
lanes 2 and 3, and with it the release, waits for a change tier whose
targets take in the finder's other registers and their loads.
