019 rebuild of the release layout on a new build machine, three more design rule draws
=======================================================================================

What ran
--------

On a machine with an empty cache, from the committed files of commit
``fb4b5f5`` (the layout inputs are those of release 1.0, ``f493054``), with
``build/`` linked to a new, empty folder:

============================================== ========== ==========
step                                           start      minutes
============================================== ========== ==========
``make final``: synthesis and layout to GDS    21:04 UTC  about 25
``make handoff check-handoff``                 21:35 UTC  1.5
``make signoff SIGNOFF_ARGS=--release``        21:44 UTC  112.2
  whole sign-off with 8 jobs                   21:44 UTC  106.0
  own checks, hand-off views and their check   23:30 UTC  6.2
``make drc-draws DRC_SEEDS="11 12 13"``, 6     21:59 UTC  103.2
jobs, low priority
============================================== ========== ==========

The layout was already built when ``make signoff`` started, so its time holds
no synthesis or layout. A dry run of CI (``.ci/run`` in a clean clone with an
empty HOME) ran from 21:35 to 21:55 UTC beside the first of these and passed.

The same layout
---------------

The final DEF has the SHA-256 of runs 015 and 017 (``7d552b47...``). The
picture of the routed layout (``make picture-final``), below, equals run
015's pixel for pixel (ImageMagick ``compare -metric AE``: 0 pixels), though
the two files are not byte for byte equal.

.. image:: 019-final.png

The verdict lines of the sign-off::

    PASS  drc          3 of 3 items passed, 2982 s
    PASS  ir           2 of 2 items passed, 5262 s
    PASS  routing      5 of 5 items passed, 6357 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks passed: clock-report idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
    HANDOFF CHECK PASS
    make signoff: PASS

``report.json`` states ``release: true`` and no check not run. Its 18
figures that ``runs/signoff.csv`` holds equal the file's values to the
file's rounding, and those that run 017's record gives are the same: setup
+46.0 ps (SS), hold +12.7 ps (FF), drop 2.41 % on VDD, power 102.27 mW and
108,347 stock markers in the default draw. The rtl check
reported 28,829 of 28,844 registers' next states proved equal to the RTL, as
in run 015; run 017 had reported 28,803 of 28,818 on the same inputs. The
count thus varies between runs of the sign-off on one layout; both pass, and
the cause was not looked into.

The hand-off check, at SS and FF, found every port group of the models within
0.49 ps of flat timing and the clock tree paths within 0.01 ps; the fast
model's ``core_clk`` clock tree path is 113.8 / 208.1 ps (min / max) against
164.0 / 293.8 ps at SS, so the fast model carries fast delays. Each model is
written in a run of its own, with one scene defined, and the check times the
flat top with that corner's libraries alone.

Design rule draws 11 to 13
--------------------------

All three passed with 0 judged markers (109,262, 107,907 and 109,180 stock
markers). The reports of the draws of run 018 were not kept on this machine,
so ``make drc-markers`` read the default draw and seeds 11 to 13 only. Those
four draws cover 357 windows; with the map of run 018 the union of all
fourteen draws is 473 of the die's 784 windows (60.3 %), 19 windows more than
run 018. The markers of these four draws, each counted once::

    rule                markers     cell     rail     grid   signal    macro    other
    V5.M6.AUX.2           44254        0        0     4646    31189     8419        0
    V7.M8.AUX.2           43517        0        0    43517        0        0        0
    V4.M5.AUX.2           43207        0        0    43207        0        0        0
    V6.M7.AUX.2           32117        0        0    32117        0        0        0
    M1.S.2                24151    24151        0        0        0        0        0
    LIG.S.4-5             24150    24150        0        0        0        0        0
    V2.M3.AUX.2           19836        0        0    19836        0        0        0
    M4.S.5                 7042        0        0        0     6670      372        0
    M5.S.5                 2388        0        0        0     1616      772        0
    V0.S.1                  169      169        0        0        0        0        0
    GATE.S.1                165      165        0        0        0        0        0
    M4.S.3                  131        0        0        0      131        0        0
    M4.S.4                   55        0        0        0       55        0        0
    GATE.ACTIVE.S.4           3        3        0        0        0        0        0
    V1.S.4                    2        2        0        0        0        0        0

The same fifteen rules as in run 018, on the same kinds of shape. The union
of all fourteen draws, ``#`` drawn, north at the top::

    .##...###..#######.####.....
    #......#...#.##########.....
    #....####...#######.###.....
    #..#####...##########......#
    ...######...###########.....
    ...######..############.....
    ...#####...##########.#.....
    ..#######.##########.#.#.##.
    #.######..###############...
    ...######..##############...
    ...#####...#.#############..
    ...#####..################..
    ...######..######.#######...
    ...##......#.#......######..
    ...#.#....#.##..#...#####...
    ...##############...#####...
    ...##############...######..
    .#.##############..######...
    .#.##############.#.#####...
    ..###############..######.#.
    ...##############...#####...
    ...##############...####....
    ...##############.#.######..
    ...##############...######..
    ...#######.######...#####...
    #..#............#.#.....#...
    ............####............
    ...##...#.#######...........

Not run: a marker count over all fourteen draws at once (the reports of run
018's draws are not on this machine), and a draw of the macro-only windows.
