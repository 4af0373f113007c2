039 Release 1.4: port hold, hand-off views and the scan_out gates
=================================================================

Release 1.3 left hold at FF on five ``rd_ret_data`` input paths under the
plan's +10 ps, failed the hand-off check on the slow model's minimum period,
and its flow gave ``cme8`` a worse ``scan_en`` to ``scan_out[12]`` setup and
insertion delay than the first pass. This run found the causes, mended the
flow and laid ``cme`` out again from the RTL of release 1.3. The RTL is
unchanged. Stages ran with 4 threads in scratch build folders.

Hold on the input paths
-----------------------

The constraints pick the register nearest the mean clock arrival for the
port budgets when they are read. Every stage after the tree read them before
any parasitics, so the register was chosen on timing without wires. The
routed wires put that register about 10 ps after the mean at FF, and every
input path's hold read that much better in the flow than at sign-off. The
run record of release 1.3 named the two corners in one session as the cause;
they account for 0.4 ps. Hold at FF of ``rd_ret_data[212]`` on the release
1.3 database, the flow's extraction:

======================================================== ==========
session                                                  hold, FF
======================================================== ==========
ECO stage as it was (constraints before the wires)       +21.0 ps
constraints after the extracted wires, both corners      +11.0 ps
constraints after the extracted wires, FF alone          +11.4 ps
sign-off, worst input path (``rd_ret_data[59]``)         +8.7 ps
======================================================== ==========

The rest, about 3.7 ps on ``rd_ret_data[59]``, lies between the flow's
extraction and the sign-off's, which the ECO stage's 15 ps margin covers.
Every stage after the tree now loads the wires, reads the constraints and
loads the wires again (``read_sdc_on_wires`` in ``flow/common.tcl``).

``signoff/cme.toml`` and ``signoff/cme8.toml`` now hold ``hold_slack_ns`` to
at least 0.010 as a goal. ``signoff run signoff/cme.toml --only slack,goals``
on the release 1.3 database failed it::

    PASS  slack        36 of 36 items passed, 1000 s
    FAIL  goals        0 of 3 items passed, 0 s
            fail hold_slack_ns: 0.008724 (at least 0.01)

The two other goals are figures that a run of these checks alone does not
measure.

Hand-off views
--------------

The model writer counts the derates into the minimum period in a way of its
own. It equals the timing of the register paths with no derates and lies
0.12 ps above it with the 5 % derates on the release 1.3 layout, while flat
timing of the chip gives the paths' own figure. The tools notes give the
table. ``flow/handoff.tcl`` now writes the period of the session's own
register paths into the model. With this change alone the hand-off check
passed on the release 1.3 views.

The first layout of the mended flow then failed the check on another item::

    fast east_in setup             FAIL  flat   254.80  model   257.64  difference   2.84 ps

The hand-off run of the fast corner linked the design to the slow libraries
and timed FF through a scene of its own. ``XNOR2x2_ASAP7_75t_R`` has an
unconditional B to Y arc in the FF library and none in the SS library, so
the model left out the arc that sets ``desc_ready`` to
``u_packer.desc_count[2]`` in flat timing (26.6 ps against 23.6 ps through
the conditional arc). Each hand-off run, and each corner of ``make
scan-en-timing``, now links its own corner's libraries, and the check passed
with a difference of 0.00 ps on that item.

``scan_out`` and the insertion delay of ``cme8``
------------------------------------------------

``cme8`` was built with the flow of its first pass (``ed931d0``), with that of
release 1.3, and with variants of the latter, each in a folder of its own.
Figures are at SS, insertion from the source:

============================== =========== ========= ============== ================
flow                           insertion,  insertion ``scan_out``   ``scan_out[12]``
                               tree stage  routed    setup, worst   setup
============================== =========== ========= ============== ================
first pass (``ed931d0``)       389.4 ps    361.0 ps  +67.9 ps       +1090.8 ps
release 1.3 (``ba7e0db``)      400.7 ps    375.4 ps  -7.5 ps        -7.5 ps
release 1.3, no ``axi_phase``  401.8 ps    384.0 ps  -13.5 ps       -13.5 ps
placement
release 1.3, first pass's      444.6 ps    417.1 ps  +52.3 ps       +1037.3 ps
reader RTL
============================== =========== ========= ============== ================

``scan_out[12]`` read -7.9 ps at the route stage already. The ``scan_en``
hold stage moved it by +2.6 ps and the leakage recovery by -0.3 ps. Each
``scan_out`` AND gate stood at its chain's last flip-flop and took
``scan_en`` from whatever leaf of the untimed fanout tree design repair had
built there. The reader mend moved the chain ends, and
``scan_out_gate_12`` landed in the far north, 19 cells from the port, with
1,549 ps inside the tree against 674 ps in the first pass. The gates and
their buffers now stand one row inside the ``scan_out`` port buffers, next to
the ``scan_en`` pin, and take ``scan_en`` from its port buffer ahead of the
tree. The ``scan_en`` hold stage delays those inputs like the enables.

