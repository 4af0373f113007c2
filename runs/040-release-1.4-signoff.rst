040 Release 1.4: the whole sign-off with its record
====================================================

``make signoff SIGNOFF_BARS= SIGNOFF_ARGS=--record`` ran in a clean clone of
commit ``bb170d2`` beside the project's folder, with ``build/`` linked to an
empty folder, from 05:24 to 06:38 UTC with 8 jobs. It rebuilt every result
from the committed files. The final DEF has the SHA-256 of the layout of run
039 (``8b49740b...``).

.. image:: 040-final.png
   :alt: routed layout of release 1.4

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1411 s
    PASS  drc          3 of 3 items passed, 1544 s
            note: the deck ran on 157 of the die's 784 windows; --seed draws others
            note: 62335 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2701 s
    PASS  routing      5 of 5 items passed, 3290 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=101.53 period_ns=1 setup_slack_ns=0.019707 hold_slack_ns=0.012855 ...
    SIGNOFF PASS cme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============== ============ ============ ============ ============
mode            setup SS     hold SS      hold TT      hold FF
=============== ============ ============ ============ ============
``func``        +19.7 ps     +32.5 ps     +21.3 ps     +12.9 ps
``shift``       +397.5 ps    +32.5 ps     +21.3 ps     +12.9 ps
=============== ============ ============ ============ ============

The worst setup ends at a memory input of ``g_pair[0]``. The worst hold at
FF is between registers (``g_run[3]`` token store to a leaf queue of the
merge tree). The worst input path at FF is ``rd_ret_data[197]`` at
+15.6 ps, against +8.7 ps on ``rd_ret_data[59]`` in run 037; no input path
is among the worst hold paths. The goal of at least 10 ps of hold passed.
The drop was 2.78 % on VDD and 2.66 % on VSS, worst at the fence memory
``u_gate.g_bank[1]``. The mutants draw caught 26 of 30 (2 proved
equivalent, 2 set aside) and the control draw 18 of 20. The rtl check rests
15 of 90,525 compare points on 20,000 random cycles, as before.

Own checks
----------

=================== ===================================================== ======
check               result                                                verdict
=================== ===================================================== ======
clock report        ``core_clk`` 332.7 ps from the source, 310.2 ps from  PASS
                    the pin, skew 59.8 ps; ``reg_clk`` 299.3 ps; gated
                    99.8 %
shares              SLVT 2,414 of 123,983 cells (1.9 %); hold buffers     PASS
                    22,004, 1,751.6 of 19,372.8 um2 (9.0 %)
idle power          SS: 2.978 of 20.653 mW, 14.4 %; TT: 2.579 of          PASS
                    24.744 mW, 10.4 %, information
floorplan and scan  utilization 54.01 %, aspect 1.000, outline frozen;    PASS
                    16 chains of 1,798 to 1,799 flip-flops
scan shift          16 chains, 28,781 flip-flops, 2,099 shift cycles      PASS
reset, RTL and      4,131 cycles, 0 unknown samples                       PASS
netlist
hand-off views      written, each model one corner a run                  PASS
hand-off check      every port group within 0.74 ps; minimum period of    PASS
                    ``core_clk`` 988.93 ps (SS) and 568.74 ps (FF), model
                    and flat equal
=================== ===================================================== ======

``make signoff`` ended in PASS::

    sign-off exit 0: SIGNOFF PASS cme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks passed: clock-report shares idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
    make signoff: PASS

No run with the release bars was made, so the record was written but not
compared.

The README, the integration notes and the release notes take their figures
from this run.
