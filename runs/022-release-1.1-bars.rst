022 release run of release 1.1, with the release bars, from a clean clone
=========================================================================

What ran
--------

A clone of commit ``32da128`` with ``build/`` linked to a new, empty folder
ran ``make signoff``, whose default passes the release bars (``--release``)
and no other option. From the committed files it built release 1.0 to its
GDS, applied the grid ECO, ran the whole sign-off of
``signoff/cme_eco.toml`` with 8 jobs, the own checks on the ECO database, and
the hand-off views from it with their check. Nothing ran beside it.

=================================================== ========== ==========
step                                                start      minutes
=================================================== ========== ==========
clone, then ``make signoff``                        07:31 UTC  121
  synthesis and layout of release 1.0 to its GDS    07:31 UTC  12
  grid ECO (``build/eco/9_grid``)                   07:42 UTC  5
  whole sign-off with the release bars, 8 jobs      07:47 UTC  99
  own checks, hand-off views and their check        09:26 UTC  6
=================================================== ========== ==========

The final DEF of release 1.0 has the SHA-256 of runs 015, 017, 019 and 021
(``7d552b47...``), and the ECO's DEF equals that of run 021 byte for byte
(``5d087c60...``). The hand-off views equal those of run 021 byte for byte
except the GDS, whose stream carries its time of writing.

The commits between ``0d466df``, the commit of run 021, and ``32da128``
change run records, documents, the tools notes and one comment in the
``Makefile``; no input of a layout stage, the ECO or the sign-off
configuration changed. ``32da128`` also holds the record of ``cme_eco`` that
run 021 wrote, which the release bars compare this run with.

Verdict
-------

Excerpt of the log (``build/signoff/cme_eco.log`` and the make output)::

    PASS  frozen       11 of 11 items passed, 1018 s
    PASS  rtl          7 of 7 items passed, 2815 s
            note: not a full proof: 15 of 90525 compare points rest on 20000 random cycles (u_reader.a_base[0], u_reader.a_base[1], u_reader.a_base[2] and 12 more)
    PASS  drc          3 of 3 items passed, 2884 s
            note: 64593 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  slack        36 of 36 items passed, 3162 s
    PASS  ir           2 of 2 items passed, 3223 s
    PASS  routing      5 of 5 items passed, 5930 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    core_clk skew          68.1 ps  limit  80.0  PASS
    core_clk insertion    345.4 ps  limit 350.0  PASS  from the source
    reg_clk insertion     315.9 ps  limit 420.0  PASS  from the source
    idle standard-cell power 2.710 mW is 10.6 % of full load 25.507 mW (limit 15 %)
    scan-sim: PASS (16 chains, 28781 flops, 2099 shift cycles)
    abstract pins                  PASS  935 pins against build/eco/start_abstract.lef, all equal
    abstract obstructions          PASS  differ on M2 M3 M4 M5 M6 M7
    HANDOFF CHECK PASS
    sign-off exit 0: SIGNOFF PASS cme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks passed: clock-report idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
    make signoff: PASS

``report.json`` states ``release: true`` and an empty ``not_run`` list. The
record check compared all 18 recorded figures of ``cme_eco`` with this run
and found each equal to its record (``setup_slack_ns`` 0.046582,
``hold_slack_ns`` 0.010836, ``power_mw`` 102.29, ``wire_length_um``
1.2463e+06 among them); its two other items found no figure missing from the
record and no recorded figure unmeasured. ``signoff/pending`` is empty, so
nothing was open under the release bars.

The frozen check found 0 changes in netlist, placement, base layers, clock
tree, pins, pin order, outline and the M8, M9, V7 and V8 layers, and gave
``nets_rerouted`` 1,777. The goals held: ``drc_stock_markers`` 64,593 (at
most 108,346), and ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0. The rtl check proved 28,829 of 28,844 registers' next
states, as in runs 015, 019 and 021.

Figures
-------

All equal to those of run 021:

================================== ===================
figure                             run 022
================================== ===================
setup, functional, SS              +46.6 ps
hold, functional, FF               +10.8 ps
setup, functional, TT              +103.2 ps
hold, functional, TT               +22.9 ps
setup, shift, SS                   +438.3 ps
static drop, VDD                   2.80 % (19.6 mV)
static drop, VSS                   2.68 % (18.7 mV)
power, sustained workload          102.29 mW
merge rate                         1001
stock markers, release run's draw  64,593
judged markers                     0
nets routed again                  1,777
cells added, removed, resized,     0
moved
core_clk skew (own clock report)   68.1 ps
hand-off models against flat       at most 0.48 ps apart
================================== ===================

Design rule draws after the run
-------------------------------

In the same clone after the run, ``make eco-drc-draws DRC_SEEDS="1 2" DRC_JOBS=3``
(09:52 to 11:01 UTC), then seeds 3 to 5 (10:15 to 11:30) and seeds 6 and 7
(11:06 to 12:16), ran the sign-off's drc check alone on the ECO layout with
the seeds of the release 1.0 draws of run 018. Each draw passed with no judged
marker. The stock markers of each draw, against the same seed on release 1.0
(run 018)::

    draw            1.0       1.1
    release run   108,347    64,593
    seed 1        107,978    63,780
    seed 2        108,672    64,634
    seed 3        109,386    64,878
    seed 4        106,104    62,070
    seed 5        110,573    66,938
    seed 6        109,675    64,773
    seed 7        111,771    66,681

``make eco-drc-markers DRC_SEEDS="1 2 3 4 5 6 7 11 12"`` over these draws
and the draws of seeds 11 and 12 (run 021, copied into the clone's build
folder) counts each marker once over 449 of the 784 windows (57.3 %)::

    rule                markers     cell     rail     grid   signal    macro
    V7.M8.AUX.2           55608        0        0    55608        0        0
    V5.M6.AUX.2           48739        0        0        0    37910    10829
    M1.S.2                28185    28185        0        0        0        0
    LIG.S.4-5             28175    28175        0        0        0        0
    M4.S.5                 7994        0        0        0     7522      472
    M5.S.5                 2814        0        0        0     1884      930
    GATE.S.1                253      253        0        0        0        0
    V0.S.1                  220      220        0        0        0        0
    M4.S.3                  148        0        0        0      148        0
    M4.S.4                   54        0        0        0       54        0
    V1.S.4                    4        4        0        0        0        0
    GATE.ACTIVE.S.4           3        3        0        0        0        0

No marker of V2.M3, V4.M5 or V6.M7 remains, and none of V5.M6 on the grid;
the grid's only markers are those of V7.M8, which the plan's power grid
section explains. The union of the release 1.0 draws over its eleven draws of
run 018 was 454 windows; seeds 8 to 10 were not drawn on release 1.1 for lack
of time, so the two unions are not the same windows and their rule counts are
not compared here.

Picture
-------

``runs/022-final.png`` is the ECO layout with its signal wires, drawn by
``make picture-eco`` in the same clone after the run and reduced to 64
colours with ImageMagick's ``convert -colors 64`` for the repository.

Not run
-------

* Design rule draws of release 1.1 with seeds 8, 9, 10, 13 and 14.

A CI dry run (``.ci/run`` in a clean clone with an empty HOME) at commit
``4239132``, which adds this record, ran from 09:51 to 10:10 UTC beside the
first two draws and passed (exit 0).
