031 ``cme8``: the first full pass and its whole sign-off
========================================================

The routed layout of runs 029 and 030 (first clock tree, routing, hold repair
on the routed database, GDS; ``make final CONFIG=cme8``) had a whole sign-off
run of ``signoff/cme8.toml`` in both modes at SS, TT and FF, with 4 jobs, as
``make signoff CONFIG=cme8`` in a clean clone of ``285a0f4``. The clone was
brought to ``47fe2fc`` during the run; those commits change the scan shift
script, the idle power target and the tools notes, which the sign-off does
not read. It started at 04:43 UTC, with other work beside it at low priority
(runs 030 and 032).

The flow's own figures on the final database, with its extraction::

    router DRC markers 0, antenna violations 0
    slow corner, extracted: setup WNS 34.4 ps, TNS 0.0 ps, hold WNS 26.8 ps, TNS 0.0 ps
    fast corner, extracted: setup WNS 96.2 ps, TNS 0.0 ps, hold WNS 14.9 ps, TNS 0.0 ps
    Design area 52414 um^2 58% utilization.
    SLVT cells 7844 of 158519, 4.9 %

Verdict
-------

The run had not ended when this record was written, at 09:12 UTC, after 269
minutes. It had judged 29 of its 34 checks, in this order::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 104 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  structure    7 of 7 items passed, 186 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 272 s
    PASS  coverage     3 of 3 items passed, 366 s
    PASS  lvs          7 of 7 items passed, 1240 s
    PASS  crossings    5 of 5 items passed, 1444 s
    PASS  grid         7 of 7 items passed, 1636 s
    PASS  placement    4 of 4 items passed, 3185 s
    PASS  gatesim      24 of 24 items passed, 4035 s
    PASS  rtl          7 of 7 items passed, 5636 s
    PASS  power        3 of 3 items passed, 5830 s
    PASS  macros       11 of 11 items passed, 6193 s
    ERROR equiv        5 of 6 items passed, 6762 s
    PASS  drc          3 of 3 items passed, 7549 s
    FAIL  mutants      1 of 2 items passed, 7687 s
    PASS  electrical   13 of 13 items passed, 10348 s
    PASS  parasitics   3 of 3 items passed, 10360 s
    FAIL  slack        33 of 36 items passed, 10380 s
    PASS  corners      11 of 11 items passed, 10382 s
    PASS  exceptions   3 of 3 items passed, 15115 s
    PASS  constrained  19 of 19 items passed, 15118 s
    PASS  clocks       16 of 16 items passed, 15118 s
    PASS  sdc          20 of 20 items passed, 15119 s
    FAIL  ir           0 of 2 items passed, 16015 s

The drop check reported::

    fail drop/VDD: 3.6814 % (at most 3), 25.8 mV at clkbuf_leaf_8_core_clk (86.022, 256.23)
    fail drop/VSS: 3.125 % (at most 3), 21.9 mV at clkbuf_0__041054_ (85.806, 224.1)

The checks ``routing``, ``levels``, ``goals``, ``faults`` and ``record`` had
not reported, so there is no verdict yet. The timing check's own reports give the worst
slack of each mode and corner:

============ ============= ============= ============= =============
mode         setup SS      hold SS       hold TT       hold FF
============ ============= ============= ============= =============
``func``     +60.2 ps      +24.8 ps      +20.1 ps      +11.4 ps
``shift``    +146.2 ps     -37.2 ps      -29.6 ps      -27.6 ps
============ ============= ============= ============= =============

Setup at TT and FF is met by at least 105.0 ps in both modes.

Failures by class
-----------------

Every failing item is in ``signoff/pending`` under ``cme8`` with its figure.
The drop is to be mended by a stronger grid, never a denser bump array.

=================== ======================================================================
class               items
=================== ======================================================================
timing (hold)       ``slack``: hold in shift at SS, TT and FF, one endpoint each time,
                    ``scan_en`` to ``u_scorer.cand_range[229]/SE`` (below)
equivalence         ``equiv``: 15 of 36,970 registers' next states undecided,
                    ``u_reader.a_base[0:4]``, ``a_offset[0:4]``, ``b_low[0:4]``
testbench           ``mutants``: 25 of 30 caught in the draw over all modules (bar 26);
                    the control draw caught 18 of 20 (bar 14)
supply              ``ir``: static drop 3.68 % on VDD and 3.13 % on VSS (limit 3 %), worst
                    in channel A beside the top of the fence stacks
=================== ======================================================================

The five survivors change the engine enable's pair-busy term
(``rtl/cme.sv``), the job intake's busy term, the read grant of pair 3, a
fence hold bit of bank 5 while walking and the reader's table index at a
merge start. At six runs the draw catches 26 of 30 with survivors of the same
kinds. They need better tests at eight runs; no test was added yet.

Own checks
----------

Run on the same database in the working copy's build folder, at commit
``47fe2fc``:

============================== ======================================================== ========
check                          result                                                   verdict
============================== ======================================================== ========
clock report                   skew 63.6 ps, insertion 361.0 ps from the source and     FAIL
                               339.6 ps from the pin (limit 350), ``reg_clk`` 341.5 ps,
                               gated 99.8 % (run 030)
idle power                     3.344 of 28.706 mW, 11.6 % (limit 15 %)                   PASS
floorplan and scan             every item, chains of 2,300 and 2,301 flops               PASS
scan shift simulation          16 chains, 36,807 flops, 2,601 shift cycles               PASS
four-state reset, RTL          4,131 cycles, 0 unknown samples                           PASS
four-state reset, netlist      4,131 cycles, 0 unknown samples                           PASS
``scan_en`` in shift           hold -23.1 ps (SS), -33.8 ps (TT), -36.0 ps (FF) at       FAIL
(``make scan-en-timing``)      ``u_scorer.cand_range[229]``; setup +4,332.9 ps (SS)
============================== ======================================================== ========

The scan shift simulation first reported all sixteen chains open on the
placed netlist. Port buffering with the ``scan_en`` case value lifted also buffers
the scan outputs, and the script took a scan output as reached only through
an ``assign`` to the port. It now also takes a net that a cell drives and
that is an output port (commit ``fa6a258``); on ``cme``'s release 1.0 netlist
it still passes, with the same 16 chains of 1,798 and 1,799 flops.

The ``scan_en`` miss
--------------------

The placement check passes (run 029): the port net drives its buffer
``input20567`` alone. That buffer's net has three loads, the tree's first
cells and the scan enable of ``u_scorer.cand_range[229]``, 1 um away. The
shift budget allows the input to change at 0 ns, so the enable misses hold by
28 to 37 ps. The flow repairs hold with the functional constraints only, in
which ``scan_en`` is held at 0, so no stage sees the path. This is the hazard
of releases 1.0 and 1.1 one cell further from the pin. The port check needs
the next step too (the port buffer drives only buffers or inverters), and hold
repair needs the shift constraints; both are work for closure.

Not run
-------

The five checks above had not reported. The hand-off views, further design
rule draws and a record of figures were not made for ``cme8``.
