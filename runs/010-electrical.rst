010 Electrical check after the port and slew fixes
==================================================

``signoff run --only electrical`` on the layout of commit ``4e90adb`` (flow
run to the GDS with each scan output buffered at its pin and a 30% slew
margin in the route stage's repair)::

    FAIL  electrical   11 of 13 items passed, 839 s
            fail slew/func/SS: 10 pins over; worst rebuffer242/A 0.3246 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst rebuffer242/A 0.3246 ns (at most 0.32)

=========================== ================ ================ ==========
item                        run 009          this run         limit
=========================== ================ ================ ==========
ports without a buffer      16               0                0
pins over the slew limit    51               10               0
worst slew, slow corner     0.4148 ns        0.3246 ns        0.32 ns
=========================== ================ ================ ==========

The flow's own figures for this layout: setup +20.6 ps at the slow corner and
hold +5.0 ps at the fast corner with its extraction, no router marker, SLVT
3.0%. The remaining slew misses are again inputs of repair buffers, 4.6 ps
over; they stand in the pending list. The other checks were not rerun on this
layout.
