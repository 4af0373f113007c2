037 Release 1.3: the whole sign-off with its record
====================================================

The layout of commit ``ba7e0db`` (run 036 gives its trials) was built in a
scratch copy of the build folder and copied into ``build/``, where ``make
final`` then found every stage's inputs unchanged. The whole sign-off ran as
``make signoff SIGNOFF_BARS= SIGNOFF_ARGS=--record`` with 8 jobs, from 00:16
to 01:17 UTC, beside the flow of ``cme8``.

.. image:: 037-final.png
   :alt: routed layout of release 1.3

Verdict
-------

::

    PASS  slack        36 of 36 items passed, 1394 s
    PASS  drc          3 of 3 items passed, 1569 s
            note: the deck ran on 157 of the die's 784 windows; --seed draws others
            note: 61801 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2827 s
    PASS  routing      5 of 5 items passed, 3418 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=90099 ... cell_area_um2=19326 wire_length_um=1.2446e+06 power_mw=101.44 period_ns=1 setup_slack_ns=0.023543 hold_slack_ns=0.008724 ...
    SIGNOFF PASS cme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed; frozen, antenna, rebuilt, levels and faults had nothing
to judge, and the record was written rather than compared.

=============== ============ ============ ============ ============
mode            setup SS     hold SS      hold TT      hold FF
=============== ============ ============ ============ ============
``func``        +23.5 ps     +29.1 ps     +21.1 ps     +8.7 ps
``shift``       +150.5 ps    +29.1 ps     +21.1 ps     +8.7 ps
=============== ============ ============ ============ ============

The worst setup ends at a memory input of ``g_pair[2]``. The worst hold at
FF is on five input paths from ``rd_ret_data`` to the reader's return
entries (+8.7 to +10.0 ps); the worst between registers is +14.7 ps. No
``scan_en`` path is among the worst hold paths of the shift mode. The drop
was 2.78 % on VDD and 2.66 % on VSS, worst at the fence memory
``u_gate.g_bank[1]``. The mutants draw caught 26 of 30 (2 proved equivalent,
2 set aside) and the control draw 18 of 20.

Own checks
----------

=================== ===================================================== ======
check               result                                                verdict
=================== ===================================================== ======
clock report        ``core_clk`` 343.3 ps from the source, 318.8 ps from  PASS
                    the pin, skew 70.0 ps; ``reg_clk`` 300.9 ps; gated
                    99.8 %
shares              SLVT 2,973 of 124,015 cells (2.4 %); hold buffers     PASS
                    21,836, 1,729.4 of 19,325.8 um2 (8.9 %)
idle power          SS: 3.043 of 20.622 mW, 14.8 %; TT: 2.629 of          PASS
                    24.656 mW, 10.7 %, information
floorplan and scan  16 chains of 1,798 to 1,799 flip-flops; outline       PASS
                    frozen
scan shift          16 chains, 28,781 flip-flops, 2,099 shift cycles      PASS
reset, RTL and      4,131 cycles, 0 unknown samples                       PASS
netlist
hand-off views      written, both models one corner a run                 PASS
hand-off check      slow ``core_clk`` minimum period: model 978.06 ps,    FAIL
                    flat 977.94 ps, 0.12 ps apart against 0.1 ps; every
                    other item within 0.77 ps
=================== ===================================================== ======

``make signoff`` therefore ended in FAIL on the hand-off check alone. The
model's minimum period is the larger, so it is the pessimistic side; the item
stands in the pending list as ``handoff_min_period``. Run 036's layout had
passed the same item. ``make scan-en-timing``, outside ``make signoff``, gave
enable hold +69.6 / +39.4 / +14.2 ps at SS / TT / FF and ``scan_out`` setup
+71.4 ps at SS on the flow's extraction.

The hold of the five ``rd_ret_data`` input paths is under the plan's +10 ps
for the chip's flat timing by up to 1.3 ps. The flow's hold repair read
them above its 15 ps margin, since it times the port budget against the
mean clock arrival with both corners loaded. It stands in the pending list
as ``hold_margin_ports``.

The share check was seen to fail on three bad inputs, each in a scratch
folder: the tree stage's database read against the later stages' reports
(10,476 hold buffers, fewer than the reports' 21,652), the final database
with 45,000 RVT cells swapped to SLVT (38.7 %, above 32 %), and the final
database with 4,346 further buffers named as hold buffers (11.1 %, not under
10 %). The idle power check failed on a real input, the layout without
leakage recovery (15.8 %, run 036).

``make full-rate-refill`` on the mended RTL at six runs still fails for
seeds 2, 4, 6 and 7 of 1 to 8, as on the RTL before the mend (run 035); it
was not run at eight runs.

``cme8``
--------

``cme8`` was built again with the same flow and its own leaf clusters, and
only its own checks ran. The script's leakage recovery swapped 11,712 cells
(L to R 8,383, SL to R 2,163, SL to L 1,166). ``core_clk`` insertion is
375.4 ps from the source (missed), skew 64.0 ps, SLVT 1.9 %, hold buffers
9.6 %, and idle power 15.4 % at SS (missed) and 10.9 % at TT. ``make
scan-en-timing CONFIG=cme8`` failed at SS on ``scan_en`` to ``scan_out[12]``
setup, -7.5 ps through a tree of 20 levels; its enable hold at SS was
+96.9 ps, and TT and FF were not reached.
