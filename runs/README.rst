Runs
====

One line a run that decided something. Slack is setup at the slow corner with
the functional constraints (ideal clocks before the clock tree); hold, overflow
and DRC count are blank until the stages that give them have run.

==== ========================= ======== ========== =========== ==== ======== ===== ============ =========
run  what                      commit   stage      WNS (ps)    TNS  hold     over- DRC          area
                                                               (ps) (ps)     flow               (um2)
==== ========================= ======== ========== =========== ==== ======== ===== ============ =========
001  first synthesis, 8 runs   26cfd56  synthesis  -112        n/a                              47,014
001  new tree, 8 runs          f023421  synthesis  -115        n/a                              43,970
001  new tree, 6 runs          f023421  synthesis  -73         n/a                              35,877
002  skewed workload rate      b439d50  RTL bench  rate 1001
003  first placement, 8 runs   f023421  placement  +43.5       0                                48,346
003  first placement, 6 runs   ec59ee4  placement  +73.3       0                                39,261
004  first route and GDS       7fa55d7  GDS        +2.4        0    +5.0     0     0            40,904
005  equivalence proved, 21 s  909405d  placement  exit 0
006  idle power 6.4 %          a789451  GDS
007  first whole sign-off      65582b4  sign-off   +39.7       0    +2.1     0     0            40,904
008  order queue of eight      d413b2b  GDS        +7.4        0    +1.6     0     0            42,315
009  second whole sign-off     d413b2b  sign-off   +20.1       0    +2.0     0     0            42,315
010  electrical recheck        4e90adb  GDS        +20.6       0    +5.0     0     0
011  clock tree trials         d00e384  route      +2.0        0    +6.5     0     0
012  frozen RTL, third whole   330508a  sign-off   +47.2       0    +4.1     0     0            42,055
     sign-off
013  SIGNOFF PASS              fc0df76  sign-off   +47.2       0    +4.1     0     0            42,055
014  make signoff, clean       740f51d  sign-off   +47.2       0    +4.1     0     0            42,055
     clone
015  hold ECO, drop on the     69fc68d  sign-off   +46.0       0    +12.7    0     0            42,483
     frozen outline, views
016  release run, not          6d95d5b  sign-off
     finished
017  release 1.0, release      f493054  sign-off   +46.0       0    +12.7    0     0            42,483
     run, SIGNOFF PASS
018  eleven design rule        41478ad  drc                                        0 judged
     draws, 454 of 784 windows
019  rebuilt, new machine,     fb4b5f5  sign-off   +46.0       0    +12.7    0     0            42,483
     3 more draws, 473 of 784
     windows
020  grid ECO trials A to C,   e14b4ad  partial    +40.2       0    +12.7          0 judged     42,483
     scan_en timed in shift             sign-off   (flow)           (flow)
021  release 1.1, grid ECO,    0d466df  sign-off   +46.6       0    +10.8    0     0            42,483
     SIGNOFF PASS, record
     written
022  release 1.1, release      32da128  sign-off   +46.6       0    +10.8    0     0            42,483
     bars, clean clone,
     SIGNOFF PASS
023  scan_en cause, metal-only 0c658e9  partial    +46.6       0    +10.8          0            42,483
     ECO, scan_en timed in              sign-off
     shift
024  scan_en ECO trial A,      661b273  sign-off   +46.6       0    +10.8    0     0            42,483
     whole sign-off, goals
     missed by 2 markers
025  scan_en ECO trial B,      ad2e2df  sign-off   +46.6       0    +10.8    0     0            42,483
     SIGNOFF PASS, record
     written
026  release 1.2, release      4a47f0a  sign-off   +46.6       0    +10.8    0     0            42,483
     bars, clean clone,
     SIGNOFF PASS
027  fourteen design rule      4a47f0a  drc                                        0 judged
     draws of 1.2, 473 of 784
     windows
028  ``cme8`` trial synthesis, de56fd3  synthesis  -76.8       n/a                              45,219
     size by unit
029  ``cme8`` floorplan and    d02325a  placement  +45.9       0                                50,103
     first placement
030  ``cme8`` first clock      d02325a  GDS        +34.4       0    +14.9    0     0            52,414
     tree, 361.0 ps insertion           (flow)     (flow)           (flow)
031  ``cme8`` whole sign-off,  285a0f4  sign-off   +60.2       0    -37.2    0     0 judged     52,414
     29 of 34 checks judged,            (partial)                   (shift)
     not finished                                                   +11.4
                                                                    (func)
032  release 1.2 rebuilt       e45b4a7  GDS                                        SHA-256 of
     twice, CI of both                                                             run 026
     configurations, 17 min
033  ``cme8`` whole sign-off,  4001ae8  sign-off   +60.2       0    -37.2    0     0 judged     52,414
     34 checks, SIGNOFF FAIL,                                       (shift)
     24 passed                                                      +11.4
                                                                    (func)
034  ``cme8`` trials: shift    4001ae8  sign-off   +60.2       0    +11.4          0            52,414
     hold delays, fed rail              (partial)                   (both
     ends, drop 3.25 %                                              modes)
035  ``cme8`` bench:           8657945  RTL bench  rate 1000
     survivors, refill miss,
     seeds
036  release 1.3 layout and    19b9f98  sign-off   +22.6       0    +3.0     0     0 judged     42,422
     trials, first whole                                            (shift)
     sign-off, not taken
037  release 1.3 whole         ba7e0db  sign-off   +23.5       0    +8.7     0     0 judged     42,414
     sign-off with record,
     SIGNOFF PASS
038  release 1.3, release      28fb939  sign-off   +23.5       0    +8.7     0     0 judged     42,414
     bars, clean clone,
     SIGNOFF PASS
039  release 1.4 flow: port    0a056bd  GDS        +11.1       0    +14.2    0     0            42,461
     hold, hand-off views,              (flow)     (flow)           (flow)
     ``scan_out`` gates;
     ``cme8`` causes
040  release 1.4 whole         bb170d2  sign-off   +19.7       0    +12.9    0     0 judged     42,461
     sign-off with record,
     clean clone, SIGNOFF
     PASS, make signoff PASS
041  release 1.4, release      cc2077d  sign-off   +19.7       0    +12.9    0     0 judged     42,461
     bars, clean clone,
     SIGNOFF PASS
==== ========================= ======== ========== =========== ==== ======== ===== ============ =========

Areas include the macros. Synthesis slack is by ideal clocks and fan-out wire
estimates, before any repair. The routed figures of run 004 are the flow's own,
with its extraction: setup at the slow corner, hold at the fast corner, global
route overflow and router DRC markers.
