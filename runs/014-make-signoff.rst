014 make signoff from a clean clone
===================================

``make signoff`` ran in a clean clone of commit ``740f51d`` with an empty build
folder: synthesis, the layout stages to the GDS, the whole sign-off with 4
jobs and the own checks, in 74 minutes. It compared its figures with
``runs/signoff.csv`` of run 013 instead of writing them::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS cme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks passed: clock-report idle-power check-floorplan scan-sim reset-sim reset-sim-place

The synthesized netlist and the final DEF were byte for byte those of run
012, and the clock report and idle power gave the same figures::

    core_clk skew          67.6 ps  limit  80.0  PASS
    core_clk insertion    346.1 ps  limit 350.0  PASS
    idle standard-cell power 2.709 mW is 10.7 % of full load 25.306 mW (limit 15 %)

The hand-off views were not part of this run.
