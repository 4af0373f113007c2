017 release run of f493054: SIGNOFF PASS with the release bars
=================================================================

What ran
--------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
``f493054`` with an empty build folder: synthesis, the layout stages to the
GDS (the hold ECO ``7_eco`` included), the whole sign-off with 8 jobs and the
release bars, the own checks, the hand-off views and their check.
``signoff/pending`` was empty and the lock matched.

============================================ ========== ==========
step                                         start      minutes
============================================ ========== ==========
synthesis and layout to the GDS              15:12 UTC  13.7
whole sign-off with ``--release``            15:26 UTC  129.0
own checks, hand-off views and their check   17:35 UTC  4.8
``make signoff``, in all                     15:12 UTC  147.4
============================================ ========== ==========

Beside it ran design rule draws of seeds 2 to 4 of the same layout at 3 jobs
and low priority (run 018); nothing else ran on the machine. The verdict
lines of the run::

    PASS  drc          3 of 3 items passed, 3590 s
    PASS  ir           2 of 2 items passed, 6372 s
    PASS  clocks       16 of 16 items passed, 6430 s
    PASS  routing      5 of 5 items passed, 7726 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks passed: clock-report idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
    HANDOFF CHECK PASS
    make signoff: PASS

``report.json`` states ``release: true`` and an empty list of checks not run.
The record check compared 18 figures with ``runs/signoff.csv``, which run 015
wrote, and each was within its tolerance; as the lists show, no figure was
left unmeasured and none was missing from the file.

On this result the commit ``f493054`` is release 1.0. It was tagged ``v1.0``
in the build clone, but landing does not carry tags, so the release is named
by its commit.

The same layout as run 015
--------------------------

* The final DEF has the SHA-256 of run 015's (``7d552b47...``).
* The GDS has the same length as run 015's (232,054,600 bytes); ``cmp``
  finds 1,620 differing bytes, all in the date fields of the library and
  structure headers.
* The hand-off views ``cme.lef``, ``cme_slow.lib``, ``cme_fast.lib``,
  ``cme.sdc``, ``cme.v``, ``cme.spef`` and ``cme_clock.txt`` are byte for byte
  those of run 015.
* Of the 102 figures in ``report.json``, 101 equal run 015's; the one that
  differs is the bench's simulation time (15.3 s against 14.8 s). The own
  checks printed the same lines as in run 015, apart from the times of the
  hand-off check's timing runs.

One item differs in its text: the rtl check reports 28,803 of 28,818
registers' next states proved equal to the RTL, against 28,829 of 28,844 in
run 015, on inputs of the same SHA-256 apart from the GDS. Both passed, and in
both the same 15 registers (``u_reader.a_base``) rest on 20,000 random cycles
rather than a proof. The cause of the 26-register difference in the count was
not looked into.

Figures
-------

All equal to run 015's; the integration notes and the README take them from
this run.

=============================== ============================================
figure                          run 017
=============================== ============================================
setup, SS / TT / FF             +46.0 / +103.5 / +118.6 ps
setup, shift SS / FF            +438.3 / +472.1 ps
hold, FF / SS / TT              +12.7 / +33.2 / +23.1 ps
``core_clk`` insertion, SS      346.2 ps from the source, 321.1 ps from the
                                pin (clock report)
``reg_clk`` insertion, SS       316.6 ps from the source, 291.5 ps from the pin
``core_clk`` skew               67.7 ps (clock report), gated flops 99.8 %
static drop, typical            2.41 % (16.9 mV) VDD, 2.23 % (15.6 mV) VSS
power, full load                102.27 mW; idle cells 2.713 of 25.502 mW,
                                10.6 %
drc                             0 judged markers in 157 of 784 windows;
                                108,347 stock markers
cells in synthesis              89,285
=============================== ============================================

Not run or not judged
---------------------

* ``--record`` was not given: the figures were recorded by run 015 and only
  compared here.
* Not applicable, with the sign-off's reasons: ``frozen`` (the configuration
  freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``
  (no rebuilt view is listed), ``levels`` (no macro is a hardened block with
  a GDS and no netlist), ``faults`` (no fault is listed).
* The drc check drew 157 of the 784 windows; the draws of other seeds are run
  018.
* The continuous integration run is not part of this record; it runs on each
  landing.
