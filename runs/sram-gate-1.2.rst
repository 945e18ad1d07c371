SRAM write gate and decoder port pointers
=========================================

Release 1.2 changes two small parts of release 1.1's RTL. The SRAM
wrappers deselect the macro's write port after every write instead of
clocking it in every read cycle, and the decoder port's skid pointers can
no longer index past their three entries. Both changes are proven against
release 1.1's modules (tag v1.1, commit 357e276).

What the macro does with a held write
-------------------------------------

Release 1.1 opens the write port's clock gate on reads as well as writes.
Its notes said that this fresh write request ahead of a read served only
the testbench's macro model, which compares a read with the last write
request that port 0 took, and that the silicon would not need it. The
kit's own views of ``sky130_sram_1kbyte_1rw1r_32x256_8`` and
``sky130_sram_2kbyte_1rw1r_32x512_8`` were read in place under
``$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/``: the behavioural
Verilog, the SPICE netlist and the typical Liberty. The folder holds no
other document of the macros.

The behavioural model registers each port's inputs at the rising edge of
its clock and writes once, at the next falling edge, from the registered
request. With clk0 parked low after a write it does nothing more, and a
read on port 1 takes its data from the array without looking at port 0's
registered request. Its only cross-port check is a warning, at the rising
edge of clk1, when port 0's live pins select a write to the same address.
By that model alone, a read needs no fresh request on port 0.

The SPICE netlist says otherwise. In the subcircuit ``control_logic_rw``
the chip select and write enable are flip-flops on the buffered clk0, the
word line enable is the inverted clock ANDed with the registered chip
select, the write driver enable adds the registered write enable and the
replica bit line delay, and precharge is off while the clock is low. A
write taken at a rising edge therefore keeps its word line and write
drivers on for as long as clk0 stays low, which with a gated clock is
until the next open cycle. A read of that address on port 1 meanwhile is
a simultaneous read and write of one address, which the kit's model warns
of when both are taken at one edge and which the views do not
characterize. Release 1.1's gate avoided that by
giving port 0 a rising edge, and so a deselect, ahead of every read.

The finding is that the notes were wrong and the testbench's model is
right for the silicon. The model keeps a write pending until the next
rising edge of clk0 and fails a read of that address, which is what the
netlist shows, though its comment and message spoke of a read "in the
cycle it is written". Only those words were corrected. No check of the
model changed.

The change
----------

Each wrapper now registers ``we`` into ``deselect`` and enables the write
gate on ``we || deselect``, with ``csb0`` still ``!we``. After the last
write of a burst the gate gives the macro one more rising edge with csb0
high, so port 0 drops its write at the next rising edge, as the
ungated macro of release 1.0 did. No read can meet a held write, and
port 0's word line is never left on across idle cycles. The register has
no reset because its only effect is one extra deselect edge.
Synthesis gives 7,120 registers, 8 more than release 1.1's 7,112.

Proofs of the wrappers
----------------------

``make sram-gate-proof`` now takes release 1.1's wrappers and clock gate
from commit 357e276 as the reference (``SRAM_GATE_WRAPPER_RELEASE``); the
top comparison keeps release 1.0 (d9ccb02). Both sides use the
testbench's macro and gate models. The bench asserts, at every step, the
word at a free probe address (``word_equal``), the read data from that
address (``read_data_equal``), and that the gated macro holds a write
request exactly in the cycle after a rising edge that took a write
(``write_released``). Together they cover ``rdata``, the stored words and
the macro's held request for every input sequence, ``scan_en`` included.
The last assertion is also what closes the induction.

==============================  ======  ==============================  ======
Task                            Result  Method                          Time
==============================  ======  ==============================  ======
``sram_256x32``                 PASS    k-induction, depth 8, closes    1 s
                                        over 3 steps
``sram_512x32``                 PASS    k-induction, depth 8, closes    2 s
                                        over 3 steps
``ppmrx``, wrappers and         PASS    k-induction, depth 2, closes    249 s
decoder port cut                        over 1 step
==============================  ======  ==============================  ======

The ``ppmrx`` task stood only while the rest of the top equalled release
1.0's, and was dropped once release 1.2's changes to ``slot_sync`` and
``timing_loop`` were merged. The two wrapper tasks and the decoder port proof
remain in ``make checks``.

``make checks-cases`` with the ``sram_gate_*`` cases fails each bad input
as its expect line says (6 of 6):

==================================  ===================================
Case                                Fails on
==================================  ===================================
``sram_gate_write_only``            ``write_released``, no deselect edge
``sram_gate_read_opens_write``      ``write_released``, release 1.1's gate
``sram_gate_deselect_writes``       ``write_released``, csb0 low in the
                                    deselect cycle
``sram_gate_byte_unwritten``        ``word_equal``, write mask 4'h7
``sram_gate_read_on_write``         ``read_data_equal``, read gate on
                                    ``we``
``sram_gate_top_scan_tie``          ``ports_equal``, wrapper scan enables
                                    tied low
==================================  ===================================

Write port edges and power
--------------------------

