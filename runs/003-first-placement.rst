003 First placement at six runs
===============================

The six-run netlist (84,246 cells, 26,985 registers) was taken through the
floorplan, power grid, scan swap and stitching, global placement and placement
with repair at the slow corner, at commit ``ec59ee4`` with ``RUNS = 6``.
Clocks are ideal at this stage; derates, uncertainty and port budgets are the
functional constraints'.

.. image:: 003-place.png
   :width: 400

=========================== ================= =================
figure                      global placement  placement
=========================== ================= =================
core_clk WNS                -76.5 ps          +73.3 ps
TNS                         -3,783.6 ps       0
design area (with macros)   39,258 um2        39,261 um2
utilization                 55%               55%
=========================== ================= =================

The floorplan check passed every item::

    utilization  pass  54.00 % of 71103 um2 without taps (54.28 % with), target 54 %
    aspect       pass  266.5 x 266.8 um, 1.001, at most 1.3
    macros       pass  18 found, 18 expected for RUNS = 6
    chains       pass  16 chains of 1686 to 1687 flops, 0 scan flops off the chains, 4 flops kept off

After repair the worst setup endpoint is ``axi_phase`` (0.80 ns output budget,
170 ps left inside the block), met by 73 ps. The worst paths at global
placement were the interval gate's fence address net and the merge node's
compare and pop; both were met after repair. The same flow at eight runs
(commit ``f023421``) placed at +43.5 ps in a 295 x 296 um core.

The first scan-shift and four-state reset simulations of this placed netlist
passed after each scan output was gated by ``scan_en`` (commit ``ec59ee4``);
before that, 11 of 16 scan outputs were unknown after reset in functional
mode, because the chains end on data flip-flops without reset::

    scan-sim: PASS (16 chains, 26981 flops, 1987 shift cycles)
    checked 4131 cycles, 0 unknown samples
    reset-sim: PASS

Not checked at this stage: hold, clock skew and insertion, routing.
