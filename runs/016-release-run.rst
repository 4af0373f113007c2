016 release run of 6d95d5b, not finished
========================================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit
``6d95d5b`` with an empty build folder, from 12:41 UTC, beside a dry run of CI
on the same commit (``.ci/run`` with an empty HOME, passed in 26 minutes,
coverage included). The layout stages rebuilt the GDS, and the sign-off had
passed these checks when the session ended, after about 105 minutes::

    PASS  lock, design, size, bench, structure, coverage, placement, crossings
    PASS  lvs          7 of 7 items passed, 1312 s
    PASS  gatesim      24 of 24 items passed, 1692 s
    PASS  grid, parasitics, electrical, slack, corners, macros, equiv
    PASS  drc          3 of 3 items passed, 3528 s
    PASS  rtl          7 of 7 items passed, 3576 s
    PASS  power        3 of 3 items passed, 3879 s

Not run to the end: clocks, ir, sdc, constrained, exceptions, routing, goals,
record and the release bars, the own checks, the hand-off views and their
check. No verdict line was written, so this is no release: the tag ``v1.0``
was not set, and the release run must be repeated from a clean clone.
