024 whole sign-off of the first scan_en ECO: the stock marker goal missed by two
================================================================================

What ran
--------

In the working copy at commit ``661b273``, on the ECO database of run 023
(trial A: the moved enable's nets routed again on M2 to M7; DEF
``fccd58a7...``), ``make signoff SIGNOFF_BARS= SIGNOFF_ARGS=--record``: the
whole sign-off of ``signoff/cme_scan.toml`` with 8 jobs and no release bars,
to write the record of ``cme_scan``, then the own checks and the hand-off
views on the 1.2 database.

===================================================== ========== ==========
step                                                  start      minutes
===================================================== ========== ==========
``make signoff SIGNOFF_BARS= SIGNOFF_ARGS=--record``  16:00 UTC  132
  whole sign-off with 8 jobs                          16:00 UTC  124
  own checks, hand-off views and their check          18:04 UTC  8
===================================================== ========== ==========

Beside it ran the partial sign-off of run 023 (to 16:18), two to three design
rule draws of the same layout at 3 jobs each (seeds 8 and 9 finished; 10, 13
and 7 were stopped when this run failed) and the layout picture.

Verdict
-------

Excerpt of the log::

    PASS  frozen       11 of 11 items passed, 1352 s
    PASS  equiv        6 of 6 items passed, 2334 s
            note: compared only with scan_en = 0
    PASS  rtl          7 of 7 items passed, 3241 s
    PASS  electrical   13 of 13 items passed, 3264 s
    PASS  slack        36 of 36 items passed, 3289 s
    PASS  drc          3 of 3 items passed, 3438 s
    PASS  ir           2 of 2 items passed, 6472 s
    PASS  routing      5 of 5 items passed, 7419 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail drc_stock_markers: 64595 (at most 64593)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cme_scan (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
    abstract pins                  PASS  935 pins against build/eco_scan/start_abstract.lef, all equal
    abstract obstructions          PASS  differ on M3 M4 M5 M7
    HANDOFF CHECK PASS
    own checks passed: clock-report idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
    make signoff: FAIL, the verdict is not SIGNOFF PASS

Every check but the goals passed, and every own check passed, among them the
scan shift simulation through all 16 chains of the 1.2 netlist (28,781
flip-flops, 2,099 shift cycles). ``make signoff`` failed on the verdict, as
it must.

The goal missed
---------------

The markers of the release run's draw, compared line by line with those of
release 1.1 (run 022), differ in two lines only, both added::

    V5.M6.AUX.2 132.576 30.656 132.6 30.688
    V5.M6.AUX.2 133.536 7.488 133.56 7.52

They sit on the two new vias from M5 to M6 of the ``scan_en`` port net, at
(132.588, 30.672) and (133.548, 7.504) um: routed on M2 to M7, the port net
rose to M6 and M7 for its 23 um run north, and each router V5 via carries a
stock V5.M6 marker. The next trial routes the two nets with their global
routes kept to M2 to M5, and the ECO stage fails if the route adds any M5 to
M6 via on them (run 025).

A first try of that change, with the detailed route also limited to M5,
took the wires of every other net on M6 and M7 for violations (148,034 at
the start of its first pass) and was stopped. A second, with only the global
route limited, left the port net on M2 to M5 but routed ``net856`` again
through M6, and the first version of the stage's check, which refused any M6
wire on the two nets, stopped it; ``net856`` had two M5 to M6 vias and an M6
wire in release 1.1 already. The check now refuses only an M5 to M6 via that
does not stand where one stood before.

Figures of trial A
------------------

These are not a record: the 18 figures that the run wrote into
``runs/signoff.csv`` were taken out again, since the layout is not the one
released.

================================== =================== ===================
figure                             release 1.1 (022)   trial A (024)
================================== =================== ===================
setup, functional, SS              +46.6 ps            +46.6 ps
hold, functional, FF               +10.8 ps            +10.8 ps
setup, shift, SS                   +438.3 ps           +438.3 ps
hold, shift, FF                    +10.8 ps            +10.8 ps
``scan_en`` timed in shift         no (case value)     yes
timed endpoints                    123,706             152,719
static drop, VDD                   2.80 %              2.80 % (19.6 mV)
power, sustained workload          102.29 mW           102.29 mW
merge rate                         1001                1001
stock markers, release run's draw  64,593              64,595
judged markers                     0                   0
nets routed again                  1,777               2
cells added, removed, resized,     0                   0
moved
``core_clk`` skew                  68.1 ps             68.1 ps
``core_clk`` insertion, source     345.4 ps            345.4 ps
``reg_clk`` insertion, source      315.9 ps            315.9 ps
idle standard-cell power           10.6 %              10.6 % (2.710 of
                                                       25.507 mW)
================================== =================== ===================

The hand-off models matched flat timing of the small top within 0.48 ps, and
the clock tree paths on ``core_clk`` were those of release 1.1 (163.76 and
293.50 ps at SS, 113.70 and 207.89 ps at FF). The abstract differed from
1.1's on M3, M4, M5 and M7 only.

Design rule draws of trial A
----------------------------

Seed 8 (66,460 stock markers) and seed 9 (64,212) passed with no judged
marker, against 111,919 and 108,370 on release 1.0. They are draws of trial
A and do not count for release 1.2.

Not run
-------

* The release run: the layout changes in run 025.
* The other design rule draws of trial A, stopped.
