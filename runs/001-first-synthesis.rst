001 First synthesis and the fan-in
==================================

The whole RTL was synthesized at the slow corner with RVT and LVT cells, ideal
clocks and the functional constraints, at commit ``26cfd56`` (units as first
written). The plan estimated about 18,000 flip-flops and 48,000 cells.

============================ ============ ============ =============== ==========
netlist                      cells        registers    area (um2)      worst slack
============================ ============ ============ =============== ==========
``RUNS = 8``, first tree     130,428      37,439       47,014          -112 ps
``RUNS = 6``, first tree     98,989       28,995       37,907          -47 ps
``RUNS = 8``, new tree       106,792      34,411       43,970          -115 ps
``RUNS = 6``, new tree       84,246       26,985       35,877          -73 ps
============================ ============ ============ =============== ==========

Areas include the macros (27,403 um2 at ``RUNS = 8``, 22,887 um2 at
``RUNS = 6``).

The registers lie in the 258-bit token paths, which the plan's estimate
undercounted:

===================== ========= ==========
unit (``RUNS = 8``)   cells     registers
===================== ========= ==========
merge tree            14,893    14,836
unpackers (8)         10,448    10,384
interval gate         3,141     3,107
packer                2,608     2,589
prefetch pairs (4)    2,224     2,208
job intake            1,587     1,568
reader                1,305     1,300
===================== ========= ==========

Cells are counted by instance name prefix, so the table holds mainly each
unit's registers; the unnamed logic of the netlist is not assigned to a unit.

The worst path was the merge node's compare and pop: a head register, the
192-bit order compare, a pop select driving about 190 loads through an INVx8
and a BUFx24, then the queue's occupancy adder, 1,054 ps against 942 ps
required.

Decisions
---------

The tree was rewritten (commit ``f023421``): the queue became a ring with
one-hot pointers and a fill flag per entry, so no adder follows the pop, the
compare became a radix-4 prefix tree, and nodes below the root write into
their parent's queue, which made the inner queues two entries deep. The tree
alone went from 14,836 to 11,786 registers and from -16 ps to +34 ps at
1.0 GHz. The worst path of the whole netlist then moved to the interval gate's
fence address net (204 loads left unbuffered by synthesis), which placement
repairs.

Neither fan-in comes near 48,000 cells. ``RUNS = 6`` comes nearer (84,246
against 106,792), so the fan-in is set to 6, which the specification allows
after trial synthesis. The cell count stays open against the plan.
