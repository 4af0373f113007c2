041 Release 1.4: the release run
================================

``make signoff``, with the release bars, ran in a clean clone of commit
``cc2077d`` beside the project's folder, with ``build/`` linked to an empty
folder, from 06:47 to 07:59 UTC with 8 jobs. It rebuilt every result from
the committed files. The final DEF has the SHA-256 of runs 039 and 040
(``8b49740b...``).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=101.53 period_ns=1 setup_slack_ns=0.019707 hold_slack_ns=0.012855 ...
    SIGNOFF PASS cme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    HANDOFF CHECK PASS
    own checks passed: clock-report shares idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
    make signoff: PASS

The report gives ``release: true`` and nothing unrun, and every figure of the
record lies within it. Every own check passed, the hand-off check included.
The commits between ``bb170d2``, at which run 040 wrote the record, and
``cc2077d`` change documents, the record and the run records only.
