038 Release 1.3: the release run
================================

``make signoff``, with the release bars, ran in a clean clone of commit
``28fb939`` with ``build/`` linked to an empty folder, from 01:19 to
02:37 UTC with 8 jobs, beside the CI dry run of the same commit. It rebuilt
every result from the committed files. The final DEF has the SHA-256 of run
037 (``01353eb7...``); the GDS differs, since its stream carries its time of
writing.

::

    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=101.44 period_ns=1 setup_slack_ns=0.023543 hold_slack_ns=0.008724 ...
    SIGNOFF PASS cme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    HANDOFF CHECK FAIL: 1 items (slow core_clk minimum period)
    own checks failed: check-handoff
    make signoff: FAIL

The report gives ``release: true`` and nothing unrun. Every figure but the
simulation's run time equals run 037's. The lock check found nothing to compare in the clone and was not
applicable; run 037, in the project's own folder, passed it. Every own
check passed but the hand-off check, which failed on the same item as in run
037 (the slow model's minimum period of ``core_clk``, 978.06 ps against
977.94 ps flat).

The CI dry run (``.ci/run`` in another clean clone with an empty HOME) of
the same commit passed (exit 0) in about 9 minutes.
