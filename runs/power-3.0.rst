Power of release 3.0 and its recovery
=====================================

Release 2.0 signed off 101.86 mW at tt against the specification's 101.8
mW, and release 3.0 adds a framing mechanism and more spare flops to the
same layout style. This record splits release 2.0's power into its parts,
sizes each recovery from the same activity and parasitics, and prices the
framing candidates against release 2.0, so that a candidate can be
rejected before the choice when the budget cannot hold it.

Sign-off computes power from a gate-level run of ``test=workload`` on the
routed netlist, counted over the steady window (47,166 to 296,718 ns),
with the tt parasitics of the routed layout. Its table has one row a cell
and adds 5 mW for each of the 8 SRAMs from the limits file, so the figure
is the table's total plus 40 mW.

Release 2.0 again (run PW1)
---------------------------

Run PW1 is ``signoff run signoff/ppmrx.toml --only power -j 4`` on a copy
of commit 66e7702 whose ``build/flow``, ``build/syn`` and ``build/macros``
are release 2.0's released build. It took 10 min 53 s and passed 8 of 8
items::

   PASS  power        8 of 8 items passed, 650 s
   figures: power_mw=101.86

Its figure is 101.8592386 mW, and its instance table and activity file are
byte for byte those of release 2.0's sign-off, so every figure below
starts from sign-off's own numbers.

``make power-recovery`` (``scripts/power_recovery.tcl``, run PW2) reads the
same layout, parasitics and activity in a timing session, checks that its
total equals the table's (61.8592 mW), and then reads each register's
power again with its data pins held still, which leaves the clock pin's
share. A table that is not the run's stops it (``power_recovery: FAIL
line 3 of tests/cases/power_groups_lost_field.tsv is unparsed``).
``make power-groups`` with that register table gives the groups:

==========================  ======  ========  =====
Group (PW1, PW2)            Cells   Total mW  Share
==========================  ======  ========  =====
SRAMs, table                8       14.212    23.0%
Clock tree                  656     15.495    25.0%
Clock gates                 56      0.194     0.3%
Registers' clock pins       7,120   23.455    37.9%
Registers' data, outputs            1.738     2.8%
Spare flops                 70      0.226     0.4%
Logic                       23,007  3.033     4.9%
Repair buffers              2,862   3.505     5.7%
Ties                        100     0.000     0.0%
Table total                         61.859    100%
SRAM supplies, 8 x 5 mW             40.000
Sign-off figure                     101.859
==========================  ======  ========  =====

Repair buffers are the slew (2,302 cells, 2.716 mW), capacitance (138,
0.754 mW), port, hold and antenna buffers. Spare gates, spare ties, control
and scan trees and the 100 tie cells draw no power, since their inputs hold
still in the workload. The clock tree's power is mostly its 537 leaf
buffers (11.564 mW, 448 of them clkbuf_16), and the clock pins and the tree
together are 64% of the table.

The spare flops' own power is their clock pins' (0.226 mW). Their share of
the leaf nets (1.858 fF of pin and, on average, 2.17 fF of the net's wire
per load) adds 0.075 mW, so the 70 free-running spare flops cost
0.301 mW. The earlier estimate of about 0.26 mW counted their pins only.

Spare flops behind a clock gate
-------------------------------

``make clock-gate-model`` (``scripts/clock_gate_model.tcl``, run PW5)
prices a leaf buffer (clkbuf_16) with the average other load of the spare
flops' leaf nets (54 fF), 2.24 fF of wire a load and a 0.1 ns input slew,
driving N spare flops (sdfxtp_1) either directly or through a clock gate
whose enable is held low, as in function. The gate's own clock pin and
wire stay on the leaf, and the flops' branch leaves it.

======================  ============  ============
Part (PW5), uW          core_clk      lane clock
======================  ============  ============
One free-running flop   4.547         3.411
One shut gate           4.021         3.016
  sdlclkp_1, own        2.318         1.739
  its pin and wire      1.703         1.277
======================  ============  ============

A gate over N flops therefore saves 4.547 N - 4.021 uW on core_clk: 0.53
uW for one flop, 9.62 uW for three and 32.4 uW for eight. sdlclkp_4 costs
4.235 uW and dlclkp_1 4.055 uW, so the smallest scan gate is the one to
use. Release 2.0 has one spare flop in each of its 70 clusters (65 on
core_clk, one on each lane clock and one on reg_clk):

=========================================  ======  ===========
Arrangement of release 2.0's spare flops   Gates   Saved mW
=========================================  ======  ===========
A gate in every cluster                    69      0.036
Four core_clk flops a gate                 17      0.227
A gate for each region's core_clk flops    8       0.263
=========================================  ======  ===========

