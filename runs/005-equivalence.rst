005 Equivalence of the real netlist
===================================

The equivalence check proved a small stand-in netlist in seconds, but on the
real design it ended without an answer (exit 2): after 266 s as committed,
and after 22 to 25 minutes with reset and start-state settings at eight runs.

The cause was in the RTL. Six arrays were read past their end: a 3-bit run
index into six-entry arrays in the reader and the interval gate, and a 2-bit
index into the packer's three-entry beat array. Synthesis warned about each.
An index past the end reads x in the reference, and with ``golden_x: free``
the netlist must agree whatever that x holds, which it cannot. The same job
with x taken as don't-care proved equivalence in 21 s, which confirmed the
cause.

The arrays are now padded with zero entries to a power of two (commit
``909405d``, 0.1% more area), so every read is defined, and the check keeps
the stronger setting. The budget is now 300 s (commit ``30b8fb5``).

============================ ================ ================
check, six runs              before           after
============================ ================ ================
synthesized netlist          exit 2, 266 s    exit 0, 17.7 s
after global placement                        exit 0, 18 s
after placement                               exit 0, 20.8 s
============================ ================ ================

A copy of the synthesized netlist with one gate in front of ``axi_rdata[3]``
changed failed with exit 1 (not equivalent at that port) in 91 s, and the
placed copy in 108 s. A changed gate deep in an unpacker's pointer logic gave
no counterexample within the budget (exit 2), which fails as well.

Not checked here: ``scan_en`` is held at 0, and with ``control_rule: off``
glitches and the ``reg_clk`` crossing are not judged.
