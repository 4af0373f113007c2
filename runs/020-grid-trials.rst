020 grid ECO trials on the release 1.0 database, and scan_en timed in shift
===========================================================================

What ran
--------

Release 1.0 was rebuilt on this machine from commit ``733a99f`` (``make
final``; the final DEF has the SHA-256 of runs 015, 017 and 019,
``7d552b47...``). The grid ECO (``eco/grid.tcl``, ``make grid-eco``) then ran
on its final database in three trials, each judged by a partial sign-off of
the ECO configuration on the whole run's draw of the design rule windows
(``signoff run signoff/cme_eco.toml --only routing,grid,ir,drc,frozen,goals``,
its own ``--out``, 5 or 8 jobs). The draw is the one of runs 017 and 019, so
before and after are counted on the same 157 windows by ``scripts/drc_markers.py``.

===== =============================================== ===================================================
trial grid change                                       partial sign-off
===== =============================================== ===================================================
A     V2 outer cuts, V4 on the M5 strap's edges, V6   grid passed, then the run was ended by the kernel for
      bars of the M7 strap's width                    lack of memory, with timing runs beside it
B     A, and M6 segments that end on 0.288 um V5      every check passed but frozen (M1, below), with 451
      bars                                            V5.M6 markers left on the bars
C     B with 0.160 um V5 bars                         grid, frozen, ir and drc passed; routing was stopped
                                                      unfinished to free the memory for the release run
===== =============================================== ===================================================

Each ECO run took about 90 s at 4 threads (about 5 minutes beside other runs),
replaced 31,645 V2, 43,019 V4 (stacks and memory supply bars), 5,000 V5 and
2,500 V6 vias, and routed 1,549 signal nets again. The router found no marker
and no antenna violation, and trial C's database is byte for byte the one
that ``make grid-eco`` builds from commit ``e14b4ad``.

What the deck asks
------------------

The AUX.2 rules of the kit's deck test a via against the metal above it by
edges that coincide. The 1.0 markers showed the rule's working: of the three
V2 cuts under a 0.090 um M3 pad, only the middle one was marked, and the outer
ones, which share one edge with the pad, passed. From V4 up the deck keeps only
vertical edges, so a V5 passes only at the end of an M6 shape, and no V7 can
pass under a horizontal M8 strap. The trials added the last part. A V5 bar of
the M6 segment's full 0.288 um height shares three edges with it (the end and
both long sides), and every such bar was marked (451 in the draw). A local run
of that one rule over a 7 x 7 um clip marked all eight bars of trial B and
none of trial C, whose bars of 0.160 um share only the end edge.

The judged rule V5.M5.EN.1 asks for 11 nm of M5 around a V5 on two opposite
sides. The two markers that the one-cut M5 trial of run 015 gave near the
north edge could not be read again, because that trial's reports are no
longer on this machine, so their cause is not established. These trials keep
the M5 straps 0.120 um wide and continuous. Each V5 bar lies on one edge of
its strap, with the strap running far beyond both ends of the bar, which are
the two opposite sides that the rule accepts, and none of the draws marked the
rule.

Trial B first failed the sign-off's grid check (``2000 pins and shapes are cut
off``) although the router's own check had found both nets connected. Its V5
bars were placed by the M5 strap's centre and lay 48 nm to one side, and the
power grid check joins a via only to the shapes at its origin, so no M5 strap
reached M6. The bars are now placed by their own centre.

The frozen check first held M1 as well, and failed on it with 912 changes, all
new M1 to M2 vias of the nets routed again (``_000460_ (VIA12 new at 221.805
96.507)``). M1 is not held; base layers, cells, the clock tree, pins and the
outline are.

Results
-------

Markers of the whole run's draw, by rule and on the grid's shapes, counted by
``scripts/drc_markers.py`` over the same 157 windows (release 1.0 from run 019's
draw, trials from their own). No judged marker in any of them::

    rule           1.0 all   1.0 grid   B all   B grid   C all   C grid
    V2.M3.AUX.2      8,744      8,744       0        0       0        0
    V4.M5.AUX.2     18,871     18,871       0        0       0        0
    V5.M6.AUX.2     20,606      2,049  19,505      451  19,054        0
    V6.M7.AUX.2     14,446     14,446       0        0       0        0
    V7.M8.AUX.2     18,924     18,924  18,924   18,924  18,924   18,924
    M4.S.5           3,327          0   3,183        0   3,183        0
    all stock      108,347     63,034  65,044   19,375  64,593   18,924

The rules on the cells (LIG.S.4-5, M1.S.2, GATE.S.1, V0.S.1, V1.S.4,
GATE.ACTIVE.S.4) kept their counts. From the nets routed again, the signal part
of V5.M6 rose by 481 and M4.S.3 by 12, while M4.S.4, M4.S.5 and M5.S.5 fell. V7.M8 stays, as the plan's power
grid section explains (a 0.032 um V7 cut under M8 wires of at least
0.040 um).

================================= ============ ============ ============
figure                            release 1.0  trial B      trial C
================================= ============ ============ ============
static drop, VDD                  2.41 %       2.72 %       2.80 % (19.6 mV)
static drop, VSS                  2.23 %       2.60 %       2.68 % (18.7 mV)
nets routed again                                1,777        1,777
cells added, removed, resized,                 0            0
moved
setup, SS, flow extraction        +40.8 ps     +40.2 ps     +40.2 ps
hold, FF, flow extraction         +14.8 ps     +12.7 ps     +12.7 ps
================================= ============ ============ ============

