029 ``cme8``: floorplan and first placement
===========================================

The netlist of run 028 was taken through the floorplan, supply grid, scan swap
and stitching, global placement and placement with repair at the slow corner
(``make place CONFIG=cme8``, commit ``d02325a``). Clocks are ideal; derates,
uncertainty and port budgets are the functional constraints'.

.. image:: 029-floorplan.png
   :width: 300

.. image:: 029-place.png
   :width: 300

The floorplan (first picture: macros, halos, the soft blockages at the channel mouths
below column F and above column E) and the placement (second). The floorplan
stage derived the outline from the scan-inserted netlist, which
the plan then froze::

    core 299.808 x 299.970 um, aspect 1.001
    cells 21154.8 um2, macros 27403.3 um2, utilization 53.99 %
    columns at x 0.000 88.776 177.714 266.544 um, channels 55.526 55.498 55.580 um
    fence banks from y 119.856 um, output buffers up to y 199.296 um

=========================== ================= =================
figure                      global placement  placement
=========================== ================= =================
core_clk WNS                -238.5 ps         +45.9 ps
TNS                         -97,872.8 ps      0
design area (with macros)   49,850 um2        50,103 um2
utilization                 55%               56%
=========================== ================= =================

After repair the worst setup endpoint is ``axi_phase`` (+45.9 ps), as in
``cme``, followed by the interval gate's pass decision
(``u_gate.p2_low[3]`` to ``u_gate.p3_pass``, +50.3 ps) and the scorer's range
compares (+65.4 ps). Placed timing is within the 5% of the period asked
before the clock tree, with scan flip-flops, clock gates, derates and
uncertainty in.

The global route of the same placement (run 031) left 192 gcell edges over
their adjusted capacity by 193 tracks, all with free tracks, against 95 in
``cme``. Of the 184 entries of its congestion report, 76 lie at the west
edge of column M, 62 at the east edge of column W and 29 at the west edge of
column E, where the macros' pins face the channels. Detailed routing ended
with no marker.

Port buffering ran with the ``scan_en`` case value lifted and put a buffer on
443 inputs, ``scan_en`` among them. The check that ends placement passed::

    port buffers: 481 non-clock input ports checked, 35 with no load, 0 failed
    port buffers: PASS

The 35 inputs with no load are the AXI address and data bits and the job
beat bit that the interface ignores. The same script, run on the release 1.0
placement database, fails as it must::

    port buffers: 481 non-clock input ports checked, 35 with no load, 1 failed
    FAIL scan_en drives 2 loads: u_scorer.next_range\[4\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R), rebuffer905 (INVx4_ASAP7_75t_R)
    [ERROR FLW-0031] 1 non-clock input port nets drive more than one cell or no buffer

The floorplan check passed every item on the floorplan and placement DEFs::

    outline      pass  299.808 x 299.970 um, 299.808 x 299.970 um, frozen at 299.808 x 299.970 um
    macros       pass  22 found, 22 expected for RUNS = 8
    orientation  pass  columns W F M E from west to east, pins toward the channels
    chains       pass  16 chains of 2300 to 2301 flops, 0 scan flops off the chains, 4 flops kept off

Run with ``--runs 8`` on the floorplan DEF of ``cme``, it fails on the outline,
the macro count and the orientation, so the frozen outline of ``cme8`` is
checked::

    outline      FAIL  270.216 x 270.270 um, 270.216 x 270.270 um, frozen at 299.808 x 299.970 um
    macros       FAIL  18 found, 22 expected for RUNS = 8

The placed netlist is equivalent to the RTL at eight runs (``make eq-place
CONFIG=cme8``, 22 macros compared at their pins, ``scan_en`` held at 0)::

    Verdict: EQUIVALENT (exit 0)

Not checked at this stage: hold, clock skew and insertion, routing.
