032 Release 1.2 rebuilt beside ``cme8``, and CI of both configurations
======================================================================

The flow now carries two configurations, so the release 1.2 databases were
rebuilt from committed files in clean clones with empty build folders
(``make scan-en-eco``: synthesis, the release 1.0 layout, the grid ECO of 1.1
and the ``scan_en`` ECO of 1.2). The second rebuild is at the last commit
that changes a layout input, the Makefile or a flow script.

================ ========== ========== ==========================================
commit           start      minutes    beside it
================ ========== ========== ==========================================
``d02325a``      04:03 UTC  18         clock tree trials of ``cme8``
``e45b4a7``      05:32 UTC  20         the whole sign-off of ``cme8`` (run 031),
                                       at low priority
================ ========== ========== ==========================================

Both gave the SHA-256 of run 026 for every database:

============================== ===================================================================
file                           SHA-256
============================== ===================================================================
1.0 synthesized netlist        ``b34661dcf3d73fe8700babfd0dd2734a5cc036b0d34bcc34491b14197c38bd6e``
1.0 final DEF                  ``7d552b4709857730de102f88fd7232e28a3fbbff2797cd06d225f244d3168632``
1.1 grid ECO DEF               ``5d087c60902c40c471cada3db8ef45875c33f558c2864c6727e2f32389372492``
1.2 ``scan_en`` ECO DEF        ``903fbcdcff7a51204ce729215ddaaa2a133d852dcf507ee58603c211b875ad27``
============================== ===================================================================

The sign-off of release 1.2 was not run again; ``make signoff`` stays its
sign-off, and run 026 its release run.

CI
--

``.ci/run`` ran in a clean clone of ``e45b4a7`` with an empty HOME, at low
priority beside the whole sign-off of ``cme8``. It passed (exit 0) in
1,039 s, 17 minutes. The eight-run configuration's early sign-off took
672 s of that, and the six-run configuration's mutants 695 s. Excerpt::

    PASS  mutants      2 of 2 items passed, 695 s
    SIGNOFF PARTIAL cme (not signed off): 5 passed; not run: gatesim, ...
    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 22
    scan-sim: PASS (16 chains, 36807 flops, 2601 shift cycles)
    scan-sim: PASS (16 chains, 28781 flops, 2099 shift cycles)
    SIGNOFF PARTIAL cme8 (not signed off): 5 passed; not run: design, bench, ...
    ci exit 0 after 1039 s

The later commits change documents, run records and the pending list only.
