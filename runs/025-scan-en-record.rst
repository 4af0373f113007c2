025 whole sign-off of release 1.2 (scan_en ECO trial B), record written
=======================================================================

What ran
--------

In the working copy at commit ``ad2e2df``, ``make scan-en-eco`` built trial
B of the ``scan_en`` ECO on the release 1.1 database (18:34 to 18:39 UTC):
the same query and the same move as trial A (``u_scorer.next_range[4]/SE``
onto ``net856``), with the global routes of the two nets asked to keep to M2
to M5 and the stage failing on any new M5 to M6 via. Its report::

    moved u_scorer.next_range\[4\]$_DFFE_PP_/SE from scan_en to net856
    wires of scan_en: M1-M2 M2 M2-M3 M3 M3-M4 M4 M4-M5 M5, 0 M5 to M6 vias
    wires of net856: M1-M2 M2 M2-M3 M3 M3-M4 M4 M4-M5 M5 M5-M6 M6, 2 M5 to M6 vias
    M5 to M6 vias of the routed nets: 2 before, 2 after, none new
    router DRC markers 0, antenna violations 0

``scripts/def_net_diff.py`` against the 1.1 DEF: every section but the nets
equal, 2 of 130,050 nets changed (``scan_en`` and ``net856``), and the shape
counts changed on M2, M3, M4 and the vias VIA12, VIA23 and VIA34 only. The
DEF has the SHA-256 ``903fbcdc...``.

Then ``make signoff SIGNOFF_BARS= SIGNOFF_ARGS=--record`` ran the whole
sign-off of ``signoff/cme_scan.toml`` with 8 jobs, without the release bars,
and wrote the record of ``cme_scan`` into ``runs/signoff.csv``; then the own
checks and the hand-off views on the 1.2 database.

=================================================== ========== ==========
step                                                start      minutes
=================================================== ========== ==========
``make scan-en-eco``, trial B                       18:34 UTC  5
whole sign-off with 8 jobs, ``--record``            18:41 UTC  128
own checks, hand-off views and their check          20:49 UTC  running
=================================================== ========== ==========

Beside it ran a dry run of CI at ``ad2e2df`` (18:59 to 19:24 UTC, at lower
priority, exit 0) and design rule draws of the 1.2 layout at the lowest
priority (below).

Verdict
-------

Excerpt of the log::

    PASS  frozen       11 of 11 items passed, 1161 s
    PASS  rtl          7 of 7 items passed, 3952 s
    PASS  electrical   13 of 13 items passed, 3692 s
    PASS  slack        36 of 36 items passed, 3719 s
    PASS  drc          3 of 3 items passed, 3439 s
            note: 64593 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 3954 s
    PASS  routing      5 of 5 items passed, 7642 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cme_scan: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``report.json`` states ``release: false``: the release bars were not applied,
and the record check wrote the 18 figures of ``cme_scan`` into
``runs/signoff.csv`` beside those of ``cme`` and ``cme_eco``. The electrical
check's port buffer rule passed with ``scan_en`` driving the tree's first
inverter alone, and the slack check timed ``scan_en`` in shift at every
corner with no case value. The goals held: ``drc_stock_markers`` 64,593 (at
most 64,593), ``nets_rerouted`` 2, and no cell added, removed, resized or
moved. Static drop 2.80 % on VDD, power 102.29 mW, ``core_clk`` skew 62.7 ps
as the sign-off measures it, as in release 1.1.

The own checks and the hand-off views of this run were still running when
the session's time for landing ran out, so their results are not recorded
here; on trial A, whose database differs in the route of the same two nets,
every own check and the hand-off check passed (run 024).

Figures
-------

================================== =================== ===================
figure                             release 1.1 (022)   release 1.2 (025)
================================== =================== ===================
setup, functional, SS              +46.6 ps            +46.6 ps
hold, functional, FF               +10.8 ps            +10.8 ps
setup, shift, SS                   +438.3 ps           +438.3 ps
hold, shift, FF                    +10.8 ps            +10.8 ps
``scan_en`` timed in shift         no (case value)     yes
stock markers, release run's draw  64,593              64,593
judged markers                     0                   0
nets routed again                  1,777               2
cells added, removed, resized,     0                   0
moved
================================== =================== ===================

The release run's draw gave the same 64,593 markers as release 1.1, line for
line: the two V5.M6 markers of trial A are gone.

``scan_en`` from the sign-off's timing tables (``timing/shift/<corner>/sta.tsv``),
in ps:

=============================================== ======== ======== ========
path                                            SS       TT       FF
=============================================== ======== ======== ========
``scan_en`` hold, worst enable                  +81.7    +41.4    +17.7
``scan_en`` hold, ``u_scorer.next_range[4]/SE`` +210.4   +124.6   +75.6
``scan_en`` setup, worst enable                 +4,428.8 +4,912.6 +5,178.6
``scan_en`` to ``scan_out``, setup              +539.1   +981.6   +1,224.9
=============================================== ======== ======== ========

The worst hold is at ``g_run[4].u_unpacker.g_token[0].stored[89]/SE`` and
the worst setup at the test enable of
``g_run[3].u_unpacker.g_entry[7].u_entry_gate`` at each corner. Before the
ECO the sign-off's timing of release 1.0 gave -51.9, -43.0 and -41.5 ps at
the moved enable (run 020).

Design rule draws of release 1.2
--------------------------------

At the lowest priority beside the sign-off, ``make scan-drc-draws`` drew
seeds 10 and 12 (18:42 to 20:11 UTC, 3 jobs each): 0 judged markers each,
63,912 and 63,554 stock markers, against 108,125 and 107,907 on release 1.0
and, for seed 12, 63,554 on release 1.1 (run 021). Seed 13 did not start:
two draws started at once raced on a content stamp of the flow
(``mv: cannot stat 'build/flow/stamps/7_eco.next'``), since the stamps of a
build folder are written by one ``make`` at a time. Seeds 11 and 9 were
still running when the session ended and are not counted.

Not run
-------

* The release run of release 1.2 with the release bars from a clean clone.
* Design rule draws of seeds 1 to 9, 11 and 13 on the 1.2 layout, and the
  marker counts by rule over the same windows of 1.0, 1.1 and 1.2.
* ``make scan-en-timing`` on trial B (the sign-off's timing above covers
  the three corners).
