026 release run of release 1.2, with the release bars, from a clean clone
=========================================================================

What ran
--------

A clone of commit ``4a47f0a`` with ``build/`` linked to a new, empty folder
ran ``make signoff``, whose default passes the release bars (``--release``)
and no other option. From the committed files it built release 1.0 to its
GDS, applied the grid ECO of release 1.1 and the ``scan_en`` ECO of release
1.2, ran the whole sign-off of ``signoff/cme_scan.toml`` with 8 jobs, the own
checks on the 1.2 database (``build/eco_scan/10_scan_en``), and the hand-off
views from it with their check. Beside it ran design rule draws of the 1.2
layout in the working build folder, two at a time with 3 jobs each, at the
lowest priority (run 027).

=================================================== ========== ==========
step                                                start      minutes
=================================================== ========== ==========
clone, then ``make signoff``                        21:24 UTC  159
  synthesis and layout of release 1.0 to its GDS    21:24 UTC  13
  grid ECO (``build/eco/9_grid``)                   21:37 UTC  6
  ``scan_en`` ECO with its query at SS, TT and FF   21:43 UTC  6
  whole sign-off with the release bars, 8 jobs      21:49 UTC  126
  own checks, hand-off views and their check        23:55 UTC  8
=================================================== ========== ==========

The release run of 1.1 (run 022) took 121 minutes with nothing beside it.

Databases
---------

Each stage's DEF has the SHA-256 of the runs before it:

=========================== =================== =============================
database                    SHA-256             equal to
=========================== =================== =============================
release 1.0, final          ``7d552b47...``     runs 015, 017, 019, 021, 022
release 1.1, grid ECO       ``5d087c60...``     runs 021 and 022
release 1.2, ``scan_en``    ``903fbcdc...``     run 025
ECO
=========================== =================== =============================

The ``scan_en`` ECO's report repeats the move of run 025::

    load u_scorer.next_range\[4\]$_DFFE_PP_/SE
      candidate net777 (rebuffer777 BUFx8_ASAP7_75t_R, fanout 42) at 12.609 um: worst hold estimate 153.2 ps, refused
    moved u_scorer.next_range\[4\]$_DFFE_PP_/SE from scan_en to net856
    port net loads after the move: rebuffer905
    nets routed again: scan_en net856
    router DRC markers 0, antenna violations 0

The commits from ``ad2e2df``, the commit of run 025, to ``4a47f0a`` change
run records, documents and the README, and add the record of ``cme_scan``
that run 025 wrote; no input of a layout stage, an ECO or the sign-off
configuration changed.

Verdict
-------

Excerpt of the log (``build/signoff/cme_scan.log`` and the make output)::

    PASS  frozen       11 of 11 items passed, 1149 s
    PASS  electrical   13 of 13 items passed, 3345 s
    PASS  slack        36 of 36 items passed, 3374 s
    PASS  drc          3 of 3 items passed, 3725 s
            note: 64593 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 4179 s
            note: not a full proof: 15 of 90447 compare points rest on 20000 random cycles (u_reader.a_base[0], u_reader.a_base[1], u_reader.a_base[2] and 12 more)
    PASS  ir           2 of 2 items passed, 6134 s
    PASS  routing      5 of 5 items passed, 7584 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cme_scan: 30 passed; not applicable: antenna, rebuilt, levels, faults
    core_clk skew          68.1 ps  limit  80.0  PASS
    core_clk insertion    345.4 ps  limit 350.0  PASS  from the source
    core_clk insertion    320.7 ps  limit 350.0  PASS  from the pin
    reg_clk insertion     315.9 ps  limit 420.0  PASS  from the source
    reg_clk insertion     291.2 ps  limit 420.0  PASS  from the pin
    gated flops            99.8 %   limit  90.0  PASS
    idle standard-cell power 2.710 mW is 10.6 % of full load 25.507 mW (limit 15 %)
    chains       pass  16 chains of 1798 to 1799 flops, 0 scan flops off the chains, 4 flops kept off
    scan-sim: PASS (16 chains, 28781 flops, 2099 shift cycles)
    checked 4131 cycles, 0 unknown samples
    reset-sim: PASS
    abstract pins                  PASS  935 pins against build/eco_scan/start_abstract.lef, all equal
    abstract obstructions          PASS  differ on M4 M5
    HANDOFF CHECK PASS
    sign-off exit 0: SIGNOFF PASS cme_scan: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks passed: clock-report idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
    make signoff: PASS

