027 design rule draws over the release 1.2 layout
=================================================

What ran
--------

The sign-off's drc check alone, ``make scan-drc-draws DRC_SEEDS=... DRC_JOBS=N``
(``signoff run signoff/cme_scan.toml --only drc --seed N`` with its own
``--out`` for each seed), on the release 1.2 layout (DEF ``903fbcdc...``),
with the seeds of the release 1.0 draws of runs 018 and 019. Each batch was
one ``make`` with ``-j``, so that no two ``make`` runs shared a build folder,
at the lowest priority:

========================== =============== ======= =========================
seeds                      build folder    jobs    UTC
========================== =============== ======= =========================
10 and 12                  working copy    3 each  18:42 to 20:11 (run 025)
1 to 4, two at a time      working copy    3 each  21:25 to 00:01
5 to 7, at once            release clone   3 each  00:06 to 01:30
8, 9, 11 and 13, at once   working copy    2 each  00:07 to 02:07
========================== =============== ======= =========================

The first two batches ran beside the release run (run 026) and the third in
the release run's clone after it; the draws of that clone were linked into
the working build folder for the marker counts. With the release run's own
draw that makes the fourteen draws of release 1.0: the release run's and
seeds 1 to 13. There is no draw with seed 14 on any release.

Every draw passed: ``PASS  drc  3 of 3 items passed`` and 0 judged markers.

Stock markers by draw
---------------------

====================== ========= ========= =========
draw                   1.0       1.1       1.2
====================== ========= ========= =========
release run            108,347   64,593    64,593
seed 1                 107,978   63,780    63,780
seed 2                 108,672   64,634    64,634
seed 3                 109,386   64,878    64,878
seed 4                 106,104   62,070    62,070
seed 5                 110,573   66,938    66,938
seed 6                 109,675   64,773    64,773
seed 7                 111,771   66,681    66,681
seed 8                 111,919   not drawn 66,459
seed 9                 108,370   not drawn 64,212
seed 10                108,125   not drawn 63,912
seed 11                109,262   65,508    65,508
seed 12                107,907   63,554    63,554
seed 13                109,180   not drawn 65,064
====================== ========= ========= =========

The figures of 1.0 are those of runs 017, 018 and 019, those of 1.1 of runs
021 and 022. In every draw that both releases ran, the markers of 1.2 are
those of 1.1 line for line (the sorted ``violations.txt`` of each pair of
draws are equal): the ECO's two nets add and remove no marker.

Markers by rule over the same windows
-------------------------------------

``scripts/drc_markers.py`` (``make drc-markers``, ``eco-drc-markers`` and
``scan-drc-markers`` with ``DRC_SEEDS``) places each drawn window by its clip
box and counts each marker once over the draws given, by rule and by the
shape it sits on. The same seed draws the same windows on each release,
since the ECOs move no cell; for each comparison below the window maps that
the script prints were compared and found equal. The reports of the release
1.0 draws of seeds 1 to 10 are no longer on this machine, so release 1.0
enters over those windows with the table of run 018, whose map equals that
of release 1.2 over the same draws.

Release 1.2 over its fourteen draws: the union grows to 473 of the 784
windows (60.3 % of the die), and its map equals the union of the release 1.0
map of run 018 and the release 1.0 draws of seeds 11 to 13 (run 019)::

    windows drawn 473 of 784 (60.3 % of the die)
    rule                markers     cell     rail     grid   signal    macro    other
    V7.M8.AUX.2           58237        0        0    58237        0        0        0
    V5.M6.AUX.2           49628        0        0        0    38428    11200        0
    LIG.S.4-5             28546    28546        0        0        0        0        0
    M1.S.2                28544    28544        0        0        0        0        0
    M4.S.5                 8100        0        0        0     7622      478        0
    M5.S.5                 2862        0        0        0     1892      970        0
    GATE.S.1                253      253        0        0        0        0        0
    V0.S.1                  226      226        0        0        0        0        0
    M4.S.3                  150        0        0        0      150        0        0
    M4.S.4                   56        0        0        0       56        0        0
    V1.S.4                    4        4        0        0        0        0        0
    GATE.ACTIVE.S.4           3        3        0        0        0        0        0
    windows drawn, north at the top:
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

Release 1.0 and 1.2 over the 454 windows of the release run's draw and seeds
1 to 10 (1.0 from run 018)::

    1.0 windows drawn 454 of 784 (from run 018)
    1.2 windows drawn 454 of 784 (57.9 % of the die)
    rule                     1.0       1.2
    V7.M8.AUX.2           55,685    55,685
    V4.M5.AUX.2           54,074         0
    V5.M6.AUX.2           53,724    49,095
    V6.M7.AUX.2           41,137         0
    M1.S.2                28,309    28,309
    LIG.S.4-5             28,305    28,305
    V2.M3.AUX.2           24,297         0
    M4.S.5                 8,332     8,044
    M5.S.5                 2,876     2,846
    GATE.S.1                 242       242
    V0.S.1                   222       222
    M4.S.3                   148       150
    M4.S.4                    62        56
    V1.S.4                     4         4
    GATE.ACTIVE.S.4            3         3
    total                297,420   172,961

