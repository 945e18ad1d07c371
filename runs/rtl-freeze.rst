RTL freeze
==========

The RTL is frozen at commit eb39e59, the last commit that changes
``rtl/``. The runs that followed it called for no RTL change: the first
whole sign-off (run F1) failed on a testbench stimulus, a cell choice of the
layout and the slew of eleven routed nets, none of them in the RTL.

At the freeze all twelve bench runs pass, the runs together cover 98.8% of
the RTL's lines and 98.0% of its branches, and the mutant draw catches 26 of
30 over all modules and 17 of 20 in control logic. CI runs the bench with
its coverage and mutants on every landing.

A later change to the RTL needs a reason from a report, a review or a
failing test, written in its commit message.
