018 design rule draws over the release layout
=============================================

What ran
--------

The sign-off's drc check, ``signoff run signoff/cme.toml --only drc --seed N``
with its own ``--out`` for each seed, on the release layout (final DEF
``7d552b47...``, that of runs 015 and 017), for seeds 1 to 10; seed 1 ran in
run 015, seeds 2 to 10 between 15:13 and 19:53 UTC beside and after the
release run, at 3, 4 or 7 jobs. With the whole run's own draw (run 017) that
makes eleven draws of 157 windows each. Every draw passed: 0 judged markers,
``PASS  drc  3 of 3 items passed``; the stock markers of each draw were
106,104 to 111,919.

The reports name no windows, so ``scripts/drc_markers.py`` (``make
drc-markers``) places each drawn window by its clip box and counts every
marker once over all draws, by rule and by the shape it sits on. On the eleven
draws its first version stopped, as it must, on a draw whose 157 layouts it
mapped to 156 windows: it took a window from the lowest edges of its layers,
and one window's layers did not reach its lower left corner. It now takes the
window from a layer that fills the whole clip box where there is one
(commit ``41478ad``), and the same run then placed all 157
layouts of each draw.

Coverage
--------

======== ========= ======================
draw     markers   windows in the union
======== ========= ======================
run 017  108,347   157
seed 1   107,978   255
seed 2   108,672   312
seed 3   109,386   364
seed 4   106,104   394
seed 5   110,573   416
seed 6   109,675   426
seed 7   111,771   435
seed 8   111,919   439
seed 9   108,370   449
seed 10  108,125   454
======== ========= ======================

The union covers 454 of the die's 784 windows (57.9 %). The draws pick only
windows that hold standard cells, and the last four draws added 19 windows
between them, so the union is close to all such windows; the windows over the
macro columns alone (the blank areas of the map below) were never drawn and
stay unchecked. The
map, north at the top, ``#`` for a drawn window::

    .##...###..######...###.....
    #......#...#.##########.....
    #....####...#######.###.....
    #..#####...##########.......
    ...######...###########.....
    ...######..############.....
    ...#####...##########.#.....
    ...#####..##########.....##.
    ...#####..#.#####.#######...
    ...######..##############...
    ...#####...#.############...
    ...#####..################..
    ...######..#####..#######...
    ...##......#.#......######..
    ...#......#.##..#...#####...
    ...##############...#####...
    ...##############...######..
    .#.##############..######...
    .#.##############.#.#####...
    ..#########.#####..######...
    ...##############...#####...
    ...##############...####....
    ...##############.#.######..
    ...##############...#####...
    ...#######.######...#####...
    ...#............#.#.....#...
    ............####............
    ...##.....#######...........

Markers over all draws
----------------------

Each marker counted once, by the shape it sits on: cell (inside a standard
cell), rail (the M1 and M2 followpins), grid (the supply straps and their
vias), signal (routed wires), macro (over a memory). None is judged; all are
in the rules that the sign-off lists as broken by stock blocks too::

    rule                markers     cell     rail     grid   signal    macro    other
    V7.M8.AUX.2           55685        0        0    55685        0        0        0
    V4.M5.AUX.2           54074        0        0    54074        0        0        0
    V5.M6.AUX.2           53724        0        0     5874    37071    10779        0
    V6.M7.AUX.2           41137        0        0    41137        0        0        0
    M1.S.2                28309    28309        0        0        0        0        0
    LIG.S.4-5             28305    28305        0        0        0        0        0
    V2.M3.AUX.2           24297        0        0    24297        0        0        0
    M4.S.5                 8332        0        0        0     7874      458        0
    M5.S.5                 2876        0        0        0     1906      970        0
    GATE.S.1                242      242        0        0        0        0        0
    V0.S.1                  222      222        0        0        0        0        0
    M4.S.3                  148        0        0        0      148        0        0
    M4.S.4                   62        0        0        0       62        0        0
    V1.S.4                    4        4        0        0        0        0        0
    GATE.ACTIVE.S.4           3        3        0        0        0        0        0

Open
----

The markers on the supply grid's vias (V2.M3, V4.M5, V5.M6 in part, V6.M7 and
V7.M8, 181,067 in all) sit on the project's own shapes and are not fixed. The
trial grid with one-cut M5 straps removed V2.M3 and V4.M5 but broke the judged
rule V5.M5.EN.1 in its full draw (run 015), and V7.M8 cannot be met with the
kit's V7 cut under any M8 wire; the release keeps the grid of run 015. The
windows over the macros alone were never drawn.

Not run: a draw that picks the macro-only windows (the sign-off's draws do
not), and draws beyond seed 10.
