023 the scan_en hold miss: its cause, and the metal-only ECO of release 1.2
===========================================================================

What ran
--------

On the build folder of run 022's commits in the working copy (release 1.0
flow databases with the final DEF ``7d552b47...``, and the release 1.1 grid
ECO database), on 2026-12-24:

=================================================================== ========== ========
step                                                                start      minutes
=================================================================== ========== ========
``scripts/scan_en_loads.tcl`` on the eight stage databases of 1.0   14:47 UTC  1
port buffering on the global placement database, case value kept    14:52 UTC  1
and lifted (two scratch runs, not committed)
``make scan-en-eco`` (query at SS, TT, FF, ECO, extraction, GDS)    15:14 UTC  5
``make scan-en-timing`` on the 1.2 database, SS, TT and FF          15:19 UTC  1
``make scan-en-timing`` on the 1.1 database (fails, as it must)     15:12 UTC  2
partial sign-off of ``cme_scan``, 6 jobs (below), stopped           15:27 UTC  50
``make scan-en-timing TIMING_PINS=...`` on both databases           16:02 UTC  3
=================================================================== ========== ========

The ECO stage first ran at 15:05. A second ``make`` of the same stage, started
by the timing target after the shift constraints had changed (they are an
input of the stage), deleted its outputs while it was writing the GDS, so
both were stopped and the stage ran again from an empty folder at 15:14. The
first run's report, read before it was deleted, made the same choice with 0
router markers.

The cause
---------

``scripts/scan_en_loads.tcl`` lists the loads of the ``scan_en`` port net in
a database, with the buffer tree below it. Its result on each stage database
of the release 1.0 flow::

    stage            port net loads                                   tree cells  loads
    2_floorplan      28,995 enables, no tree                          0           28,995
    3_pdn            28,995 enables, no tree                          0           28,995
    4_global_place   u_scorer.next_range[4]/SE (SDFHx1, 128.5, 1.0)   1,563       29,011
                     rebuffer905 (INVx4, 132.2, 30.9), 7 loads
    5_place          the same two; rebuffer905 drives 20 loads        1,580       29,011
    6_cts            the same two; rebuffer905 drives 10 loads        1,534       29,029
    7_route          the same two                                     1,607       29,029
    7_eco            the same two                                     1,607       29,029
    8_final          the same two                                     1,607       29,029

The enable joined the port net in global placement: the timing-driven
placement repairs the design and builds the tree, and it left the enable
nearest the pin on the driver net beside the tree's first inverter. No other
load of the port net is outside the tree at any stage.

Placement then buffers every port (443 input buffers), but not ``scan_en``.
Run on the global placement database, the same buffering gave (the router's
own lines are in the Design tools notes, section Log excerpts):

=========================== ============== =====================================
case value on ``scan_en``   input buffers  port net loads after the buffering
=========================== ============== =====================================
kept, as in the flow        443            ``u_scorer.next_range[4]`` (SDFHx1)
                                           and ``rebuffer905`` (INVx4)
lifted                      444            one BUFx3 input buffer alone
=========================== ============== =====================================

The functional constraints hold ``scan_en`` at 0, and the buffering passes
over an input held at a constant. Design repair already runs with the case
value lifted, but it only mends slew, capacitance and fanout, which the one
enable near the pin does not break. The plan's scan section records the cause
and the fix for the next full layout: buffer the ports with the case value
lifted, and end placement with a check that each input port net drives one
buffer or inverter. The 1.0 flow scripts are unchanged.

The ECO
-------

``eco/scan_en_query.tcl`` ran once for each corner on the 1.1 database with
its parasitics and the shift constraints (no case value). It found one load
on the port net besides the tree's first cell, and listed the 45 nets of the
tree with the true polarity within 40 um of it. ``eco/scan_en.tcl`` read the
three tables; an excerpt of its report (``build/eco_scan/10_scan_en.rpt``)::

    load u_scorer.next_range\[4\]$_DFFE_PP_/SE
      slow: on the port net, arrival min 296.8 ps, hold slack -41.4 ps
      typical: on the port net, arrival min 226.0 ps, hold slack -36.0 ps
      fast: on the port net, arrival min 209.2 ps, hold slack -16.8 ps
      candidate net856 (rebuffer856 INVx4_ASAP7_75t_R, fanout 24) at 0.577 um: worst hold estimate 99.6 ps
      candidate net771 (rebuffer771 BUFx3_ASAP7_75t_R, fanout 17) at 2.960 um: worst hold estimate 146.3 ps
      candidate net904 (rebuffer904 BUFx3_ASAP7_75t_R, fanout 21) at 5.383 um: worst hold estimate 143.8 ps
      ...
      candidate net777 (rebuffer777 BUFx8_ASAP7_75t_R, fanout 42) at 12.609 um: worst hold estimate 153.2 ps, refused
      ...
    moved u_scorer.next_range\[4\]$_DFFE_PP_/SE from scan_en to net856
    port net loads after the move: rebuffer905
    nets routed again: scan_en net856
    router DRC markers 0, antenna violations 0

