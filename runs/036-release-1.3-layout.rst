036 Release 1.3: the reader mend, a new layout of ``cme`` and its trials
=========================================================================

Release 1.3 lays ``cme`` out again from the RTL with the read request mend
(commit ``232bae1``), rather than by an ECO on release 1.2. The new layout
also takes the port fix of the plan's scan section, a hold stage for
``scan_en`` in shift, the ``axi_phase`` flip-flop placed at its pin, the grid
via redraw of release 1.1 as the flow's last stage, and a recovery of
leakage for the idle power at SS. All stages ran with 4 threads on this
machine, in ``build/`` and in scratch copies of it for the trials.

Read requests after a stall
---------------------------

The testbench's request agent now fails on two requests accepted at
consecutive edges, and a phase of ``test=backpressure`` (also
``test=request_stall`` alone) holds ``rd_req_ready`` low for five cycles
after every fourth record-block request. On the former reader both fail at
six and at eight runs::

    seed 1: BENCH FAIL read request 2070c2c795000100 accepted at the edge after the one before it

After the mend both pass (38 to 40 requests taken after a hold of four
cycles or more), and ``test=workload`` gives the same tokens and cycles in
each job as before: 3074 in 3072, 3586 in 3584 and 2817 in 2816 cycles.
The sign-off's function checks on the new RTL passed (lock, design, bench,
coverage, mutants).

Trials of the tree and of idle power
------------------------------------

The first layout of the new flow, with the tree settings of release 1.2,
missed the insertion limit. The own checks were run on the final database of
each trial; idle power is at SS:

=================================== ============ ======= ========= ==========
tree and recovery                   insertion    skew    idle, SS  SLVT
=================================== ============ ======= ========= ==========
clusters 64 in 80 um (release 1.2)  351.9 ps     64.3 ps 14.8 %    2.9 %
leaves at 45 ps edges               347.0 ps     66.3 ps 16.1 %    5.7 %
clusters 32 in 60 um                344.6 ps     69.0 ps 15.8 %    5.2 %
both                                361.8 ps     63.6 ps
larger leaf buffers on the latest   352.9 ps     65.4 ps
registers, on the routed wires
clusters 32 in 60 um, router's      344.5 ps     70.1 ps 14.8 %    2.7 %
recovery in the ECO stage
=================================== ============ ======= ========= ==========

The latest registers hang on a few leaf buffers, but upsizing them gained
0.8 ps on the routed estimate and lost 1 ps after routing, so the clusters
were changed instead. The idle power at SS splits (clusters 32 in 60 um,
no recovery, ``report_power -instances`` on the idle activity) into the
ungated tree's leaf level (1.05 mW), the flip-flops (0.64 mW), SLVT data
cells (0.36 mW of leakage alone), the rest of the tree (0.34 mW), RVT logic
(0.29 mW), the clock gates (0.28 mW) and hold buffers (0.26 mW), of 3.35 mW.
The trees that met insertion drew 2,900 to 4,300 SLVT data cells from the
repair, against 1,600 in the first tree, and those cells made the
difference. The leakage recovery of the router (``repair_timing
-recover_power``) was taken back whole on the global routes of the route
stage, and on the routed wires of the ECO stage it swapped 7,179 cells once.

First whole sign-off
--------------------

That layout (the router's recovery, commit ``19b9f98``) had a whole
sign-off with ``--record``, ``make signoff SIGNOFF_BARS=
SIGNOFF_ARGS=--record``, from 22:16 to 23:27 UTC with 8 jobs::

    SIGNOFF PASS cme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=101.54 period_ns=1 setup_slack_ns=0.022588 hold_slack_ns=0.002991 ...
    own checks passed: clock-report shares idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
    make signoff: PASS

The drop was 2.78 %, and 61,955 markers lay in the deck's stock classes
(64,593 in release 1.2). The worst hold was +3.0 ps at FF in shift, on
``scan_en`` to ``u_tree.g_leaf[2]...g_entry[3].stored[115]/SE``, one of
the enables that the ``scan_en`` stage had brought to 20 ps on the
placement estimate. The worst functional hold was +9.7 ps at FF, on the
input path from ``rd_ret_data[69]``. The plan asks for +10 ps at FF, for
the chip's flat timing, so this layout was not taken. Its record was not
committed.

Two changes followed. The ``scan_en`` stage aims at 35 ps, which covers the
18 ps that the routed wires took. With that one change the router's
recovery changed no cell, and the idle power at SS rose to 15.8 % (the same
had happened to ``cme8`` with both settings of the tree), so the ECO stage
now recovers leakage by a script of its own: data cells of LVT and SLVT
take RVT, and the SLVT cells left take LVT, in batches by the slack at
their output, down to 15 ps of setup on the extracted wires. The first
version also swapped the cells of the ``scan_en`` tree, which have no timed
path in the functional mode; ``make scan-en-timing`` then failed at SS
(``scan_out[4]`` setup -27.7 ps), and those cells are now left alone. The
layout that followed is signed off in run 037.

``cme8``
--------

The same flow built ``cme8`` beside it. With clusters of 32 in 60 um its
tree reached 408.8 ps with 80.5 ps of skew, so ``cme8`` keeps 64 in 80 um
(``flow/cme8/6_cts.tcl``), which gave 373.5 ps and 61.4 ps. The router's
recovery changed no cell of ``cme8``. Its own checks on that layout (router's
recovery, before the script of its own): SLVT 3.7 %, hold buffers 9.6 %,
idle power 16.3 % at SS and 11.0 % at TT. ``cme8`` was not signed off in
this run.
