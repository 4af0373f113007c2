033 ``cme8``: the whole sign-off of the first full pass, to its verdict
=======================================================================

Run 031 stopped with the session after 29 of 34 checks. The same routed
layout (runs 029 and 030, ``make final CONFIG=cme8`` at ``285a0f4``) had a
second whole sign-off run, ``make signoff CONFIG=cme8 SIGNOFF_JOBS=6``, in
the clean clone of run 031 brought to ``4001ae8``. The commits since
``285a0f4`` change no stage input, so the flow's stamps kept every database
and nothing was built again. It started at 09:20 UTC with 6 jobs, beside
the trials of run 034 and the testbench work of run 035.

.. image:: 033-final.png
   :alt: routed layout of cme8, the first full pass

Verdict
-------

The run ended after 16,627 s (4 h 37 min) with::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 123 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  structure    7 of 7 items passed, 177 s
    PASS  bench        15 of 15 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 304 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    5 of 5 items passed, 691 s
    PASS  lvs          7 of 7 items passed, 1423 s
    PASS  placement    4 of 4 items passed, 2846 s
    PASS  gatesim      24 of 24 items passed, 3098 s
    FAIL  equiv        6 of 7 items passed, 4129 s
    OPEN  mutants      1 of 2 items passed, 4245 s
    PASS  rtl          7 of 7 items passed, 4519 s
    PASS  grid         7 of 7 items passed, 4719 s
    PASS  drc          3 of 3 items passed, 4949 s
    PASS  macros       11 of 11 items passed, 5743 s
    PASS  electrical   13 of 13 items passed, 8081 s
    PASS  parasitics   3 of 3 items passed, 8092 s
    OPEN  slack        33 of 36 items passed, 8117 s
    PASS  corners      11 of 11 items passed, 8118 s
    PASS  power        3 of 3 items passed, 11938 s
    PASS  exceptions   3 of 3 items passed, 15077 s
    PASS  constrained  19 of 19 items passed, 15094 s
    PASS  clocks       16 of 16 items passed, 15094 s
    PASS  sdc          20 of 20 items passed, 15095 s
    OPEN  ir           0 of 2 items passed, 15544 s
    PASS  routing      5 of 5 items passed, 16627 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for cme8: run once with --record, and commit it
    SIGNOFF FAIL cme8 (not signed off): 24 passed; failed: equiv, record; open: mutants, ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults

The three open checks fail only on items of the pending list, with the
figures of run 031: hold in shift on one ``scan_en`` path, the drop
(3.68 % on VDD and 3.13 % on VSS) and the mutants draw over all modules
(25 of 30). The routing check, which run 031 had not reached, passed on
every net and rule of the technology LEF::

    PASS  routing      5 of 5 items passed, 16627 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The goals check passed its one goal, and the levels and faults checks had
nothing to judge. The record check failed because ``runs/signoff.csv`` holds
no row of ``cme8`` yet. A run with ``--record`` writes one, and that run is
left to the layout of closure, so that the record holds its figures.

Against run 031, the checks judged in both agree but for one. The
equivalence check proved every register this time, so its only failing item
was the pending row ``cme8:equiv:registers``, under which nothing failed any
more. The row is removed::

    registers pass 36856 of 36856 registers' next states proved equal to the synthesised netlist
    pending/registers fail nothing fails under the pending row cme8:equiv:registers: remove the row

Run 031 counted 36,970 registers on the same netlist and left 15 reader
registers undecided, with 4 jobs beside other work. Why the count and the
outcome differ between the two runs was not looked into.

The timing check's reports give the worst slack of each mode and corner, as
in run 031:

============ ============= ============= ============= =============
mode         setup SS      hold SS       hold TT       hold FF
============ ============= ============= ============= =============
``func``     +60.2 ps      +24.8 ps      +20.1 ps      +11.4 ps
``shift``    +146.2 ps     -37.2 ps      -29.6 ps      -27.6 ps
============ ============= ============= ============= =============

Setup at TT and FF is met by at least 105.0 ps in both modes.

Failures by class
-----------------

Every failing item stands in ``signoff/pending`` under ``cme8`` with its
figure, so the same run with this pending list would give ``SIGNOFF OPEN``.

=================== ======================================================================
class               items
=================== ======================================================================
timing (hold)       ``slack``: hold in shift at SS, TT and FF, one endpoint each time,
                    ``scan_en`` to ``u_scorer.cand_range[229]/SE`` (-37.2, -29.6 and
                    -27.6 ps), open
testbench           ``mutants``: 25 of 30 caught in the draw over all modules (bar 26),
                    open; the control draw caught 18 of 20 (bar 14)
supply              ``ir``: static drop 3.68 % on VDD and 3.13 % on VSS (limit 3 %), worst
                    in channel A beside the top of the fence stacks, open
record              ``record``: no row of ``cme8`` in ``runs/signoff.csv``; now a row of
                    the pending list
pending list        ``equiv``: the row of the undecided registers, with nothing failing
                    under it; removed
=================== ======================================================================

The causes and the trial fixes of the hold and drop misses are in run 034,
and the survivors are read in run 035.

Own checks
----------

``make signoff CONFIG=cme8`` ran the own checks on the same database after
the sign-off, at commit ``4001ae8``:

============================== ======================================================== ========
check                          result                                                   verdict
============================== ======================================================== ========
clock report                   skew 63.6 ps, insertion 361.0 ps from the source and     FAIL
                               339.6 ps from the pin (limit 350), ``reg_clk`` 341.5 ps,
                               gated 99.8 %
idle power                     3.344 of 28.706 mW, 11.6 % (limit 15 %)                   PASS
floorplan and scan             every item, chains of 2,300 and 2,301 flops               PASS
scan shift simulation          16 chains, 36,807 flops, 2,601 shift cycles               PASS
four-state reset, RTL          4,131 cycles, 0 unknown samples                           PASS
four-state reset, netlist      4,131 cycles, 0 unknown samples                           PASS
============================== ======================================================== ========

The make target then ended as it must::

    sign-off exit 1: SIGNOFF FAIL cme8 (not signed off): 24 passed; failed: equiv, record; open: mutants, ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks failed: clock-report
    make signoff: FAIL, the verdict is not SIGNOFF PASS

The insertion miss stands in the pending list as ``cme8_insertion``.

Release 1.2 rebuilt
-------------------

After the last change to a layout input, the Makefile of commit ``ed931d0``,
release 1.2 was rebuilt in a clean clone of ``8657945`` with an empty build
folder (``make scan-en-eco``, 12:56 to 13:16 UTC, beside this run). The 1.0
synthesized netlist and final DEF and the 1.1 and 1.2 ECO DEFs have the
SHA-256 of run 026 (``b34661dc...``, ``7d552b47...``, ``5d087c60...``,
``903fbcdc...``). The later commits change documents, records and the pending
list only.

CI
--

``.ci/run`` passed (exit 0) in a clean clone of ``8657945`` with an empty HOME,
from 11:37:07 to 11:53:46 UTC (17 minutes), beside this run. It ran the lock,
design and bench checks of both configurations, the mutants and coverage of
``cme`` on the new testbench (26 of 30 and 18 of 20 caught), and the flow
through placement with its equivalence, early sign-off, floorplan and scan
checks and scan shift simulation for each.

Not run
-------

The hand-off views, further design rule draws and a record of figures were
not made for ``cme8``. The layout judged here is that of the first full pass,
without the fixes tried in run 034.
