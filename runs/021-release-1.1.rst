021 sign-off run of release 1.1, the grid ECO on the release 1.0 database
=========================================================================

What ran
--------

In a clone of commit ``e14b4ad`` with ``build/`` linked to a new, empty
folder, ``make final`` rebuilt release 1.0 from the committed files. Its final
DEF has the SHA-256 of runs 015, 017 and 019 (``7d552b47...``). The clone was
then brought to commit ``0d466df``, whose changes touch no input of the 1.0
stages, so their content stamps held and no stage ran again.

====================================================== ========== ==========
step                                                   start      minutes
====================================================== ========== ==========
``make final``, synthesis and layout to GDS            03:44 UTC  13
``make signoff SIGNOFF_ARGS=--record``: the ECO, a     04:35 UTC  10
refused sign-off and the own checks
``make signoff SIGNOFF_BARS= SIGNOFF_ARGS=--record``   04:46 UTC  121
  whole sign-off with 8 jobs                           04:46 UTC  116
====================================================== ========== ==========

The first ``make signoff`` passed ``--record`` beside the release bars, which
the sign-off refuses before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its own checks ran on the ECO database all the same and passed, and ``make
signoff`` failed on the verdict, as it must. The second run left the release
bars out (``SIGNOFF_BARS=``). Two design rule draws of the ECO layout, seeds 11
and 12 (``make eco-drc-draws``, 3 jobs each at low priority), ran beside it.
A dry run of CI (``.ci/run`` in a clean clone with an empty HOME) at
``0d466df`` ran from 04:01 to 04:25 UTC beside trial C of run 020 and passed
(exit 0).

Verdict
-------

::

    PASS  frozen       11 of 11 items passed, 1023 s
    PASS  rtl          7 of 7 items passed, 3430 s
    PASS  drc          3 of 3 items passed, 3626 s
            note: 64593 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  slack        36 of 36 items passed, 3850 s
    PASS  ir           2 of 2 items passed, 5750 s
    PASS  routing      5 of 5 items passed, 6853 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    core_clk skew          68.1 ps  limit  80.0  PASS
    core_clk insertion    345.4 ps  limit 350.0  PASS  from the source
    reg_clk insertion     315.9 ps  limit 420.0  PASS  from the source
    idle standard-cell power 2.710 mW is 10.6 % of full load 25.507 mW (limit 15 %)
    scan-sim: PASS (16 chains, 28781 flops, 2099 shift cycles)
    abstract pins                  PASS  935 pins against build/eco/start_abstract.lef, all equal
    abstract obstructions          PASS  differ on M2 M3 M4 M5 M6 M7
    HANDOFF CHECK PASS
    own checks passed: clock-report idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
    make signoff: PASS

Hand-off views
--------------

The views were written from the ECO database. The abstract keeps all 935 pins
of release 1.0, supply pins included, and its obstructions differ on M2 to M7,
where the ECO redrew the grid and routed signal nets again. The start
abstract that the comparison reads, written by the ECO before its edits,
equals the abstract of release 1.0's hand-off views byte for byte. The
comparison failed, as it must, on a copy of that abstract with one pin moved
by 48 nm (``abstract pins FAIL ... differ: scan_in[0]``) and on one with an M8
obstruction added (``abstract obstructions FAIL differ on M8; outside the
changed layers: M8``). The models matched flat timing of the small top within
0.48 ps in every port group. The clock tree paths on ``core_clk`` are
163.76 and 293.50 ps at SS and 113.70 and 207.89 ps at FF, against 163.96
and 293.79 ps and 113.82 and 208.09 ps in release 1.0.

``report.json`` states ``release: false``: the release bars were not applied
in this run, and the record check wrote the 18 figures of ``cme_eco`` into
``runs/signoff.csv`` beside those of ``cme`` instead of comparing them. The
goals held: ``drc_stock_markers`` 64,593 (at most 108,346), and
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0.
The rtl check proved 28,829 of 28,844 registers' next states, as in runs 015
and 019, and left the 15 points of ``u_reader.a_base`` to its random cycles.

Figures
-------

================================== =================== ===================
figure                             release 1.0 (019)   release 1.1 (021)
================================== =================== ===================
setup, functional, SS              +46.0 ps            +46.6 ps
hold, functional, FF               +12.7 ps            +10.8 ps
hold, functional, SS               +33.2 ps            +33.2 ps
setup, shift, SS                   +438.3 ps           +438.3 ps
static drop                        2.41 % (VDD)        2.80 % (19.6 mV)
power, sustained workload          102.27 mW           102.29 mW
merge rate                         1001                1001
stock markers, release run's draw  108,347             64,593
judged markers                     0                   0
nets routed again                                      1,777
cells added, removed, resized,                         0
moved
signal wire, all layers            1,246,320 um        1,246,338 um
================================== =================== ===================

Only wiring changed, so every change comes from the wires. Hold at FF lost 1.9
ps, at the scan input of
``u_tree.g_leaf[2].u_node.g_input[0].u_queue.g_entry[1].stored[209]``, a
chain hop from ``g_run[4].u_unpacker``.

Design rule draws of release 1.1
--------------------------------

The seeds 11 and 12 draw the same windows on both layouts, so their markers
compare by rule (``scripts/drc_markers.py`` over the two draws, each marker
counted once)::

    rule           1.0 grid   1.1 grid   1.0 all   1.1 all
    V2.M3.AUX.2      14,612          0    14,612         0
    V4.M5.AUX.2      31,317          0    31,317         0
    V5.M6.AUX.2       3,342          0    32,439    29,921
    V6.M7.AUX.2      22,817          0    22,817         0
    V7.M8.AUX.2      31,074     31,074    31,074    31,074

Each draw had no judged marker (seed 11: 65,508 stock markers, seed 12:
63,554; release 1.0: 109,262 and 107,907). With the release run's draw the
three draws of release 1.1 cover 316 of the 784 windows (40.3 %).

Not run
-------

* The sign-off with the release bars, which also compares a run with the
  recorded figures. It needs a whole run of its own after this one; it ran
  as run 022.
* Design rule draws of release 1.1 beyond seeds 11 and 12.
