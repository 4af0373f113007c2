034 ``cme8``: trials for the ``scan_en`` hold miss and the drop
===============================================================

Two misses of the first full pass (run 031) were tried in scratch folders on
the routed layout that runs 031 and 033 judged, to find their cause and a fix
for closure. Nothing here was committed to the flow, so the layout of the
repository is unchanged.

``scan_en`` hold in shift
-------------------------

The flow repairs hold with the functional constraints, in which ``scan_en``
is held at 0, so the scan enables are never repaired. The hold-repaired
database (``7_eco``) was read with the shift constraints, the routed
extraction and the SS and FF libraries. The worst hold paths at FF then were::

    u_scorer.cand_range[229]$_DFFE_PP_/SE            -36.0 (VIOLATED)
    u_packer.u_queue.g_entry[0].stored[86]$_DFF_P_/SE   0.8 (MET)
    u_scorer.next_range[36]$_DFFE_PP_/SE                1.3 (MET)
    ...
    u_gate.g_bank[7].current_stored[9]$_DFF_P_/SI      14.9 (MET)

Twelve scan enables lie under the flow's hold margin of 15 ps. The scan
inputs (``SI``) of the chains already stand at 15 ps, since the functional
repair times them. Two ways of repairing the enables were routed:

A. The stage's hold repair (``repair_timing -hold -hold_margin 15``) run again
   with the shift constraints. It found 26 endpoints below the margin at the
   two corners and inserted 4,129 buffers, resizing 476 cells. The repair
   works on the high-fanout nets of the ``scan_en`` tree, so almost every
   buffer delays enables that had no miss.
B. A delay on each enable below the margin at FF, and on nothing else. One
   BUFx2 was inserted for each 12 ps short (``insert_buffer -load_pins``),
   at most six, 21 buffers on twelve pins. The buffers were legalized with
   every other cell locked, and their nets routed again.

============================= =========== =========== =========== ============
flow figures, shift           before      A           B           buffers
============================= =========== =========== =========== ============
hold SS                       -49.1 ps    +31.3 ps    +26.8 ps
hold FF                       -36.0 ps    +15.0 ps    +8.3 ps
setup SS                      +74.7 ps    +87.5 ps    +75.8 ps
buffers added                                         4,129       21
router DRC markers                        0           0
============================= =========== =========== =========== ============

