004 First clock tree, route and GDS
===================================

The six-run design was taken from synthesis to GDS at commit ``7fa55d7``:
clock tree, hold repair at the fast corner, global and detailed routing,
fill and the GDS merge, about 8 minutes on 4 threads.

.. image:: 004-final.png
   :width: 400

An earlier run of the same stages (commit ``7488ab1``) left 29 router markers,
all shorts and spacing faults between north-edge pins and the M5 straps, and
extraction refused the layout. The pins had been placed on M5 tracks under the
straps. The floorplan now excludes the strap positions for the north and south
pins; the route has no marker. That run also placed ``core_clk`` at the
south-west corner; at the middle of the west edge, as the plan puts it, the
clock insertion fell by about 50 ps.

================================ =========== ========== ==========
figure                           clock tree  routed     limit
================================ =========== ========== ==========
setup WNS, slow corner           +3.6 ps     +2.4 ps    0
hold WNS, fast corner            +9.5 ps     +5.0 ps    0
router markers, antenna faults               0, 0
core_clk skew with macro delay   (61.2 ps)   55.9 ps    80 ps
core_clk insertion               (501.5 ps)  424.4 ps   350 ps
reg_clk insertion                (466.7 ps)  374.4 ps   420 ps
flops behind clock gates         99.8 %      99.8 %     90 %
hold buffers                     798 um2     1,119 um2  10 % of cell area
SLVT cells                                   3.4 %      32 %
design area with macros          40,490 um2  40,904 um2
================================ =========== ========== ==========

Figures in parentheses are from the earlier run. The routed figures are the
flow's own, with its extraction; the sign-off figures are in run 005. Hold
buffers are 6.2% of the 18,017 um2 of standard cells.

From the clock report::

    core_clk skew          55.9 ps  limit  80.0  PASS
    core_clk insertion    424.4 ps  limit 350.0  FAIL
    reg_clk insertion     374.4 ps  limit 420.0  PASS
    gated flops            99.8 %   limit  90.0  PASS

The ``core_clk`` insertion misses by 74 ps. The latest sinks are unpacker
flip-flops behind a leaf gate, which sit below two gate levels (the root gate
and the leaf gate) and two or three buffer levels under each. The plan's
budget gives no share to the buffers below a leaf gate. The plan's own remedy
is to fold the root enable into the leaf gates, an RTL change that removes
one gate level; it has not been made yet. SLVT clock buffers saved about
80 ps in a trial but the plan asks for LVT.