By shape, the differences are: V2.M3, V4.M5 and V6.M7 gone from the grid's
vias (24,297, 54,074 and 41,137), V5.M6 on the grid 5,874 to 0, on signal
wires 37,071 to 38,228 and over the macros 10,779 to 10,867; M4.S.5 on signal
wires 7,874 to 7,572 and over the macros 458 to 472; M5.S.5 1,906 to 1,888
and 970 to 958; M4.S.3 148 to 150 and M4.S.4 62 to 56, on signal wires. Every
difference is on a layer that the grid ECO of release 1.1 changed; the cell
and rail markers are equal. The window map of the two is equal, but the
running union after seeds 2, 3 and 4 was 312, 364 and 394 windows in run 018
and is 313, 363 and 393 here, so a single seed's windows on release 1.0 may
differ by a window from those on 1.2; the comparison holds over the union,
not seed by seed.

Release 1.1 and 1.2 over the 449 windows of the release run's draw and seeds
1 to 7, 11 and 12, every draw of release 1.1 (runs 021 and 022). The two
tables, shapes included, are equal, line for line as the draws are::

    1.1 windows drawn 449 of 784 (57.3 % of the die)
    1.2 windows drawn 449 of 784 (57.3 % of the die)
    rule                     1.1       1.2
    V7.M8.AUX.2           55,608    55,608
    V5.M6.AUX.2           48,739    48,739
    M1.S.2                28,185    28,185
    LIG.S.4-5             28,175    28,175
    M4.S.5                 7,994     7,994
    M5.S.5                 2,814     2,814
    GATE.S.1                 253       253
    V0.S.1                   220       220
    M4.S.3                   148       148
    M4.S.4                    54        54
    V1.S.4                     4         4
    GATE.ACTIVE.S.4            3         3
    total                172,197   172,197

Release 1.0 and 1.2 over the 357 windows of the release run's draw and seeds
11 to 13, whose release 1.0 reports are still on this machine (runs 017 and
019)::

    1.0 windows drawn 357 of 784 (45.5 % of the die)
    1.2 windows drawn 357 of 784 (45.5 % of the die)
    rule                     1.0       1.2
    V5.M6.AUX.2           44,254    40,658
    V7.M8.AUX.2           43,517    43,517
    V4.M5.AUX.2           43,207         0
    V6.M7.AUX.2           32,117         0
    M1.S.2                24,151    24,151
    LIG.S.4-5             24,150    24,150
    V2.M3.AUX.2           19,836         0
    M4.S.5                 7,042     6,785
    M5.S.5                 2,388     2,368
    V0.S.1                   169       169
    GATE.S.1                 165       165
    M4.S.3                   131       131
    M4.S.4                    55        47
    GATE.ACTIVE.S.4            3         3
    V1.S.4                     2         2
    total                241,187   142,146

By shape the differences are again only the grid's vias (V2.M3, V4.M5, V6.M7
and V5.M6 on the grid gone) and the signal wires and macro areas of M4, M5
and V5.M6 that the grid ECO routed again.

All three releases over the 316 windows of the release run's draw and seeds
11 and 12, the draws that each release ran::

    1.0 windows drawn 316 of 784 (40.3 % of the die)
    1.1 windows drawn 316 of 784 (40.3 % of the die)
    1.2 windows drawn 316 of 784 (40.3 % of the die)
    rule                     1.0       1.1       1.2
    V5.M6.AUX.2           39,802    36,607    36,607
    V7.M8.AUX.2           38,746    38,746    38,746
    V4.M5.AUX.2           38,502         0         0
    V6.M7.AUX.2           28,434         0         0
    LIG.S.4-5             21,803    21,803    21,803
    M1.S.2                21,789    21,789    21,789
    V2.M3.AUX.2           17,762         0         0
    M4.S.5                 6,284     6,091     6,091
    M5.S.5                 2,098     2,094     2,094
    GATE.S.1                 165       165       165
    V0.S.1                   161       161       161
    M4.S.3                   116       123       123
    M4.S.4                    52        46        46
    GATE.ACTIVE.S.4            2         2         2
    V1.S.4                     2         2         2
    total                215,718   127,629   127,629

Not run
-------

* A draw of the windows over the macros alone, which the sign-off's draws do
  not pick.
* Draws of seeds 8, 9, 10 and 13 on release 1.1.