``make sram-clock-rates`` runs ``test=workload`` (24,915 core cycles) with
a probe bound into each wrapper. Every bank memory writes and reads in
27.4% of cycles each, and every read there follows a write to the same
address, so its write port runs in 54.7% of cycles under any of the gates
below. Each deskew memory writes in 28.6% and reads in 27.4% of cycles.

=========================  ================  ==============  ============
Deskew memory              Release 1.1 gate  Deselect gate   Address gate
=========================  ================  ==============  ============
``deskew[0]``              0.3333            0.5725          0.2863
``deskew[1]``              0.5143            0.5725          0.2863
``deskew[2]``              0.4406            0.5725          0.2863
``deskew[3]``              0.4967            0.5725          0.2863
Write port power, 4 ports  2.85 mW           3.66 mW         1.83 mW
=========================  ================  ==============  ============

The figures are write port edges per core cycle. The typical Liberty
charges 9.589 pJ (256 x 32) and 13.808 pJ (512 x 32) on each rise and
fall of a port clock, so a port costs 1.598 mW and 2.301 mW per edge per
cycle at 83.3 MHz. These energies give 31.2 mW for the 16 ungated ports,
close to the 31.4 mW that release 1.0's power table shows. The bank write
ports take 5.04 mW under every gate.

The deselect gate costs about 0.81 mW more than release 1.1's on the
workload, because deskew writes come singly and each needs its own
deselect edge, while release 1.1 often shared the read's edge with a
write. The deselect gate has the fewest edges of any gate that never
leaves a write held on port 0, and it beats release 1.1's only where
reads come without writes nearby. The address gate, which
opens only for a read of the held write's address, would save about
1.0 mW but needs 9 registers and a comparator in each deskew wrapper and
leaves the word line on while parked, as release 1.1 does. It was measured
by the probe only and not built. Sign-off's power check gives the real
figure on the next layout.

Decoder port pointers
---------------------

Synthesis (``make synth THREADS=4``) warned on every build that the head
read of the three-entry skid arrays through a 2-bit pointer can pass the
end of the arrays:

.. code-block:: text

   Warning: [SV-276] rtl/decoder_port.sv:123: this read of skid_data can pass the end of [2:0]
   Warning: [SV-276] rtl/decoder_port.sv:124: this read of skid_keep can pass the end of [2:0]
   Warning: [SV-276] rtl/decoder_port.sv:125: this read of skid_marker can pass the end of [2:0]

Both pointers now wrap to 0 from 2 or above, the tail is written and the
head selected by entry value (code 3, unused, selects entry 0), and an
assertion holds both pointers below three.

============================  ===========  ===========
``make synth THREADS=4``      Release 1.1  Release 1.2
============================  ===========  ===========
SV-276 warnings               3            0
Warnings of any kind          3            0
Cells                         29,225       29,054
Registers                     7,112        7,120
============================  ===========  ===========

The release 1.2 column includes both changes of this record.

``make decoder-port-proof`` compares the new port with release 1.1's
(``decoder_port`` is unchanged since release 1.0) from reset under free
inputs, reset included. It asserts every output, every register and the
pointer range, and passes by k-induction at depth 10 in 23 s. The port's
own assertions are left out, because they check a bank read latency that
free inputs do not keep. Two bad cases fail as expected: the head selected
by the write pointer (``ports_equal`` at step 4) and a write pointer that
wraps one entry late (``pointer_range`` and ``state_equal`` at step 5).
The target runs in ``make checks``.

The top comparison cuts registers, so a cut skid pointer can take code 3,
where the new port reads entry 0 and release 1.0's reads nothing. With the
new port the ``ppmrx`` task failed at step 1 for that reason, and it now
cuts the decoder port like the wrappers. The decoder port proof covers
the port from reset.

Testbench
---------

``make bench`` (sign-off groups lock, design, bench, coverage and mutants)
passed on this branch with the model unchanged in function: lock 2 of 2,
design 14 of 14, bench 20 of 20 with all 12 runs at ``BENCH PASS``,
coverage 3 of 3 and mutants 2 of 2. No run printed the model's read
error. The five surviving mutants are those of release 1.1, none in the
SRAM wrappers or the decoder port.

As a probe, the workload run was repeated with both write gates enabled
on ``we`` alone, by ``make sram-clock-rates`` with patched copies of the
wrappers outside the repository. The model printed 31,272 reads of a held
write, no aligned group was ever checked, and the run ended in ``BENCH
FAIL`` with 18 errors, so the bench does see a gate that parks a write
ahead of a read.

Open and unchecked
------------------

* The read port is gated on ``re`` alone, and by the same netlist a read
  keeps port 1's word line and sense enable on while clk1 stays low. A
  later write of that address on port 0 then meets a held read. The bench
  and model do not check this case, and no deselect edge follows a read.
* The netlist reading is not simulated. The power figures are estimates
  from the typical Liberty and the workload's rates, not a sign-off run.
* The ``ppmrx`` top comparison holds only while the rest of the top equals
  release 1.0's. Release 1.2's functional changes elsewhere will make it
  fail, and it must then be retired or moved to another reference.
* The proofs assume equal starting memory and say nothing of X at
  power-up, the new ``deselect`` register included.