The metal-only change served, so no buffer was added. The hold estimate is
the load's hold slack plus the gain in earliest arrival at the candidate's
pin nearest the load; the nearest candidate whose estimate keeps 30 ps at
every corner and whose fanout stays under the tree's largest (42) is taken.
``net856`` is driven by an INVx4 two inversions below the port, and one of
its loads, ``u_scorer.cand_range[132]/SE``, is 0.58 um from the moved pin.

``scripts/def_net_diff.py`` on the DEF of 1.1 and of the ECO::

    section BLOCKAGES: equal
    section COMPONENTS: equal
    section NONDEFAULTRULES: equal
    section PINS: equal
    section SPECIALNETS: equal
    section VIAS: equal
    nets changed: 2 of 130050
    net net856: connections differ; ...
    net scan_en: connections differ; ...
    layers or vias whose shape count changed: M1 M2 M3 M4 M5 M6 M7 VIA12 VIA23 VIA34 VIA45 VIA56 VIA67

(M1 stands there as the lower layer of the VIA12 pin vias.) The port net now
rises on M5 from the pin to M6 and M7 and down to the inverter 30 um north;
it had run on M2 to M5.

``scan_en`` in shift
--------------------

``make scan-en-timing`` times ``scan_en`` as an input of the shift budget
(4.0 ns late, 0 ns early against ``core_clk``) with the flow's extraction,
one corner a run; ``TIMING_PINS`` adds the moved enable. Worst hold, in ps:

=============================== ======== ======== ======== ======== ======== ========
endpoints                       1.1, SS  1.1, TT  1.1, FF  1.2, SS  1.2, TT  1.2, FF
=============================== ======== ======== ======== ======== ======== ========
``u_scorer.next_range[4]/SE``   -41.4    -36.0    -16.8    +227.3   +135.9   +102.9
all scan flip-flop enables      -41.4    -36.0    -16.8    +90.3    +47.0    +40.3
clock gate test enables         +322.2   +228.2   +192.0   +317.1   +224.8   +189.6
``scan_out`` gates              +323.8   +209.8   +147.0   +320.3   +207.1   +144.7
=============================== ======== ======== ======== ======== ======== ========

On 1.2 the worst enable is ``g_run[4].u_unpacker.g_token[0].stored[89]/SE``
at every corner. Worst setup on 1.2: +4,437.2 / +4,926.8 / +5,164.5 ps (scan
flip-flop enables) and +462.8 / +925.6 / +1,182.4 ps (``scan_out``) at SS, TT
and FF. On 1.1 the target failed at each corner (``2 scan_en paths with a
negative slack``; the moved pin is counted twice, once as the worst enable
and once by name), which is the bad input that it must fail on.

Partial sign-off of 1.2
-----------------------

``signoff run signoff/cme_scan.toml --only
frozen,slack,electrical,exceptions,constrained,sdc,goals -j 6`` on the ECO
database, beside two design rule draws::

    PASS  frozen       11 of 11 items passed, 579 s
    PASS  electrical   13 of 13 items passed, 2192 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 2204 s

The run was stopped at 16:18, with the exceptions, constrained, sdc and goals
checks unfinished, to free memory for the record run beside it (run 024 ran
every check). The frozen check took the moved load with ``logic`` kept: no line refused it,
so the table was not changed. The electrical check's rule that every port
meets a buffer first passed. From the sign-off's timing tables
(``timing/<mode>/<corner>/sta.tsv``), in ps:

=============================================== ======== ======== ========
path                                            SS       TT       FF
=============================================== ======== ======== ========
``scan_en`` hold, worst enable                  +83.4    +42.5    +18.3
``scan_en`` hold, ``u_scorer.next_range[4]/SE`` +211.4   +124.9   +75.5
``scan_en`` setup, worst enable                 +4,425.8 +4,911.1 +5,177.8
``scan_en`` to ``scan_out``, setup              +536.1   +980.1   +1,224.2
functional setup, worst                         +46.6    +165.5   +232.3
functional hold, worst                          +33.2    +22.9    +10.8
=============================================== ======== ======== ========

The sign-off's timing of release 1.0 had given -51.9, -43.0 and -41.5 ps for
the moved enable (run 020). Functional setup at SS (+46.6 ps) and hold at FF
(+10.8 ps) are those of release 1.1.

Not run here: the rest of the sign-off (run 024 writes the record of
``cme_scan``), the own checks on the 1.2 database, and the design rule draws.