A gate in every cluster recovers little, because a gate costs nearly what
one flop does. The recovery holds only where a gate serves about three
flops or more, such as one gate for the core_clk spare flops of each
spare region (centre 12, decoder 9, free 16, register 3, lanes 5 to 7).
The gated net never toggles in function, so its length costs no power, and
the lane-clock and reg_clk spare flops stay on their trees. In shift, the
gate opens with ``scan_en`` and adds its delay to the spare flops' clock,
so the tree builder must balance through it as it does for the SRAM gates,
and the scan chains' hold in shift must be checked. A metal change that
uses one spare flop ties its gate's enable high and gives back the power
of every flop behind that gate (4.5 uW each).

Kept symbols
------------

A keep of one symbol a lane holds 36 bits, 144 flops for the four lanes.
The bench's activity gives the rates: the symbol strobe of a lane
(``sym_valid``) is high in 0.300 of core cycles, one cycle at a time, and
the symbol register that a keep copies (``stage1_symbol``) toggles 0.0854
times a cycle a bit. The model prices 36 flops a lane with their own leaf
buffers (13 loads a leaf, as in release 2.0's tree):

==========================================  =====  ======
One symbol of keep depth, four lanes        mW     Source
==========================================  =====  ======
Free-running, held by an enable             1.155  PW5
Behind a gate on the symbol strobe          0.309  PW5
  of which the four gates and their pins    0.036  PW5
Each further symbol behind the same gate    0.272  PW5
==========================================  =====  ======

The design review's first figures (row RR6-3: 0.66 mW free-running, 0.20
mW gated) counted the flops' clock pins and not the leaf buffers that 144
more sinks need. Writing the kept slots through a gate on the strobe saves
0.85 mW a symbol of depth.

Other recovery in the power table
---------------------------------

Clock tree drive. The leaf buffers drive their loads with a worst slew of
108 ps at tt (79 ps on average), against sign-off's clock slew limit of
150 ps. ``make power-recovery`` gives each leaf buffer half its drive
(clkbuf_16 to clkbuf_8, clkbuf_8 to clkbuf_4) where every load stays within
a bound, and reads the whole table again afterwards (runs PW2 to PW4):

===========  ======  ==========  ==============  ==============
Slew bound   Leaves  Table mW    Saved mW        Leaf delay, tt
===========  ======  ==========  ==============  ==============
100 ps       91      61.802      0.057           +9.4 ps mean
120 ps       232     60.980      0.879           +19.8, max 38.1
150 ps       531     59.092      2.767           +27.2, max 46.7
===========  ======  ==========  ==============  ==============

The 91 leaves of the 100 ps bound are mostly behind the SRAM gates and idle
in the workload. At 120 ps, 187 clkbuf_16 and 45 clkbuf_8 leaves take half
the drive and save 0.88 mW with 30 ps of slew margin. The slower leaves
move each clock's insertion, which ``make clock-targets`` holds within 50 ps of
release 1.0's (release 2.0 is at -31.8 to +40.3 ps), so the tree builder's
balance target must take the delay, and the insertion and skew at ss are
not checked here.

Capture FIFO entries. Each lane's capture FIFO writes one of its 8 entries
a lane cycle, so an entry's write enable is high in 0.125 of cycles (the
DE pins' duty in the activity), yet its 16 enable flops are clocked every
cycle. The 512 storage flops draw 1.578 mW in their clock pins. A gate per
entry on the write enable saves 78.8 uW an entry in the model (92.6 against
13.8 uW, PW5), 2.52 mW for the 32 entries. From the layout's own clock
pins and tree share the saving is 2.30 mW, less 0.13 mW for the 32 gates.
The storage is written only through that enable, so the change keeps
every register's value.

Symbol words. ``sym_data`` of each lane's slot_sync and marker_detect, and
``write_data`` of each deskew buffer, copy a 32-bit word every core cycle,
and each word travels with a valid flag. Clocking each 128-flop group on
the symbol strobe saves 0.545 mW a group (priced as in the next section).
The keep candidates already move slot_sync's ``sym_data`` behind their
gate. Between strobes the held word then differs from release 2.0's, so
an equivalence with release 2.0 holds only on valid words, and each stage
must be shown to read the word only with its flag.

Not sized: the timing loop's lane phase and step registers (652 flops,
2.56 mW of clock pins) hold still in the workload but have no enable in the
RTL. ``make power-groups`` lists the registers by bus with their outputs'
toggle rate, for other buses that hold. Smaller repair buffers could
recover at most their internal power, 0.82 mW of slew and capacitance
buffers, since the switching power is their nets'.

Framing candidates
------------------