``report.json`` states ``release: true`` and an empty ``not_run`` list. The
record check compared the 18 recorded figures of ``cme_scan`` (run 025) with
this run and found each equal (``setup_slack_ns`` 0.046582,
``hold_slack_ns`` 0.010836, ``power_mw`` 102.29, ``timed_endpoints``
152,719 among them); its two other items found no figure missing from the
record and no recorded figure unmeasured. ``signoff/pending`` is empty, so
nothing was open under the release bars.

The frozen check found 0 changes in logic, placement, base layers, clock
tree, pins, pin order, outline and the M8, M9, V7 and V8 layers, and gave
``nets_rerouted`` 2. The goals held: ``drc_stock_markers`` 64,593 (at most
64,593), and ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0. The electrical check's port buffer rule passed, and the
slack check timed ``scan_en`` in shift at SS, TT and FF with no case value.

The rtl check proved 28,803 of 28,818 registers' next states, as in runs 017
and 025 (28,829 of 28,844 in runs 015, 019, 021 and 022); the cause of the
varying count was not looked into.

Figures
-------

The timing tables of this run (``timing/<mode>/<corner>/sta.tsv``) differ
from those of run 025 only in the path of the constraint files that they
quote, and its setup and hold reports are equal to run 025's byte for byte.
Every figure below therefore equals run 025's:

================================== =================== ===================
figure                             release 1.1 (022)   release 1.2 (026)
================================== =================== ===================
setup, functional, SS              +46.6 ps            +46.6 ps
hold, functional, FF               +10.8 ps            +10.8 ps
setup, functional, TT              +103.2 ps           +103.2 ps
hold, functional, TT               +22.9 ps            +22.9 ps
setup, shift, SS                   +438.3 ps           +438.3 ps
``scan_en`` timed in shift         no (case value)     yes
static drop, VDD                   2.80 % (19.6 mV)    2.80 % (19.6 mV)
static drop, VSS                   2.68 % (18.7 mV)    2.68 % (18.7 mV)
power, sustained workload          102.29 mW           102.29 mW
merge rate                         1001                1001
stock markers, release run's draw  64,593              64,593
judged markers                     0                   0
nets routed again                  1,777               2
cells added, removed, resized,     0                   0
moved
``core_clk`` skew (own report)     68.1 ps             68.1 ps
``core_clk`` insertion, source/pin 345.4 / 320.7 ps    345.4 / 320.7 ps
``reg_clk`` insertion, source/pin  315.9 / 291.2 ps    315.9 / 291.2 ps
idle standard-cell power           10.6 %              10.6 %
hand-off models against flat       at most 0.48 ps     at most 0.48 ps
================================== =================== ===================

``scan_en`` in shift, worst slack from the sign-off's timing tables, in ps:

=============================================== ======== ======== ========
path                                            SS       TT       FF
=============================================== ======== ======== ========
``scan_en`` hold, worst enable                  +81.7    +41.4    +17.7
``scan_en`` hold, ``u_scorer.next_range[4]/SE`` +210.4   +124.6   +75.6
``scan_en`` setup, worst enable                 +4,428.8 +4,912.6 +5,178.6
``scan_en`` to ``scan_out``, setup              +539.1   +981.6   +1,224.9
=============================================== ======== ======== ========

Before the ECO, the moved enable missed hold by 51.9, 43.0 and 41.5 ps at SS,
TT and FF in the sign-off's timing of release 1.0 (run 020).

Hand-off views
--------------

``make handoff`` wrote the views from the 1.2 database, each corner's model in
a session of its own, and ``make check-handoff`` passed: the 935 pins of the
abstract equal those of the release 1.1 abstract, and its obstructions differ
on M4 and M5 only, within the layers that the ECO routes again (M2 to M7 and
V1 to V6). The shift constraints among the views hold no case value on
``scan_en``. Against the views of release 1.1 (run 022): the functional
constraints, the constraints of the models and their resolved copy are equal
byte for byte; the timing models differ at ``scan_en`` (6.02 fF of input
capacitance at SS, against 7.49 fF, since the port net now reaches one
inverter) and, by about 0.3 ps, in arcs of ``scan_in[2]``, ``scan_in[8]``,
``scan_in[14]``, ``scan_in[15]`` and ``scan_out[14]``, whose nets run beside
the wires routed again; the clock tree path tables are equal (slow model
293.50 and 163.76 ps, fast model 207.89 and 113.70 ps at a rise of 0 ps).

Picture
-------

``runs/026-final.png`` is the 1.2 layout with its signal wires, drawn by
``make picture-scan-en`` in the same clone after the run and reduced to 64
colours with ImageMagick's ``convert -colors 64``.

Not run
-------

* ``make scan-en-timing`` (the flow's timing of ``scan_en``) on this
  database; the sign-off's timing above covers SS, TT and FF.
* The failure cases of the hand-off check, which were run in run 015 only.