With B the functional figures stay those of the first pass (setup +45.5 ps at
SS, hold +11.6 ps at FF, in the flow's view). Trial B's worst enable at FF is
``u_packer.u_queue.g_entry[0].stored[81]``, where one buffer gave 5 ps, not
12, so a second round or a smaller step per buffer is needed to reach the
margin.

Trial B's layout was finished by the final stage (fill, checks, extraction and
GDS) and judged by the sign-off's timing check alone (``signoff run
signoff/cme8.toml --only slack`` with the scratch folder as the flow's
build). Every item passed. The one failing item was the pending row of the
shift hold miss, under which nothing failed any more::

    FAIL  slack        36 of 37 items passed, 5185 s
        fail pending/hold/shift/*: nothing fails under the pending row cme8:slack:hold/shift/*: remove the row
    figures: period_ns=1 setup_slack_ns=0.06022 hold_slack_ns=0.011384

================ ============ ============ ============ ============
mode, trial B    setup SS     hold SS      hold TT      hold FF
================ ============ ============ ============ ============
``func``         +60.2 ps     +24.8 ps     +20.1 ps     +11.4 ps
``shift``        +147.5 ps    +24.8 ps     +20.1 ps     +11.4 ps
================ ============ ============ ============ ============

The worst hold path in shift is now a functional one, shared with the
functional mode, and no ``scan_en`` path is among the ten worst that each
hold report lists. The functional figures are those of run 033.

The fix for closure is therefore a delay on the few enables near the port
buffer, or a tree whose first net drives only buffers, as the plan's scan
section asks of the port. Repair over the whole shift mode costs 4,129 cells
for 26 endpoints.

Drop
----

The router's drop analysis was run on the final database with the 42 source
points of each rail that the sign-off uses, and an activity of 0.2 on every
net in place of the workload's. It reads less than the sign-off, so each
trial is scaled by the ratio of the sign-off's figure (run 031) to the
baseline's. For each trial the grid was removed and built again with the
changed strap set, and the cells stayed where they were.

=========================================== ========= ========= ============= =============
grid                                        VDD       VSS       VDD scaled    VSS scaled
=========================================== ========= ========= ============= =============
first pass (the grid of ``cme``)            3.14 %    2.47 %    3.68 %        3.13 %
the same, built again                       3.14 %    2.47 %
M7 straps at 5.4 um (half pitch)            2.92 %    2.33 %    3.42 %        2.95 %
M6 straps twice as wide                     3.03 %    2.38 %    3.55 %        3.02 %
M6 straps at 2.7 um                         3.04 %    2.34 %    3.56 %        2.97 %
M5 straps at 2.7 um                         2.22 %    1.99 %    2.60 %        2.52 %
M5 and M6 straps at 2.7 um                  2.13 %    1.85 %    2.50 %        2.34 %
rail ends fed (``pdngen -feed_rail_ends``)  2.10 %    2.02 %    2.46 %        2.56 %
=========================================== ========= ========= ============= =============

Wider M8 and M9 straps (3.2 um) were refused by the grid generator, whose
limit on those layers is 2.0 um.

The worst cells of the first pass are clock buffers at x = 85.8 um beside the
west edge of column F, at the top of the fence stacks (y = 276.8 um). The
rows of channel A end at the macros' halo, at x = 86.724 um, and the next M5
strap pair starts 0.108 um beyond that, at 86.832 um, so it never meets the
rails. The last 5.3 um of every rail hangs on the strap at 81.432 um, and the
clock buffers of the fence units draw their current along those 0.018 um
rails. Feeding the rail ends gains as much as doubling the M5
and M6 straps. The grid generator then adds an M5 strap along the row ends
beside each macro column, for VDD at x = 85.968 um from y = 117.4 um to the
top beside column F, and leaves the rest of the grid as it was. In the router's
analysis its worst cells are other clock gate buffers beside column F
(x = 82.6 um, y = 153.6 um), and on VSS a fence macro's pin.

The grid with fed rail ends was then written into the final DEF in place of
the first pass's grid, with the signal wires left as they were, and judged by
the sign-off's drop analysis alone (``signoff run signoff/cme8.toml --only
ir`` on the scratch folder)::

    OPEN  ir           1 of 2 items passed, 3732 s
        fail drop/VDD: 3.4956 % (at most 3), 24.5 mV at u_gate.g_bank[1].u_fence.u_macro (97.136, 233.088)

A second DEF had the M5 straps at 2.7 um as well, and was judged the same
way.

================== =================== =================== =====================
sign-off drop      first pass (033)    rail ends fed       rail ends fed and M5
                                                           straps at 2.7 um
================== =================== =================== =====================
VDD                3.68 %              3.50 %              3.25 %
VSS                3.13 %              2.80 %              2.63 %
worst point        clock buffer,       fence macro bank 1, fence macro bank 1,
                   channel A           (97.1, 233.1)       (97.1, 233.1)
================== =================== =================== =====================

The sign-off gains less than the router's analysis foresaw (2.46 % and
1.90 % scaled, on VDD). Its worst point moves to the supply pins of the fence
macros at the top of column F, which draw their current from the M5 straps
that cross their M4 bars, and twice the M5 straps still leave VDD at 3.25 %.
The grid over the fence stacks is therefore the next limit, and closure needs
a stronger feed into the fence macros' pins as well as the fed rail ends.

Not run
-------

No trial had a whole sign-off, and the design rule check was not run on any
trial. The drop figures are the router's and are scaled, so they are
estimates until the sign-off's own analysis runs on the new grid.
