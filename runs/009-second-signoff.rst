009 Second whole sign-off run
=============================

The whole sign-off ran on the layout of run 008 (commit ``d413b2b``) with
``--record``, which wrote ``runs/signoff.csv``; 60 minutes on 4 cores. The drop
analysis now takes its supply at the assumed bump array on M9.

Verdict: ``SIGNOFF FAIL cme (not signed off): 27 passed; failed:
electrical``. Excerpts::

    PASS  structure    7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 30 points of power.sources; VSS at the 30 points of power.sources
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 51 pins over; worst rebuffer1383/A 0.4148 ns (at most 0.32)
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    figures: synth_cells=92072 die_area_um2=73367 cell_area_um2=19226 power_mw=102
             setup_slack_ns=0.020067 hold_slack_ns=0.001983 ir_drop_pct=2.844
             clock_skew_ns=0.064 clock_latency_ns=0.368 port_skew_ns=0.030

=============================== =========== =========== ==========
figure                          run 007     run 009     limit
=============================== =========== =========== ==========
checks passed                   25          27
setup slack, every mode/corner  +39.7 ps    +20.1 ps    0
hold slack                      +2.1 ps     +2.0 ps     0
static IR drop, worse rail      (all pins)  2.84 %      3 %
ports without a buffer          178         16
pins over the slew limit        10          51
=============================== =========== =========== ==========

The drop figure rests on the macros' stated 1.5 mW each and is an estimate;
run 007 fed the grid over every M9 pin and is not comparable. The mutants
check passed because the bench now catches 26 of 30.

The 16 ports are the scan outputs, whose AND gates the port buffering skips
because ``scan_en`` is held by case analysis; each now gets its own buffer in
the scan stitching. The slew misses sit on nets from setup repair that the
router's estimate judged within the limit; the route stage now repairs slew
with a 30% margin. Both changes are in commit ``4e90adb``; their electrical check is
in run 010.