``make power-candidates`` (``scripts/power_candidates.py``, run PW6) reads
the synthesized netlists of release 2.0 and of each candidate, all from
the same synthesis rule (``build/syn30`` and ``build/rtl30/candidates``),
classes each flop by its clock (a clock port or a gate), and prices the
differences from release 2.0's layout and activity: a free-running
core_clk flop at its clock pin (3.903 uW, the mean of the layout's
core_clk flops), its share of the clock tree (0.6625 times the clock pin,
the tree's power over all clock pins) and its data (0.284 uW), 6.774 uW in
all; a flop on the symbol strobe at 0.300 of the clock part, 2.231 uW; a
gate on the strobe at 9.103 uW (PW5); and a logic cell at the layout's
mean, 0.1313 uW. The activity of the added registers is thus the bench's
rate for their clock and the layout's mean for their data, not a
simulation of each netlist.

==============  =====  =====  =====  =====  ========
Candidate       Free   Gated  Gates  Logic  Delta mW
(PW6)           flops  flops         cells
==============  =====  =====  =====  =====  ========
RSP             +0     +0     +0     +166   +0.022
RSP, keep 1     -112   +272   +4     +518   -0.047
RSP, keep 2     -96    +416   +4     +214   +0.342
RSP, keep 3     -80    +560   +4     +480   +0.807
RSP, erase 10   -31    +1408  +4     +1098  +3.112
2.0, keep 3     -80    +560   +4     +375   +0.793
2.0, keep 6     -32    +992   +4     +321   +2.075
==============  =====  =====  =====  =====  ========

The keep of one symbol costs less than RSP alone, because its candidate
moves the 128 ``sym_data`` flops onto the gated clock along with the 144
kept ones. The layout adds repair buffers and tree cells that these
figures do not hold, in proportion to the logic and sinks they add.

Release 3.0's budget
--------------------

Release 3.0 adds the change tier's 12 core_clk spare flops (3 a lane) to
release 2.0's 65. With four flops a gate, as ``spare_flops_per_gate`` in
``flow/settings.tcl`` allows, 77 flops need at least 20 gates:

==============================================  ========
Release 3.0 at tt, sign-off's method            mW
==============================================  ========
Release 2.0 (PW1)                               101.859
RSP (PW6)                                       +0.022
12 change-tier spare flops, free-running        +0.055
77 core_clk spare flops, four a gate            -0.270
Release 3.0 with RSP                            101.666
==============================================  ========

That leaves 0.13 mW for the mechanism beyond RSP (0.18 mW with a gate for
each region's flops, 8 gates, which saves 0.318 mW). RSP with a keep of
one symbol fits (101.60 mW). A keep of two or more symbols, the erase
window and release 2.0's finder with a keep of 3 or 6 do not fit with this
recovery alone. With a gate in every cluster instead, the spare flops
recover 0.072 mW against 0.055 mW added, and even RSP alone lands at
101.86 mW, over the budget. The leaf drive (0.88 mW at 120 ps) and the
capture FIFO entries (2.2 mW with their gates) are larger, but each needs
a layout run to show its insertion, skew and timing.

Not checked
-----------

* The recoveries are estimates on release 2.0's layout; none has been laid
  out, and release 3.0's own sign-off power run is the figure that counts.
* The leaf drive is judged at tt only, each leaf alone, on the power run's
  parasitics; insertion and skew at ss and ff were not run.
* The candidates' figures price added registers at the layout's mean rates.
  A gate-level run of the synthesized netlists with the kit's cell models
  and SAIF output stopped in the simulator's compiler (an internal fault
  after about 6 minutes, for release 2.0, RSP and RSP with a keep of one),
  so no candidate's netlist was simulated.
* The gate model takes one leaf's average load, wire and slew from the
  spare flops' leaf nets, and places 13 loads on each new leaf buffer.

Commands
--------

::

   cd build/power30/rel20     # commit 66e7702, with release 2.0's build folders linked in
   signoff run signoff/ppmrx.toml --only power -j 4 --out ../signoff-rel20               # PW1, 10:53
   cd ../../..
   make power-recovery THREADS=4 POWER_SIGNOFF_DIR=build/power30/signoff-rel20 \
     POWER_RECOVERY_DIR=build/power30/recovery                                         # PW2, 1:42
   make power-recovery ... POWER_RECOVERY_DIR=build/power30/recovery-leaf150 \
     RECOVERY_LEAF_SLEW=0.150                                                           # PW3, 2 min
   make power-recovery ... POWER_RECOVERY_DIR=build/power30/recovery-leaf100 \
     RECOVERY_LEAF_SLEW=0.100                                                           # PW4, 2 min
   make power-groups POWER_SIGNOFF_DIR=build/power30/signoff-rel20 \
     POWER_DEF=build/power30/signoff-rel20/layout/final.def \
     POWER_REGISTERS=build/power30/recovery/registers.tsv POWER_GROUPS_DIR=build/power30/groups
   make clock-gate-model GATE_MODEL_DIR=build/power30/gate-model                         # PW5, 2 s
   make power-candidates POWER_SIGNOFF_DIR=build/power30/signoff-rel20 \
     POWER_RECOVERY_DIR=build/power30/recovery GATE_MODEL_DIR=build/power30/gate-model \
     POWER_CANDIDATES_DIR=build/power30/candidates \
     POWER_CANDIDATES_REFERENCE=rel20=NETLIST POWER_CANDIDATES="NAME=NETLIST ..."        # PW6, 10 s
