030 ``cme8``: the first clock tree
==================================

The first tree of ``cme8`` was built by the clock tree stage with the
settings of ``cme`` (commit ``d02325a``, ``make final CONFIG=cme8``): gates
sized to ICGx5, SLVT clock cells, leaves at 55 ps edges, and each memory
clocked from a copy of its unit's gate on an early tap. The clock report
(``make clock-report CONFIG=cme8``) was read on the routed layout, at SS with
the 5% late derate and extracted wires::

    core_clk skew          63.6 ps  limit  80.0  PASS
    core_clk insertion    361.0 ps  limit 350.0  FAIL  from the source
    core_clk insertion    339.6 ps  limit 350.0  FAIL  from the pin
    reg_clk insertion     341.5 ps  limit 420.0  PASS  from the source
    reg_clk insertion     320.1 ps  limit 420.0  PASS  from the pin
    gated flops            99.8 %   limit  90.0  PASS

Skew counts the 22 memory clock pins with their internal delay (50 ps for
256x64, 80 ps for 64x256). They reach their pins at 233.5 to 299.3 ps, and
319.6 to 349.3 ps inside, between the earliest flip-flop (297.5 ps) and the
latest (361.0 ps).

The segments of the path to the latest register, against the budget of the
plan (nominal, and derated by 1.05):

====================== ========== ========== ===================================
segment                figure     budget     end
====================== ========== ========== ===================================
driving cell (BUFx2)   21.4 ps    25 ps      ``core_clk`` pin
trunk                  46.3 ps    55 (58)    ``clkbuf_1_0_0_core_clk``, BUFx12f,
                                             6.9 um from the die centre
distribution           156.5 ps   100 (105)  gate of a leaf node's queue entry
gate and leaf          136.9 ps   150 (158)  ``u_tree.g_leaf[1]`` queue register
from the pin           339.6 ps   305 (320)
from the source        361.0 ps   350
====================== ========== ========== ===================================

The trunk and the gate with its leaves meet their budgets, and the
distribution misses its own by 52 ps. The tree builder delays every branch
to the latest one, so the earliest register (297.5 ps) is only 64 ps ahead of
the latest. Before routing the latest register was a job-intake register in
the north (``u_job.g_run[4]``, 389.4 ps from the source), reached through
four buffer levels between the die centre and its gate, with a 98 ps edge at
the last one. The gates lie up to 300 um from the centre, against 270 um in
``cme``, whose distribution took 135.4 ps on its latest path (release 1.0
layout).

After the tree, ``core_clk`` drives the trunk's first buffer alone::

    port buffers: 1 clock input ports checked, 0 with no load, 0 failed
    port buffers: PASS

Trials of the structure
-----------------------

Each trial started from the same placement database in a scratch folder and
was not committed. Figures are the clock report's, from the source:

============================================ ========== ========== ============= ============= =============
tree                                         stage      insertion  distribution  gate and leaf setup / hold
============================================ ========== ========== ============= ============= =============
first tree                                   tree       389.4 ps   187.9 ps      119.3 ps      +29.0 / +8.8
copies of each gate over 64 loads (481)      tree       385.3 ps   223.3 ps      80.5 ps       +13.3 / +8.6
copies of each gate over 32 loads (1,032)    tree       380.3 ps   223.4 ps      75.4 ps       -2.3 / -20.3
the same, tree cells BUFx12f to BUFx24 only  tree       429.3 ps   299.4 ps      47.4 ps       +3.7 / -12.5
first tree                                   routed     361.0 ps   156.5 ps      136.9 ps
non-default rule on every tree level         routed     358.8 ps   177.3 ps      113.6 ps
============================================ ========== ========== ============= ============= =============

Setup is at SS and hold at FF, in ps, after the tree stage's repair. Gate
copies, each beside a compact group of its loads, cut the levels behind a
gate by 40 ps, but the builder spent the same time on the distribution to
the farther copies, and their enables lost slack. Large cells alone gave
fewer, longer levels and a worse tree. A non-default rule on every level
gained 2 ps after routing. None of these was taken into the flow, so the
first full pass (run 031) has the first tree.

The cause is the distribution across the larger die, not the gates or the
trunk. The next tree needs a distribution of its own for 300 um, for example
fixed levels of large buffers on M7 from the centre to taps in each quarter,
with the builder left to the gates and leaves. That is work for closure.
