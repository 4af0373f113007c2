002 Full rate of the skewed workload job
========================================

The first top-level workload run on the RTL (commit ``15551f4``) printed
``FIGURE tree_records_per_kcycle 999``. The balanced 8-run and 2-run jobs ran
at full rate. All ten lost cycles were in the 1:10 skewed job, 2,817 tokens in
2,827 cycles.

The reader fetched blocks in 16-beat requests. With the 32-cycle return
latency, the busy run's 64 slots held 32 beats in flight, 16 for the next
request and about 8 in the read path, which left about 8 slots of slack. Each
16-beat refill of the slow run holds the return port for 16 cycles, during
which the busy run gets no beat and the tree drains about 14.5 of its slots.
The return port is fully used, so the cycles lost then are never made up.

Blocks are now fetched in 8-beat requests (commit ``b439d50``), which doubles
the busy run's slack and halves the refill burst. The interface and the plan
state the new request size.

============================ ========== ==========
run ``test=workload``        before     after
============================ ========== ==========
tree_records_per_kcycle      999        1001
============================ ========== ==========

The figure is above 1000 because the window is measured at the ports and the
last output block is shorter than the first (the plan defines the window).
