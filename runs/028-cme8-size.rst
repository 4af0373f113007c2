028 ``cme8``: trial synthesis and size by unit at eight runs
============================================================

The RTL was synthesized at ``RUNS = 8`` from the design description of
``cme8`` (define ``CME_RUNS = 8``), at commit ``de56fd3``, with the
libraries, threshold flavours, register policy and dont-use list of
``cme``: ``make synth CONFIG=cme8`` and ``make unit-size CONFIG=cme8``.
Slack is by ideal clocks and fan-out wire estimates, before any repair.

=================== ============= ========== ============ =============
netlist             cells         registers  area (um2)   worst slack
=================== ============= ========== ============ =============
``cme8``            115,376       36,811     45,219.1     -76.8 ps
``cme`` (frozen)    89,303        28,785     36,787.3     -67.9 ps
=================== ============= ========== ============ =============

Areas include the macros; cell counts include the 22 and 18 macros. The
same RTL with ``CME_RUNS`` left at its default gave the release 1.0
synthesized netlist again, SHA-256 ``b34661dc...``.

The size by unit, from ``build/cme8/units/unit_size.rst``:

======================== ================= ======= ========== ========== =============== ====== ================
instance                 module              cells flip-flops area (um2) with scan (um2) macros macro area (um2)
======================== ================= ======= ========== ========== =============== ====== ================
g_pair[0].u_pair         cme_prefetch_pair   2,391        552      338.0           378.2      2          3,112.2
g_pair[1].u_pair         cme_prefetch_pair   2,388        552      337.5           377.7      2          3,112.2
g_pair[2].u_pair         cme_prefetch_pair   2,385        552      338.2           378.4      2          3,112.2
g_pair[3].u_pair         cme_prefetch_pair   2,388        552      336.0           376.2      2          3,112.2
g_run[0].u_unpacker      cme_unpacker        5,576      1,598      863.8           980.3
g_run[1].u_unpacker      cme_unpacker        5,773      1,598      871.3           987.8
g_run[2].u_unpacker      cme_unpacker        5,869      1,598      861.3           977.8
g_run[3].u_unpacker      cme_unpacker        5,793      1,598      859.7           976.2
g_run[4].u_unpacker      cme_unpacker        5,947      1,598      877.2           993.7
g_run[5].u_unpacker      cme_unpacker        5,855      1,598      860.7           977.2
g_run[6].u_unpacker      cme_unpacker        5,867      1,598      867.5           984.0
g_run[7].u_unpacker      cme_unpacker        5,774      1,598      856.6           973.1
u_clocks                 cme_clocks              8          2        1.2             1.3
u_core_reset             cme_reset_sync         10          2        2.2             2.2
u_filter                 cme_filter            838        389      151.4           179.8
u_gate                   cme_gate           11,679      3,107    1,751.7         1,978.2      8          5,617.9
u_job                    cme_job             2,077      1,568      499.9           614.2
u_packer                 cme_packer          7,998      2,594    1,259.7         1,448.8      4          6,224.4
u_reader                 cme_reader          6,121      1,317      849.1           945.1
u_reg_reset              cme_reset_sync          5          2        0.7             0.7
u_regs                   cme_regs            2,200        481      294.3           329.4
u_scorer                 cme_scorer          2,316        571      331.6           373.2      2          3,112.2
u_tree.g_leaf[0].u_node  cme_merge_node      3,774      2,094      803.2           955.8
u_tree.g_leaf[1].u_node  cme_merge_node      3,731      2,094      801.6           954.3
u_tree.g_leaf[2].u_node  cme_merge_node      3,725      2,094      800.7           953.4
u_tree.g_leaf[3].u_node  cme_merge_node      3,749      2,094      802.0           954.7
u_tree.g_upper[4].u_node cme_merge_node      3,478      1,050      586.5           663.0
u_tree.g_upper[5].u_node cme_merge_node      3,526      1,050      591.0           667.5
u_tree.g_upper[6].u_node cme_merge_node      3,938      1,310      661.5           757.0
u_tree (own logic)       cme_merge_tree          5          0        0.2             0.2
cme                      glue                  170          0       15.3            15.3
------------------------ ----------------- ------- ---------- ---------- --------------- ------ ----------------
total                                      115,354     36,811   18,471.6        21,154.8     22         27,403.3
======================== ================= ======= ========== ========== =============== ====== ================

The plan's estimate for ``cme8`` was about 114,000 cells, 36,700 flip-flops
and 21,200 um2 of standard cells with scan. The netlist has 115,354 standard
cells (1.2% more), 36,811 flip-flops and 21,154.8 um2 with scan, so the plan's
size table now gives these figures. The growth over ``cme`` is where the
estimate put it: two more unpackers (5,576 to 5,947 cells each), one more
prefetch pair, a fourth leaf node, and the per-run share of the interval gate
(11,679 cells against 8,868 at six runs).

The worst ideal-clock paths end in the reader's credit counters, the register
block's counters and the queues of the upper merge nodes. Placement with
repair met every path (run 029), so no RTL change was needed for timing at
eight runs.
