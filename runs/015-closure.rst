015 closure for hand-off: hold ECO, drop on the frozen outline, hand-off views
==============================================================================

What ran
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``69fc68d``
with an empty build folder: synthesis, the layout stages to the GDS (the hold
ECO ``7_eco`` included), the whole sign-off with 8 jobs and the lock of the
frozen outline, the own checks, the hand-off views and their check. It took
133 minutes with other runs beside it on the machine, and wrote
``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 3189 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    sign-off exit 0: SIGNOFF PASS cme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks passed: clock-report idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
    make signoff: PASS

``signoff/pending`` was empty. The final DEF had the same SHA-256 as that of a
second clean clone of the preceding commit built in the same session
(``7d552b47...``), on which the design rule draw of seed 1, the hand-off
failure cases and the picture (``015-final.png``, ``make picture-final``)
were made.

Before and after
----------------

============================== ======================== ========================
figure                         run 013 (``fc0df76``)    run 015 (``69fc68d``)
============================== ======================== ========================
setup, SS (sign-off)           +47.2 ps                 +46.0 ps
hold, FF (sign-off)            +4.1 ps                  +12.7 ps
hold, SS and TT (sign-off)     +25.0 and +16.6 ps       +33.2 and +23.1 ps
hold buffers                   1,418 um2, 7.4 %         1,811.6 um2, 9.2 %
                                                        of 19,596.2 um2
insertion ``core_clk``         346.1 ps (source)        346.2 ps from the
                                                        source, 321.1 ps from
                                                        the pin
insertion ``reg_clk``          316.5 ps (source)        316.6 ps from the
                                                        source, 291.5 ps from
                                                        the pin
``core_clk`` skew              67.6 ps                  67.7 ps
static drop VDD, VSS           2.82 %, 2.15 % (array    2.41 %, 2.23 % (array
                               on the 266.6 x 267.0 um  derived from the frozen
                               outline)                 outline)
total power, full load         102.1 mW                 102.3 mW
placed cells                   120,485                  125,856
drc windows, judged markers    157 of 784, 0            255 of 784 in two
                                                        draws, 0
drc stock markers              108,433                  108,347 (whole run),
                                                        107,978 (seed 1)
============================== ======================== ========================

Hold
----

Hold repair runs at the tree (margin 10 ps) and at global route after
routing (margin 10 ps), and now a third time in ``7_eco`` on the routed and
extracted database at a margin of 15 ps, because chip-level flat timing of a
block read 4 to 6 ps worse than the block alone in this flow. The ECO added
5,371 buffers (393.6 um2) and took the flow's fast-corner hold from +7.2 to
+14.8 ps, with setup at the slow corner unchanged at +40.8 ps; the router
left no DRC marker. The three repairs added 960.4 + 457.6 + 393.6 = 1,811.6
um2, 9.2 % of the standard-cell area (tap and filler cells aside), under the
10 % bound. An earlier trial that raised the margin at global route to 20 ps
instead took about 17,500 buffers and was dropped.

The sign-off's FF hold report lists ten paths, +12.7 to +17.7 ps. All end at
flip-flops, none at a memory pin, so none rests on the typical-only memory
views; each runs between registers of different units, as a scan chain hop
into the scan input does.

Drop on the frozen outline
--------------------------

The source points follow the bump array derived in the plan's power grid
section from the frozen 270.216 x 270.270 um outline and the M9 straps: 30
points a rail at 43.2 um by 54.054 um. The sign-off's ir check gave 2.41 %
(16.9 mV) on VDD and 2.23 % (15.6 mV) on VSS at the typical corner with
102.3 mW. The integration notes state the array as a requirement on the chip.

Design rules over the die
-------------------------

The reports name no windows, so ``scripts/drc_markers.py`` (``make
drc-markers``) takes each drawn window from the clip box of its layout, and
counts every marker by rule and by the shape it sits on. The whole run's draw
and seed 1 (``signoff run ... --only drc --seed 1``, 3,150 s at 4 jobs) cover
255 of the 784 windows, 32.5 % of the die. Both draws only pick windows that
hold standard cells, so the windows over the macro columns were never drawn.
Draws of seeds 2 and 3 were started and stopped unfinished to free the cores,
so the ten draws that the closure asked for were not made. The script failed,
as it must, on a marker line that it could not read. Markers over both draws,
each counted once:

