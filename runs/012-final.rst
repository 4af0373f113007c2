012 Layout of the frozen RTL and third whole sign-off
=====================================================

The flow ran from the frozen RTL to the GDS at commit ``330508a`` in about a
quarter of an hour on 4 threads, with the clock tree settings that run 011
chose: every gate ICGx5, SLVT clock cells, leaves aiming at 55 ps edges and a
copy of each memory's unit gate on an early tap. The route stage now repairs the slews of
the scan_en tree, which the functional constraints hold constant, and keeps a
10 ps setup margin at global route. The outline is the frozen one,
270.216 x 270.270 um.

.. image:: 012-final.png
   :width: 400

The clock report (``make clock-report``)::

    core_clk skew          67.6 ps  limit  80.0  PASS
    core_clk insertion    346.1 ps  limit 350.0  PASS
    reg_clk insertion     316.5 ps  limit 420.0  PASS
    gated flops            99.8 %   limit  90.0  PASS

    earliest core_clk sink  u_job.job_score$_DFFE_PP_/CLK                      278.5
    latest core_clk sink    u_filter.out_token[123]$_DFF_P_/CLK                346.1

The own checks on the final netlist all passed: the floorplan and scan check
(16 chains of 1,798 to 1,799 flops), the scan shift simulation through every
chain, the four-state reset simulation (4,131 cycles, no unknown sample) and
the idle power::

    idle standard-cell power 2.709 mW is 10.7 % of full load 25.306 mW (limit 15 %)

Idle power rose from 6.4% (run 006) because the distribution down to the
gates now runs on the ungated clock, where the root gate used to stop it.

The whole sign-off ran on this layout from a clean clone of commit
``bbb517a`` with ``--record``, in 52 minutes with 6 jobs::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row cme:electrical:slew/*: remove the row
    figures: synth_cells=89285 die_area_um2=73031 cell_area_um2=19168 power_mw=102.08
             setup_slack_ns=0.047166 hold_slack_ns=0.004098
    SIGNOFF FAIL cme (not signed off): 27 passed; failed: electrical

Every electrical item passed. The failure is the pending row of the slew
misses of run 010, which no pin meets any more. The row was removed in commit
``07929fd``, and run 013 repeats the whole sign-off.

=============================== ============= ============= ==========
figure                          run 008/009   this run      limit
=============================== ============= ============= ==========
synthesized cells               92,090        89,303
setup WNS, sign-off             +20.1 ps      +47.2 ps      0
hold WNS, sign-off              +2.0 ps       +4.1 ps       0
pins over the slew limit        51            0             0
core_clk skew                   72.3 ps       67.6 ps       80 ps
core_clk insertion              432.9 ps      346.1 ps      350 ps
reg_clk insertion               380.2 ps      316.5 ps      420 ps
gated flops                     99.8 %        99.8 %        90 %
hold buffers                    1,225 um2     1,418 um2     10 %
SLVT cells                      3.2 %         3.5 %         32 %
idle power                      6.4 %         10.7 %        15 %
IR drop, VDD                    2.84 %        2.82 %        3 %
=============================== ============= ============= ==========

Hold buffers are the cells that hold repair added in the clock tree and route
stages (960.4 and 457.6 um2), 7.4% of the 19,168 um2 of standard cells. SLVT
cells are 4,271 of 120,485. The drop analysis still rests on the assumed bump
array and the macros' stated 1.5 mW each.
