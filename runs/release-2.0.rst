Release 2.0
===========

Release 2.0 of ``ppmrx`` is a new synthesis and layout of release 1.3's
function on release 1.3's die, outline, pins, macro places, power grid,
clock entries and scan domains. Release 1.3's change of the loop, kept as
patches on release 1.2's sources in release 1.3's commit, is now in
``rtl/`` and ``tb/``. The loop's own slip requests, which no lane read in
release 1.3, are removed with the registers that only they read, and
``VERSION`` reads 0x0200. The spares stand in clusters of drive-4 gates,
placed after global placement within reach of every register, so that the
next change can be made in metal.

Release 2.0 is commit 66e7702, tagged v2.0. Run REL20 was ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of that commit, made beside
the locked limit files, with an empty build folder. The sign-off command
ended in ``SIGNOFF PASS`` (31 passed, the lock and record items among
them, nothing pending). The project's checks passed 15 of 16, the spare
reach check failing as in REC21, so ``make signoff`` ended with ``1
passed, 1 failed``. The run took 56 min 54 s.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2347 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ppmrx: 31 passed; not applicable: frozen, levels, faults
   checks: 15 passed, 1 failed
   1 passed, 1 failed

Its GDS (sha256 7582915b...), DEF (388661578...) and every view of
``build/flow/views/manifest.txt`` equal those of run REC21 byte for byte,
two builds of the same inputs.

Sources
-------

The RTL is release 1.3's ``eco/rtl.patch`` applied to release 1.2's RTL,
less the loop's unread slip requests, with ``VERSION_VALUE`` 0x0200. Each
removed register and signal drives nothing that reaches a port or another
register that does:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Removed
     - Reason
   * - ``timing_loop``: ``slip_advance``, ``slip_retard`` (4 bits each,
       registers and outputs)
     - Release 1.3's lanes slip from their own wrap finders and read
       neither request
   * - ``timing_loop``: ``advance_offered``, ``retard_offered`` (4 bits
       each)
     - Read only by the requests' update
   * - ``timing_loop``: ``phase_top`` (4 x 2 bits), ``phase_live`` (4
       bits), ``phase_lead`` (8 bits), the combinational ``resolved_top``
       and ``LEAD_SHIFT``
     - Read only by the half-slot crossing test that raised the requests
   * - ``timing_loop``: input ``slip_taken``; ``slot_sync``: inputs
       ``slip_advance``, ``slip_retard`` and the register ``slip_taken``
       (one bit a lane)
     - The taken pulse only cleared the loop's requests, and the inputs
       were unread since release 1.3
   * - ``ppmrx``: the wires ``slip_advance``, ``slip_retard`` and
       ``slip_taken``
     - Joined only the ports above

``make respin-equivalence`` takes release 1.3's RTL from commit b4b88dc,
applies its ``eco/rtl.patch``, sets ``VERSION_VALUE`` to 0x0200 and proves
release 2.0's synthesized netlist equal to it at every port, with
registers free, so that the removed registers, which the reference still
holds under its keep attributes, are compared through the ports they
could reach. ``make equivalence`` proves the same netlist equal to
release 2.0's RTL.

::

   eqcheck: build/syn/ppmrx.v against the RTL in build/respin/eq/syn_ppmrx
   Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ...
   eqcheck: exit 0

With the reference's ``VERSION_VALUE`` left at 0x0103, the same proof
fails at ``reg_rdata[0]``, and its diagnosis names exactly bits 0, 1, 8
and 9 of the read data register, the bits in which 0x0103 and 0x0200
differ (``build/respin-0103``, design review row RR4-5).