================= ======= ====== ====== ====== ======= ======
rule              markers cell   grid   signal macro   judged
================= ======= ====== ====== ====== ======= ======
V5.M6.AUX.2       32,506         3,303  23,856 5,347   no
V7.M8.AUX.2       32,435         32,435                no
V4.M5.AUX.2       31,095         31,095                no
V6.M7.AUX.2       23,342         23,342                no
M1.S.2            17,739  17,739                       no
LIG.S.4-5         17,736  17,736                       no
V2.M3.AUX.2       14,474         14,474                no
M4.S.5            5,368                 5,138  230     no
M5.S.5            1,774                 1,234  540     no
GATE.S.1          165     165                          no
V0.S.1            140     140                          no
M4.S.3            91                    91             no
M4.S.4            46                    46             no
V1.S.4            2       2                            no
GATE.ACTIVE.S.4   1       1                            no
================= ======= ====== ====== ====== ======= ======

"Grid" means the marker touches a supply strap of a layer of its rule. The
AUX.2 rules ask that a via be exactly as wide as the metal above it. The
grid's markers are the project's own shapes and were not fixed in this
release:

- V7.M8: the kit's V7 cut is 0.032 um and M8's least width 0.040 um, so no
  M7 to M8 via can meet the rule; the router put no signal via above M7.
- V2.M3 and V4.M5: the stacks from the M2 rails to the 0.12 um M5 straps take
  three V2 cuts under a 0.09 um M3 pad and two V4 cuts under the 0.12 um M5.
  With M5 straps one cut wide (0.024 um), the stacks became the kit's single
  vias and both rules were clean in a 43-window partial draw; the M4 pads that
  the grid generator enlarges for area then gave V3.M4 markers (about 80 a
  window against about 230 of V2.M3 and V4.M5). With the ECO's hold repair
  held to a setup margin of 35 ps, that layout passed slack (+65.0 ps setup
  at SS, +12.4 ps hold at FF), electrical, power, clocks and ir (2.76 %) in a
  partial sign-off. Its full design rule draw of seed 1 then failed on a
  judged rule, V5.M5.EN.1 (two markers at about (113.8, 265.5) um, an M5
  enclosure of V5 near the north edge), against 91,656 stock markers where the
  release layout has 107,978 in the same draw. It stays a trial for the next
  change, which must mend that enclosure first.
- V6.M7: M7 straps one cut wide (0.032 um) would add, by estimate, about
  0.4 % of drop at the assumed bumps. The kit's 0.288 um power vias with
  0.288 um M7 straps removed V6.M7 and V4.M5 in an earlier trial, but brought
  V6.S.1-2-3 markers, a judged rule, quadrupled V2.M3 and cost 18.6 ps of
  setup in the flow.

make signoff on a failing verdict
---------------------------------

In a probe clone whose ``signoff/pending`` held the row ``cme:design`` with
nothing failing under it, ``make signoff SIGNOFF_ARGS="--only lock,design"``
ran every own check and failed::

    FAIL  design       14 of 15 items passed, 76 s
            fail pending/*: nothing fails under the pending row cme:design: remove the row
    sign-off exit 1: SIGNOFF FAIL cme (not signed off): 1 passed; failed: design; ...
    own checks passed: clock-report idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
    make signoff: FAIL, the verdict is not SIGNOFF PASS
    make: *** [Makefile:255: signoff] Error 1

Hand-off views
--------------

``make check-handoff`` passed in run 015: the abstract matched the final DEF
(outline, 935 pins, their layers and sides), and at SS and FF the models
matched flat timing of the same top in every port group within 0.49 ps, and
in the derated clock tree paths and the minimum period within 0.03 ps::

    slow west_out setup            PASS  flat    87.37  model    86.88  difference  -0.49 ps
    slow core_clk max insertion    PASS  model 293.79 x 1.05  flat 308.48  difference 0.00 ps
    fast axi_phase_out hold        PASS  flat     8.36  model     8.21  difference  -0.15 ps
    fast core_clk min insertion    PASS  model 113.82 x 0.95  flat 108.13  difference -0.00 ps
    HANDOFF CHECK PASS

It failed on two bad inputs: a fast model replaced by the slow one, as a model
written at the other corner (21 items, the minimum period off by 396.8 ps),
and an abstract with ``core_clk`` on M5 (``lef pin layers``). A fast model
written from the functional constraints, with their driving cell, came out
byte for byte equal to the one written without it, so the driving cell did not
enter the router's models on this layout.

Other
-----

The own checks of run 015 gave idle power 2.713 of 25.502 mW (10.6 %), the
shift simulation through 16 chains of 28,781 flip-flops, and 4,131 reset
cycles with no unknown output on the RTL and on the final netlist. A dry run
of CI (``.ci/run`` with an empty HOME in a clean clone of ``5081275``) took
19 minutes and passed, coverage included.

Not run: the design rule draws beyond seed 1, a whole sign-off of the trial
grid, and any check of the hand-off views in a chip-level timing run.