The drop figures are the sign-off's (release 1.0 from run 019). The slack
figures are the flow's own reports on its extraction, which read hold 2.1 ps
higher than the sign-off in release 1.0 (+14.8 against +12.7 ps). The drop
grew by 0.39 points on VDD, from the cut area that V2 and V5 gave up and from
the M6 segments, and stays under the 3 % limit with 0.20 points to spare.
The sign-off counts 1,777 nets routed again where the ECO destroyed the wires
of 1,549, because the router also moved neighbours of those nets.

``make picture-grid`` draws the supply shapes on M4 to M7 in one window, 42.8
to 49.8 um across and 107.9 to 114.6 um up, on the release 1.0 layout and on
trial C. The horizontal M6 straps cross the whole window in release 1.0. In
trial C they end on the two M5 straps of their net on either side of the M7
straps (the two wide vertical bands).

.. image:: 020-grid-before.png
   :width: 45 %

.. image:: 020-grid-after.png
   :width: 45 %

scan_en in shift
----------------

The shift constraints held ``scan_en`` at 1, so none of its paths was timed.
Without that case value, with ``scan_en`` an input of the shift budget (4 ns
of the 10 ns period late, 0 ns early), the sign-off's timing checks of the
release 1.0 layout (``--only slack,electrical,constrained,exceptions,sdc,clocks``,
against a run with the constraints unchanged) failed::

    FAIL  slack        33 of 36 items passed, 1999 s
            fail hold/shift/SS: -0.051922 ns (at least 0), scan_en to u_scorer.next_range[4]$_DFFE_PP_/SE; 1 of 90421 endpoints miss
            fail hold/shift/TT: -0.043011 ns (at least 0), ...
            fail hold/shift/FF: -0.041461 ns (at least 0), ...
    FAIL  electrical   12 of 13 items passed, 1994 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

One scan flip-flop enable hangs on the port net beside the first inverter of
the ``scan_en`` tree, so its data arrives with no buffer delay, ahead of its
gated clock plus the hold uncertainty and the library's hold time. Every
other endpoint passes. Of the 123,720 endpoints that the reference run timed,
only the 16 ``scan_out`` setup paths changed slack (their worst path now
starts at ``scan_en``, +528.5 ps at SS), and the exceptions, constrained, sdc
and clocks checks passed as in the reference run. The fix needs a buffer, which a
metal-only release cannot add, so the signed-off shift constraints keep the
case value, with the reason written beside it.

``make scan-en-timing`` repeats the timing without the case value on a
finished layout with the flow's extraction. On the grid ECO's layout (trial C)::

    slow scan flop enable setup: worst 4430.2 ps at g_run[3].u_unpacker.g_entry[1].stored_fence[29]$_DFFE_PP_/SE, 0 of 28781 endpoints negative
    slow scan flop enable hold: worst -41.4 ps at u_scorer.next_range[4]$_DFFE_PP_/SE, 1 of 28781 endpoints negative
    slow clock gate test enable hold: worst 322.2 ps at g_run[0].u_unpacker.g_entry[0].u_entry_gate.u_icg/SE, 0 of 232 endpoints negative
    fast scan flop enable hold: worst -16.8 ps at u_scorer.next_range[4]$_DFFE_PP_/SE, 1 of 28781 endpoints negative
    fast clock gate test enable hold: worst 192.0 ps at g_run[0].u_unpacker.g_entry[0].u_entry_gate.u_icg/SE, 0 of 232 endpoints negative

=================================== =========== =========== ============ ============
endpoints                           setup, SS   hold, SS    setup, FF    hold, FF
=================================== =========== =========== ============ ============
28,781 scan flop enables, sign-off  +4461.1 ps  -51.9 ps    +5188.8 ps   -41.5 ps
on release 1.0
232 clock gate test enables,        +4416.0 ps  +310.2 ps   +5173.3 ps   +169.2 ps
sign-off on release 1.0
28,781 scan flop enables, flow      +4430.2 ps  -41.4 ps    +5161.4 ps   -16.8 ps
extraction, grid ECO
232 clock gate test enables, flow   +4383.8 ps  +322.2 ps   +5140.8 ps   +192.0 ps
extraction, grid ECO
16 ``scan_out`` gates, flow         +455.7 ps   +323.8 ps   +1179.3 ps   +147.0 ps
extraction, grid ECO
=================================== =========== =========== ============ ============

Next to the failing enable, the second worst hold endpoint passes by 86 ps at
SS and 21 ps at FF (sign-off, release 1.0).

Equivalence of the placed netlist
---------------------------------

``make eq-place`` on the release 1.0 placed netlist (before the clock tree
and the hold ECO) compared 4,707 points, the 435 outputs, 3,630 memory pins
and 642 sequential inputs, with the registers free, and proved them equal to
the RTL with ``scan_en`` at 0, with exit 0 and its certificate accepted. Its
verdict line is quoted in the Design tools notes, section Log excerpts. It
proves what ``u_reader.a_base`` drives, not that register's next state on
its own, which the sign-off's rtl check leaves to its random cycles.

Not run
-------

* The routing check of trial C (trial B's passed, and C moves only V5 cuts
  inside B's shapes); the release run judges it.
* The goals and the checks outside these groups, which need a whole run.
* The sign-off's timing of ``scan_en`` on the grid ECO's layout; the flow's
  extraction stands in above.