The testbench is release 1.3's patched testbench with ``RELEASE`` 0x0200,
plus the new check of the lane phase (row C-7). Against release 1.3's
``tb/ppmrx_tb.sv`` with ``eco/testbench.patch`` applied, ``tb/`` differs
only in these lines and the new file ``tb/rate_takeup_check.sv``::

   -  localparam logic [15:0] RELEASE = 16'h0103;
   +  localparam logic [15:0] RELEASE = 16'h0200;
   +  // Integrator take-up, run at the end of the doppler test
   +  rate_takeup_check u_rate_takeup_check ();
   +
   +    // rates that the pulses do not have, taken up by the integrator
   +    u_rate_takeup_check.take_up_rates();

Sign-off refuses a ``bind`` in the bench, so ``ppmrx_tb`` instantiates
the check and calls it at the end of the doppler test. Nothing of release
1.3's tests is removed or loosened.

Layout runs
-----------

Run REC20 was ``signoff run signoff/ppmrx.toml --record`` on the first
routed layout of release 2.0 (the tree between commits 68994e6 and
6787c54), with ``make checks`` on the same layout. It failed two items:

::

   FAIL  crossings    7 of 8 items passed
           fail synchroniser/*.sync_stage2: ... stage 1 of 2
           (lane[0].u_capture.u_fifo.u_rd_reset_sync.stage1) must feed one
           flip-flop of its own clock and nothing else, and feeds ...
           stage2, scan_out[8], ...
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (383.10, 281.28)
   SIGNOFF FAIL ppmrx (not signed off): 28 passed; failed: crossings, drc

Synthesis had folded the constant D of two lane FIFOs' read reset
synchronizers into the core reset, which reaches them through the core
reset synchronizer's scan multiplexer, so the stitcher did not see their
first stages and ended chains 8 and 9 on them. The DRC marker stood beside
a synthesized ``and2_0``, a cell that the layout stages never choose for
this reason. Commit c163884 swaps every synthesized ``and2_0`` for
``and2_1`` in the scan swap stage and traces a D through the scan
multiplexer in the stitcher (design review rows D-7 and D-8). The layout
check compares each chain's end with the RTL's list of synchronizer first
stages, which names both of them, but ran only in CI. It is now one of
the project's checks.

Run REC21 was ``signoff run signoff/ppmrx.toml --record`` on the layout of
commit b9bc7e2, rebuilt from the scan swap stage, in 37 min 28 s, with
``make checks`` on the same layout beside it:

::

   PASS  crossings    8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=4.8052e+05 wire_length_um=2.5183e+06 power_mw=101.86
            setup_slack_ns=0.23957 hold_slack_ns=0.061726 ...
   SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, levels, faults, record
   checks: spare-reach failed
   checks: 15 passed, 1 failed

Every other check passed on REC21's layout: the layout check (12 items),
the clock targets at ss, tt and ff (99), the scan shift through all 13
chains (13) and the chain order (19), the view check (168 and 42), the
abstract against releases 1.0, 1.1 and 1.3 (901), the gray report, the
outline, the reset crossings, the loop latency (12 cycles at most over its
runs), the engine gate, the acquisition runs and the three proofs.
``make respin-equivalence`` and ``make equivalence`` passed on the
synthesized netlist of both layouts, which is the same file (sha256
e40d6550...).


Spare plan
----------

The spare stage placed 70 clusters on REC21's layout: 1,202 spare gates
and flops and 70 tie cells, 1,272 cells and 13,777 um2. The table counts
the clusters by region and gives ``make spare-reach`` on the routed
layout (REC21's checks).

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 54

   * - Region
     - Spares
     - Registers
     - Short
     - Fewest at a register; nearest spare flop of the same clock
   * - ``lane0``
     - 206
     - 1,042
     - 0
     - buf 8, and2 7, nor2 5, nand2 3, or2 1, inv 1; lane0_clk 223.8 um
   * - ``lane1``
     - 174
     - 1,031
     - 4 logic
     - the lane mix; lane1_clk 215.9 um
   * - ``lane2``
     - 180
     - 1,040
     - 7 logic
     - the lane mix; lane2_clk 160.9 um
   * - ``lane3``
     - 213
     - 1,032
     - 14 logic
     - the lane mix; lane3_clk 204.2 um
   * - ``centre``
     - 120
     - 1,555
     - 1 logic
     - one of each kind; core_clk 127.3 um
   * - ``decoder``
     - 90
     - 733
     - 3 logic
     - one of each kind; core_clk 132.1 um
   * - ``register``
     - 40
     - 537
     - 9 logic
     - one of each kind; reg_clk 92.1 um
   * - ``free``
     - 179
     - 150
     - 2 registers, 491 logic
     - inv and a21oi 0 at two registers; core_clk 136.2 um

Every lane register reaches the lane mix, exactly and with no margin. The
cells short are mostly repair and antenna buffers that the flow adds in
the macro channels after the spares are placed, and clock and port
buffers, so the check fails (row D-6). Each lane clock and ``reg_clk``
has one spare flop and ``core_clk`` 65. The spares and ties are 3.55% of
the placed cells and 2.87% of the standard-cell area, against 3% (row
D-1).

The trial change ``eco/trial.tcl`` was made on the first routed layout
(REC20's), in a folder of its own, with ``make eco-layout
ECO_CHANGE=eco/trial.tcl`` (3 min). In each lane it uses the lane mix of
one cluster, 8 buffers, 7 and2, 5 nor2, 3 nand2, an or2 and an inverter,
in function-neutral chains on nets within 60 um of the cluster. Its
changed paths kept 5.661 ns of setup (func ss) and 0.573 ns of hold (ff)
by ``eco/timing.tcl``, and ``signoff run signoff/ppmrx.toml -D
flow=build/trial/flow --only slack,electrical`` passed slack (42 items,
setup +0.157 ns, as the untouched layout) and failed electrical: 14 pins
over the 0.5 ns slew limit at ss, worst 0.794 ns, none at tt or ff. The
pins are the seven weak drivers (``o21ai_0``, ``nor3_1``, ``o21ai_1``,
``xor2_1``) that feed the spare buffers over 40 to 60 um, and those
buffers' inputs; no spare output was over the limit. A metal-only change
must therefore take its nets from drivers of drive 2 or more, or from a
spare buffer placed on the driver's side. The trial was not made again on
REC21's layout, whose spare names differ.


Figures against release 1.3
---------------------------

Release 1.3's figures are those of REC14 (level ``ppmrx_eco``) and
REL13; release 2.0's come from REC21 and its checks.

=========================================  ====================  ====================
Figure                                     Release 1.3           Release 2.0
=========================================  ====================  ====================
Words off or erased, the Doppler run       0, slips exact        bench passes
Steps that keep each lane's direction      0 off, no lane lost   bench passes
Steps that turn a lane's pulses back       at most 6 (bench 4)   bench passes (6)
Lone lane at rate 0; random acquisition    slips, 0 off; 0       bench passes
Loop latency; symbols per core cycle       12; 1.2002            12; 1.2002
Equivalence with release 1.3's RTL         n/a                   proven, every port
Cells placed, taps and fill aside          36,541                35,799
Standard-cell area                         483,825 um2           480,525 um2
Standard-cell area, spares aside           n/a                   466,748 um2
Spares and ties                            n/a                   1,272; 3.55%, 2.87%
Repair cells; power at tt                  2,501; 101.81 mW      2,530; 101.86 mW
Setup and hold, both modes, ss/tt/ff       +0.354 / +0.078 ns    +0.240 / +0.062 ns
core_clk insertion, skew at ss             3.795 / 0.445 ns      3.808 / 0.416 ns
Mean insertions against release 1.0        within 50 ps          -31.8 to +40.3 ps
Spare reach                                drive 2, 100-300 um   lane mix at every
                                                                 lane register;
                                                                 531 cells short
Trial change within slack and slew         n/a                   slack yes, slew no
                                                                 (14 pins, REC20's
                                                                 layout)
Abstract                                   equal to 1.2's        pins, obstructions
                                                                 equal to 1.3's;
                                                                 56 pins' antenna
                                                                 figures worse
Mutants all / control; coverage            90.0 / 95.0%;         93.3 / 95.0%;
                                           98.9 / 98.3%          98.9 / 98.3%
Flow against sign-off timing               +0.030 against        each difference
                                           +0.354, unexplained   over 50 ps traced
=========================================  ====================  ====================

Repair cells are the slew, capacitance and hold buffers of the flow's cell
area report (2,328, 138 and 64). The function rows of release 2.0 rest on
the sign-off bench's pass and the equivalence proof, and their counts per
seed were not measured again. The C-7 mutant is caught in REC21's draw
(28 of 30). The correlation is in ``runs/correlation-2.0.rst``, made on
REC20's layout.


Views
-----

``make handoff`` on REC21's layout wrote these views
(``build/flow/views/manifest.txt``); the committed ones in ``views/`` are
copies, and sign-off's rebuilt item held them equal (9 items).

::

   ppmrx.gds                   113503582  7582915b4dab7f45a22aca3f0c5bc62c1d08604d10543a55b01b061b7dead403
   ppmrx.def                    90825054  388661578b3c7bc38375237839b7950c92bb507b6d6d1edd75a7b72ca6d5c5c0
   ppmrx.lef                      139659  dc94eea6b59a75c417c38801c970eba5845a141a1a1efc988c8c82d148c76c59
   ppmrx_func_ss.lib              613106  fe1ad77a8daeee0474fefd681457079261fb0aa3879a12a88a89152c24a1a02a
   ppmrx_func_tt.lib              685533  87ae0ee6fe6c906c96a5721a3b22f71e8ae1c92bceb03c3faca9d8fb3d485068
   ppmrx_func_ff.lib              682057  1c8aecc2276d50c78f2df681580a79f78956d6a5a4b709f0ca5e71e94c815dd4
   ppmrx_shift_ss.lib             606253  1533d6fdcfbe58c2994e00d2fc15183538f4e779b798022962512030e3565cfc
   ppmrx_shift_tt.lib             677267  ccccbc3c39cda3ae8b79055d075e884736998c08bbc7d1ea669d028a5f8ee875
   ppmrx_shift_ff.lib             673528  dfa28bfbc45950293e2ebef5771007b8958acb958df2c82cef27dd2047cfd328
   ppmrx_scan_chains.txt          359197  cf24a36dd2b45c0cbb2e856e3043934eb1385cd7abc7d1e8d982aafe9a0cb7ea
   ppmrx_spare_cells.txt          144948  d17f5c4ec3c4c1938294aec6dff2c0cb660f404cbf2f47f2fd16c527ecf8b875

The abstract's pins, obstructions and cut-outs equal release 1.3's
(``make lef-compare``, 302 items against release 1.3). ``make
antenna-compare`` finds 230 of 286 signal pins at or better than release
1.3's antenna figures, so the integration notes ask for the chip's
antenna check to be run again. The chain order is new, and the chip's scan
patterns must be generated again.


Open
----

* The spare reach check fails on 531 cells (row D-6), and the spares and
  ties are 3.55% of the placed cells, over 3% (row D-1).
* Power at tt, 101.86 mW, is 0.06 mW over release 1.3's 101.8 mW.
* The trial change broke the slew limit on 14 pins at ss, on REC20's
  layout, and was not made again on the released layout.
* The flow's stages time with the layout tool's extraction, about 25 ps
  optimistic against sign-off (row D-4). Only the ECO timing script is
  aligned. Sign-off's reading of output ports with a reference pin was not
  settled (row D-5).
* 56 signal pins' antenna figures are worse than release 1.3's.
* At a turn a lane can frame up to 6 symbols a slot off, a bound from the
  cycle model and not a proof.
* The bench's runs took 61 s in REC21, over the 40 s of ``design.json``.
  Mutant survivors 14, 27 and 109 remain.
* Sign-off's DRC does not check density, and the SRAM views are
  typical-only.