No single change of the release 1.3 flow raised the insertion delay. The
``scan_en`` hold stage, the recovery and the grid stage move it by 0.6 ps at
most, taking the ``axi_phase`` placement out made it worse, and the first
pass's reader RTL made it much worse. The ``axi_phase`` flip-flop hangs 7 to
9 levels deep on an ordinary branch and is never the latest register. What
changes with each placement is the top of the tree that the builder makes
from the same options: a BUFx12f at the die centre with two children in the
first pass, a BUFx8 with three in release 1.3, and a repeater at x 83 or 86
um with one child in the two variants. The distribution then takes 156 to
200 ps. No mend of the tree was tried. A trunk of fixed buffers from the
west pin to the quarters, so that the builder makes only the gates and
leaves, is left open.

Reroutes and route closure
--------------------------

The first ``cme8`` layout of the mended flow left one short after the
route stage's detailed route, so extraction refused it, and the ECO stage
read the route stage's SPEF of an earlier build in the same folder
(setup WNS -262.9 ps). The route stage now calls the router a second time
when markers remain, which closed that route, and each stage deletes its
SPEF before extracting.

The grid stage reroutes signal nets near the redrawn grid vias and can cost
setup. On the first ``cme`` layout of the mended flow it took the slow setup
from +17.1 ps to +7.7 ps (``wd_in[29]`` of a fence memory), and on ``cme8``
from +19.1 ps to -1.1 ps, both on the flow's extraction. On the released
``cme`` layout it took +14.5 ps to +11.1 ps. The grid stage was not
changed.

The new layouts
---------------

The released layout of ``cme`` was built by the flow of commit ``0a056bd``.
Before it, the flow of ``348b9a7`` (without the second router call and
with the recovery's former bar) came out of routing at 14.6 ps of setup,
under the recovery's 15 ps margin, so every batch was taken back and SLVT
stayed at 3.3 %. The recovery now takes a batch back only when it lowers
the worst setup slack under the margin or under the routed slack, whichever
is less, and it swapped 5,780 cells of the same routed layout. ``cme8``
routed at 46.2 ps and is swapped as before.

The pins, the floorplan and the global placement are those of release 1.3.
Stage figures of ``cme`` on the flow's extraction, hold buffers as the share
check counts them:

======================== ============ ============ =============
stage                    setup, SS    hold, FF     hold buffers
======================== ============ ============ =============
tree (placement)         +20.7 ps     +9.7 ps      10,097
``scan_en`` hold stage                             250
route, extracted         +14.6 ps     +4.7 ps      5,770
ECO, after repair        +14.5 ps     +15.0 ps     5,689
grid                     +11.1 ps     +14.2 ps
======================== ============ ============ =============

Own checks on the final database of ``cme``, before the whole sign-off of
run 040 repeated them:

======================= =========================================================
check                   result
======================= =========================================================
clock report            ``core_clk`` 332.7 ps from the source, 310.2 ps from the
                        pin, skew 59.8 ps; ``reg_clk`` 299.3 ps
shares                  SLVT 2,414 of 123,983 cells (1.9 %); hold buffers
                        22,004, 1,751.6 of 19,372.8 um2 (9.0 %)
idle power              14.4 % at SS (2.978 of 20.653 mW), 10.4 % at TT
``scan_en`` timing      enable hold +67.5 / +45.5 / +30.1 ps at SS / TT / FF,
                        ``scan_out`` setup +1734.0 ps at SS, ``scan_out`` hold
                        +47.1 ps at FF
``axi_phase``           flip-flop 0.3 um from its pin, setup +22.8 ps at SS
======================= =========================================================

The flow of commit ``154bd4a`` laid ``cme8`` out; its recovery is that of
``0a056bd`` at a routed slack above the margin. Only its own checks ran:

======================= =========================================================
check                   result
======================= =========================================================
clock report            ``core_clk`` 357.6 ps from the source (limit 350 ps,
                        missed; 361.0 ps in the first pass), 336.2 ps from the
                        pin, skew 60.4 ps
``scan_en`` timing      ``scan_out`` setup +1728.2 ps at SS, ``scan_out`` hold
                        +46.6 ps at FF, enable hold +36.3 ps at FF
shares                  SLVT 2.2 %; hold buffers 9.0 %
idle power              15.7 % at SS (3.736 of 23.768 mW, missed), 11.1 % at
                        TT
======================= =========================================================

On ``cme8`` the grid stage left the slow setup at -1.1 ps on the flow's
extraction, and ``cme8`` had no sign-off in this run.
