008 Deeper order queue, port buffers and second route
=====================================================

A new test of ``test=mixes`` merged islands of full blocks with three passed
blocks of one run in a row between two of its fetched blocks. All full-rate
conditions of the interface held, but the job lost 40 to 120 cycles::

    ERROR cycle 123362: islands around run 2 ... 1543 tokens in 1585 cycles

The unpacker's order queue held four decisions. Once it held one fetch and
three passes, the gate could decide the run's next block only when the
fetched block had left, so its prefetch started too late to cover the return
latency while another run used the return port at full rate. The queue now
holds eight decisions (commit ``f3265c9``); up to six passed blocks in a row
keep full rate, and the interface states the limit. With seven the test
fails, as the interface now allows.

The same commit buffers every port in the placement stage and repairs slew
again after setup repair in the route stage, for the two electrical failures
of run 007. A first route of this design left three spacing markers between
north pins and the M5 straps; the pin keep-out around each strap grew from
0.1 to 0.3 um (commit ``d413b2b``). The floorplan check's scan trace gave up
after ten buffer stages on one scan path, which repair had lengthened, and now
follows up to 64 (the scan shift simulation had passed on it).

.. image:: 008-final.png
   :width: 400

=============================== ============= ============= ==========
figure                          run 004       this run      limit
=============================== ============= ============= ==========
synthesized cells               84,707        92,090
registers                       26,985        28,785
core                            266.5 x 266.8 270.6 x 271.1
setup WNS, slow, flow's RC      +2.4 ps       +7.4 ps       0
hold WNS, fast, flow's RC       +5.0 ps       +1.6 ps       0
router markers                  0             0             0
core_clk skew                   55.9 ps       72.3 ps       80 ps
core_clk insertion              424.4 ps      432.9 ps      350 ps
reg_clk insertion               374.4 ps      380.2 ps      420 ps
gated flops                     99.8 %        99.8 %        90 %
hold buffers                    1,119 um2     1,225 um2     10 %
SLVT cells                      3.4 %         3.2 %         32 %
=============================== ============= ============= ==========

Hold buffers are 6.2% of the 19,429 um2 of standard cells. The sign-off run
on this layout is run 009.
