013 Whole sign-off with the pending list cleared
================================================

The whole sign-off ran again on the layout of run 012, from a clean clone of
commit ``fc0df76`` with ``--record``, which wrote ``runs/signoff.csv``. Since
run 012 the pending list had lost its stale slew row, and the testbench had
gained the bound on a job's first read request (commit ``cd18ddc``).

It took 51 minutes with 8 jobs. Verdict: ``SIGNOFF PASS cme: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Excerpts::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
    PASS  mutants      2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 157 of the die's 784 windows; --seed draws others
    PASS  routing      5 of 5 items passed
    figures: synth_cells=89285 die_area_um2=73031 cell_area_um2=19168 power_mw=102.08
             setup_slack_ns=0.047166 hold_slack_ns=0.004098

Coverage was 99.8% of lines and 99.3% of branches. The worst slew was
0.2692 ns against 0.32 ns, and the clock slew 41.3 ps at the typical corner
against 60 ps. The drop was 2.82% on VDD and 2.15% on VSS, from the assumed
bump array. Not covered by this run: the design rule deck ran on a fifth of
the die's windows, as the check draws them, and its markers in the 15 rules
that stock blocks also break were not judged; the memories have no layout and
only typical timing views, so paths through them and their power are
estimates; the equivalence check held scan_en at 0.

The mutant check caught 26 of 30 mutants and 17 of 20 control mutants. The
first-request bound caught one mutant that survived before, a reader that
stops asking for the engine's clocks during the drain window. Seven survive,
and none of them changes what the interface promises at the ports:

=========================================== ===============================================
survivor                                    why no port sees it
=========================================== ===============================================
``pair_busy`` inverted in the root enable   It only keeps the engine's gates open while no
                                            unit is busy, when every engine register holds
                                            its value. Idle power rises, which the idle
                                            power script measures and the bench cannot.
intake ``beat_valid`` stuck at 1 in         The same, at every cycle.
``busy``
bank 5's ``hold[35]`` stuck at 0 while      A fence beat for run 5 is accepted while walking
walking                                     only if it is stale or excess, and those are
                                            discarded, so the bit is never written.
``table_index[0]`` set at a merge start     The index is read only while a score job loads
                                            its key tables, and the score start clears it.
bank 5 takes every run's fence beats        Its holding register is used only in the three
                                            cycles after bank 5 accepts its own beat, and
                                            that accept loads it again.
run 1's unpacker primed from the start      Run 1 may offer its first record early, but the
                                            tree still waits for every run's first token.
an order queue entry loads at every cycle   Its gate opens only on a load or in reset, and
                                            in reset the entry holds no decision.
=========================================== ===============================================

These reasons come from reading the RTL; none of them was proved by a formal
check.
