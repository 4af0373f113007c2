Jeonju-CME design plan
======================

Jeonju-CME (``cme``) is the compaction merge engine of the key-value SSD
controller. Firmware picks a tier of the log-structured tree and sends a job;
the engine merges up to ``RUNS`` sorted runs of that tier into the next level
at one record per cycle, and forwards untouched every block whose key interval
meets no other run. A second job type scores candidate files by their overlap
with the next level. The block is one flat ASAP7 level at 1.0 GHz with 18 SRAM
macros at ``RUNS = 6``, the fan-in chosen after trial synthesis (see the run
records). What is seen at the ports and registers is specified in
the interface document (Jeonju-CME interface); this plan describes the inside.

Data flow
---------

A merge job runs in three phases that overlap once started.

1. The reader loads every run's fence table into the run's fence bank, one
   return beat (four entries) a request. A bank stores a beat in four cycles
   and holds the return port while a second beat for it waits.
2. The gate walks every run's fences in order, at most one decision a cycle
   across runs, and takes at most 6 cycles from a fence read to its pass or
   fetch decision. A fetch decision queues the block for the reader and an
   order entry for the run's unpacker. A pass decision queues only an order
   entry, behind the fetches that precede it.
3. The reader issues each fetched block as 16 requests of 8 beats, for a run
   only when its prefetch buffer has room for the whole request (credits).
   The unpacker writes returns into the run's prefetch slots and feeds the
   merge tree's leaf with the run's records in order, a pass marker where the
   order queue holds one, and an end-of-run token after the last block.

The merge tree pops one token a cycle at its root. The filter drops shadowed
versions and, in a bottom-level job, tombstones. The packer fills output
blocks in a ring of four 64-slot halves, streams closed blocks to the write
stream, and sends descriptors in the order blocks close.

Units
-----

================== ======================= =====================================================
unit               module                  function
================== ======================= =====================================================
job intake         ``cme_job``             takes job beats, checks them, holds the run
                                           parameters, starts the job, sends the job-end
                                           descriptor, drives the root clock enable
reader             ``cme_reader``          read requests, credits, fence pacing, epoch,
                                           return checks and routing, drain window
interval gate      ``cme_gate``            fence banks, pass or fetch decisions
record unpacker    ``cme_unpacker``        one per run: order queue, pad drop, key order
                                           check, pass markers, end of run, leaf credits
prefetch pair      ``cme_prefetch_pair``   one per pair of runs: the two prefetch macros
                                           that hold both runs' slots
merge tree         ``cme_merge_tree``      ``RUNS - 1`` nodes of ``cme_merge_node``
filter             ``cme_filter``          shadowed versions and tombstones
block packer       ``cme_packer``          output ring, write stream, descriptors
range scorer       ``cme_scorer``          key tables and the overlap count
registers          ``cme_regs``            AXI4-Lite slave, counters, events
clocks             ``cme_clocks``          ``reg_clk`` gate and phase, engine root enable
clock gate         ``cme_clock_gate``      the wrapped ICG cell, test enable on ``scan_en``
reset synchronizer ``cme_reset_sync``      two flip-flops on ``core_clk``
memory wrappers    ``cme_sram_64x256``,    the only modules that instantiate macros
                   ``cme_sram_256x64``
================== ======================= =====================================================

Shared constants stand in ``cme_pkg``.

Tokens
~~~~~~

Inside the tree a token is 258 bits: bits 257:256 give the kind (0 record,
1 pass marker, 2 end of run) and bits 255:0 the record. A marker's key is the
passed block's fence followed by 64 zero bits, its bits 74:72 the run and bits
71:64 the block index, and all other bits zero. No other run holds a key with
a prefix in the passed block's interval, so the marker leaves the root exactly
between the records that precede and follow the block in merge order.

Merge node
~~~~~~~~~~

Each node has two input queues and compares their heads (key, then bits 63:0
descending, input 0 first on a tie), and pops the winner in the same cycle.
This compare-and-pop loop is the design's critical loop and stays in one
cycle. A node waits while either input is empty, unless that input has
delivered its end-of-run token; then the other input passes alone. When both
inputs have delivered end of run, the node sends one end-of-run token. The end-of-run
token stays at the head of its queue and sorts after every record, so no
separate flag is kept. Input 0 of a leaf node is the even run of its pair.

Credit is returned by a register, so no ready signal crosses a node boundary
combinationally, and a returning credit is spent in the cycle it arrives. A
node below the root writes its winner straight into an entry of its parent's
queue, which makes the credit round trip two cycles, so inner queues hold two
tokens. Leaf queues hold ``LEAF_CREDITS`` (4) tokens, because the unpacker's
token register adds a cycle. Only the root keeps an output register, and the
filter and packer return ``ROOT_CREDITS`` (4) credits to it. With an odd run
count the unpaired last run joins an upper node through a four-entry queue.

The queue is a ring of entries with one-hot pointers and a fill flag for each
entry. A pop only moves the read pointer and chooses between two precomputed
head-valid flags, so no adder follows the compare. The 192-bit compare is a
radix-4 prefix tree.

Filter
~~~~~~

The filter keeps the last key that left the root, cleared at every job start.
A record with the same key is dropped. Every record updates the last key, a
dropped tombstone included. Markers and end-of-run tokens pass unchanged and
leave the last key alone.

Packer
~~~~~~

The four output macros form a ring of 64-slot halves. The open block takes one
or two halves; a closed block streams out of its halves while the next block
fills the following ones, so a read and a write never meet on one macro. A
short block still holds a whole half until it has streamed out, so several
short blocks closed by markers right after a block of more than 64 records
stall the tree for some cycles (a stand-alone packer test ran such a mix at
0.76 to 0.79 tokens a cycle). A block passes only when it meets no other run,
so such stretches follow at least one full fetched block in practice. A
marker closes the open block (when it holds a record), and the next block opens
at once in the next free half, so a passed block costs one cycle. The end of
run closes the last block, after which the packer signals the job's end to the
intake with its record count.

Scorer
~~~~~~

The scorer compares one candidate with one next-level file a cycle, with the
128-bit compares pipelined, so a score job of 64 by 64 files takes about
4,500 cycles after its tables are loaded.

Order queue
~~~~~~~~~~~

Each unpacker's order queue holds eight decisions. The gate decides a run's
next fetch only when the queue has room, so a stretch of passed blocks ahead
of it delays the fetch. With eight entries a run can have six passed blocks in
a row between two fetched blocks and still keep full rate. With four entries,
three passed blocks in a row already cost 40 or more cycles, because the next
block's fetch left too late to cover the return latency.

Prefetch pairs
~~~~~~~~~~~~~~

A run that supplies most records needs a write and a read of its buffer each
cycle, which one single-port macro cannot give. Runs ``2i`` and ``2i+1``
therefore share two macros: slot ``s`` of a run lies in macro ``s mod 2``, at
an address that joins the run's parity and ``s / 2``. A read takes its macro's
port; a write waits in a holding register for the other macro. A pair sustains
one read and one write each cycle whatever the mix. A return never bypasses a
buffer while the buffer or its read path holds a record of that run.

Full rate
~~~~~~~~~

One dominant run needs its 64 slots to cover the return latency plus one
request and the read path. With the 32-cycle return latency that the interface
states, 32 + 8 + 8 cycles of read path and credit return leave 16 slots of
margin. The margin must also cover the other runs' refills, during which the
busy run gets no beat: an 8-beat refill of the slow run of a 1:10 job costs the
busy run about 7 slots. With 16-beat block requests the margin was 8 slots,
and the skewed workload job lost 10 cycles in 2,827. Refills of several runs
at once exceed the 16 slots: in the testbench's refill job, where every run
but one refills together, the busy run loses 1 to 9 cycles (run 035), a miss
against the interface that stays open. The merge rate is measured at the ports over each workload
job's steady window, from the cycle of the job's first write beat to the cycle
of its last write beat or passed descriptor, as write beats plus passed
descriptors per 1000 cycles, in jobs that drop no record. Every token reaches
the ports a fixed number of cycles after it leaves the root, so this equals
the rate at the root within the rounding. Before the window, a job spends its fence loads
(``ceil(blocks / 4)`` beats a run) and the first return latency. Inside it, a
pad slot costs a return cycle and gives no token, so the workload fetches only
full blocks.

Internal interfaces
-------------------

Every engine unit takes ``clk`` (the ungated ``core_clk``), ``clk_on`` (the
root enable), ``rst`` (the synchronous core reset, active high) and
``scan_en``. The intake,
the counters and the return-ready register also take ``clk_free``, the
ungated ``core_clk``. A one-cycle pulse is written "pulse". ``RUNS`` is a
parameter of every unit that needs it.

Job parameters (``cme_job`` to reader, gate, unpacker, filter, scorer),
stable from the start pulse to the job-end descriptor:

======================================= ===== =================================
signal                                  width meaning
======================================= ===== =================================
``merge_start``, ``score_start``        1     pulse, a job begins
``job_runs``                            4     run count of a merge job
``job_bottom``                          1     bottom-level merge
``run_fence_addr[RUNS]``                48    fence table address
``run_block_addr[RUNS]``                48    first block address
``run_blocks[RUNS]``                    9     block count, 1 to 256
``run_last[RUNS]``                      64    last-key prefix
``cand_addr``, ``next_addr``            48    key table addresses
``cand_count``, ``next_count``          7     key table sizes
======================================= ===== =================================

Arrays of ``RUNS`` are packed, ``[RUNS-1:0][W-1:0]``.

Leaf interface (unpacker ``r`` to tree leaf input ``r``):

================= ===== ===== =================================================
signal            dir   width meaning
================= ===== ===== =================================================
``leaf_valid``    in    1     a token is sent this cycle, from a register
``leaf_token``    in    258   the token
``leaf_credit``   out   1     pulse from a register, one slot of the leaf queue
                              freed
================= ===== ===== =================================================

The unpacker starts every job with ``LEAF_CREDITS`` credits (they are all back
once the previous job ended) and sends only with a credit in hand.

End of job (packer and scorer to intake):

======================= ===== ===================================================
signal                  width meaning
======================= ===== ===================================================
``merge_done``          1     pulse, the last block of the job is closed and its
                              descriptors are queued
``merge_records``       32    records on the write stream for the job, valid with
                              ``merge_done``
``score_done``          1     pulse, the scorer has its result
``score_index``         6     chosen candidate
``score_count``         7     its overlap count
``job_end_valid``       1     intake to packer: a job-end descriptor to queue
``job_end_data``        64    its data
``job_end_ready``       1     packer takes it
``job_end_sent``        1     packer to intake, pulse, the job-end descriptor was
                              accepted at the port
======================= ===== ===================================================

The packer sends the reset descriptor by itself after every core reset.

Counter pulses (units to ``cme_regs``): ``count_records_in`` (root token of
kind record), ``count_records_out`` (write beat accepted), ``count_dropped``
(filter drop), ``count_passed`` and ``count_written`` (passed and rebuilt
descriptors accepted), ``count_fetched`` (gate fetch decision),
``count_stale`` and ``count_excess`` (reader), ``count_malformed`` (intake, a
beat discarded), ``count_order[RUNS]`` (unpackers), ``count_jobs`` (same as
``job_end_sent``), ``malformed_job`` (intake, a job ended malformed), and
``score_done`` with its result. ``cme_regs`` returns ``job_enable`` and
``counter_clear`` and reads ``busy`` and ``last_tag`` from the intake.

Root clock enable: every unit drives ``busy`` while it holds any work or any
state that must still reach a port (reset descriptor, outstanding reads, the
drain window, a block not yet streamed). The reader drives ``rd_ret_ready``
from a register on ``clk_free`` that rises only when the engine wants returns
or ``rd_ret_valid`` is seen, and the root enable includes that register, so a
beat is never taken while the engine's clocks are stopped. The root enable is
the OR of every ``busy``, ``rd_ret_ready`` and the core reset.

Clocks and resets
-----------------

``core_clk`` feeds the ungated registers (the intake, the counters, the
return-ready register, the synchronizers, the phase flip-flop), the gates of
the engine units and the ``reg_clk`` gate. The engine has no root gate of its
own. Every leaf gate follows the register enable of a wide register group
ANDed with the root enable, and each unit has one more gate, enabled by the
root enable alone, for its other registers and its memories. There is
therefore exactly one gate between the port and any engine register. Every
gate is a ``cme_clock_gate``. Reset forces every gate open, so every
flip-flop sees its synchronous reset.

The ``reg_clk`` gate opens when the phase flip-flop is high, so ``reg_clk``
has one edge every second ``core_clk`` edge. The phase flip-flop and the read
epoch form the group that is reset only while both resets are asserted; during
that reset the ``reg_clk`` gate is held open, so the register block sees reset
edges. A register reset alone therefore leaves ``reg_clk`` at 2.0 ns.

Both resets are synchronized on ``core_clk`` through two flip-flops without
asynchronous clear, for assertion as well as release, so all registers enter
and leave reset at one edge. The register reset is synchronized on
``core_clk`` as well, because ``reg_clk`` itself depends on the group that
both resets clear. With two cycles of synchronizer, one cycle for the gates to
open and two ``reg_clk`` edges for the register block, 8 ``core_clk`` cycles
is the minimum assertion of each reset.

The read epoch advances at the start of every well-formed job and at every
core reset. A power-up
reset returns it to 0, which may equal the epoch of reads cut by that reset.
The drain window covers this case: for 1024 cycles after any core reset the
reader issues no request and discards every return, and the interface requires
every beat within 1024 cycles of its request, so no beat of a cut job can
arrive after the window.

Floorplan
---------

The outline is derived from the scan-inserted netlist: core area equals
standard-cell area plus macro area, divided by the 54% starting utilization,
in a near-square core. At ``RUNS = 6`` the macros take
12 x 33.25 x 46.80 + 6 x 16.72 x 42.00 = 22,887 um2.

Planned size
~~~~~~~~~~~~

The planned size is that of the frozen netlist at ``RUNS = 6``, about 89,300
cells and 28,800 flip-flops (89,285 standard cells, 18 macros and 28,785
flip-flops). The first estimate of about 48,000 cells and 18,000 flip-flops
was made for ``RUNS = 8`` before the RTL was written (run 001), and it
undercounted the storage of 258-bit tokens. Counted from the RTL, the token
queues and registers hold 19,316 flip-flops at ``RUNS = 8``, more than the
whole estimate, and 14,616 at ``RUNS = 6``, half of all flip-flops. The logic
around them was undercounted as well, because the estimate gives 2.7 cells
for each flip-flop and the netlist has 3.1. The units on the token path
(unpackers, merge nodes, filter and packer) hold 61,499 cells and 21,213
flip-flops.

The table below is written by ``make unit-size`` into
``build/units/unit_size.rst``. It comes from a synthesis of the frozen RTL
(commit ``d00e384``) in which every module is kept while logic is still
optimised across the module borders, with the libraries, threshold flavours
(RVT and LVT), register policy and dont-use list of ``make synth``. Its netlist has the same 89,303 cells and
the same 36,787.3 um2 of Liberty area as the flat netlist of the frozen run,
and every one of the 127 cell types appears in both in the same number, so the
two counts do not differ.

Each cell is counted in the instance of ``cme`` whose module holds it, and the
merge tree is split into its five nodes. Synthesis leaves 4,620 cells at the
top level of ``cme`` and 5,682 at the top level of the tree. They are mostly
inverters on flip-flop outputs and, in the tree, the winner multiplexers that
write into a parent's queue. Each of these cells is counted in the unit that
drives all of its inputs, directly or through other such cells. The 133 cells
that read more than one unit, or only ports and constants, form the glue row
of ``cme``, and 4 cells of the tree form its own row. The reset rows therefore
include the buffers of the reset nets. The count fails if a cell of the flat
netlist sits in no module, or if the rows do not add up to the cells,
flip-flops and area that synthesis reports.

Area is the standard-cell area by Liberty. The column with scan counts every
flip-flop except the four of the reset synchronizers with the area of the SDFH
cell of the same drive and flavour (0.3645 um2 for SDFHx1 against 0.2916 um2
for DFFHQNx1), as the floorplan stage swaps them. Its total is the 16,549 um2
used for the outline below. Macro area is the LEF footprint.

======================== ================= ====== ========== ========== =============== ====== ================
instance                 module             cells flip-flops area (um2) with scan (um2) macros macro area (um2)
======================== ================= ====== ========== ========== =============== ====== ================
g_pair[0].u_pair         cme_prefetch_pair  2,381        552      335.7           375.9      2          3,112.2
g_pair[1].u_pair         cme_prefetch_pair  2,376        552      335.4           375.7      2          3,112.2
g_pair[2].u_pair         cme_prefetch_pair  2,393        552      336.4           376.7      2          3,112.2
g_run[0].u_unpacker      cme_unpacker       5,528      1,598      860.9           977.4
g_run[1].u_unpacker      cme_unpacker       5,681      1,598      867.6           984.1
g_run[2].u_unpacker      cme_unpacker       5,627      1,598      864.6           981.1
g_run[3].u_unpacker      cme_unpacker       5,689      1,598      856.3           972.8
g_run[4].u_unpacker      cme_unpacker       5,823      1,598      860.0           976.5
g_run[5].u_unpacker      cme_unpacker       5,774      1,598      864.3           980.8
u_clocks                 cme_clocks             8          2        1.2             1.3
u_core_reset             cme_reset_sync        10          2        3.1             3.1
u_filter                 cme_filter           826        389      151.0           179.4
u_gate                   cme_gate           8,868      2,389    1,336.3         1,510.5      6          4,213.4
u_job                    cme_job            1,749      1,250      404.8           495.9
u_packer                 cme_packer         7,856      2,594    1,258.4         1,447.5      4          6,224.4
u_reader                 cme_reader         5,354      1,219      762.3           851.2
u_reg_reset              cme_reset_sync         5          2        0.7             0.7
u_regs                   cme_regs           2,197        481      291.1           326.2
u_scorer                 cme_scorer         2,312        571      331.5           373.2      2          3,112.2
u_tree.g_leaf[0].u_node  cme_merge_node     3,756      2,094      803.6           956.2
u_tree.g_leaf[1].u_node  cme_merge_node     3,731      2,094      802.2           954.8
u_tree.g_leaf[2].u_node  cme_merge_node     3,717      2,094      802.0           954.7
u_tree.g_upper[3].u_node cme_merge_node     3,456      1,050      599.0           675.5
u_tree.g_upper[4].u_node cme_merge_node     4,031      1,310      709.8           805.3
u_tree (own logic)       cme_merge_tree         4          0        0.2             0.2
cme                      glue                 133          0       12.0            12.0
------------------------ ----------------- ------ ---------- ---------- --------------- ------ ----------------
total                                      89,285     28,785   14,450.5        16,548.7     18         22,886.6
======================== ================= ====== ========== ========== =============== ====== ================

The token queues are sized by the loop or the latency that each must cover at
one token a cycle. An entry holds 258 bits, and a ring queue adds one-hot
pointers, fill flags, a head flag and a credit flag (14 flip-flops for four
entries and 8 for two).

======================== ===== ======= ===================================== ========== ======
storage                  count entries depth set by                          flip-flops total
                                                                             each
======================== ===== ======= ===================================== ========== ======
unpacker token queue     6     3       room is reserved at issue and the     780        4,680
                                       item arrives two cycles later, while
                                       one entry is on the leaf
leaf node input queue    6     4       credit loop of three cycles, through  1,046      6,276
                                       the unpacker's send register, and one
                                       spare entry
upper node input queue   4     2       credit loop of two cycles, since the  524        2,096
                                       child writes its winner straight
                                       into the entry
root output register     1     1       register toward filter and packer     259        259
filter output register   1     1       register toward the packer            259        259
packer input queue       1     4       root credit loop of four cycles,      1,046      1,046
                                       through the root and filter
                                       registers
total                    19                                                             14,616
======================== ===== ======= ===================================== ========== ======

The unpacker figure includes its token count, its leaf credits and its send
flag, and the register figures include their valid flag. With an odd
``RUNS`` the unpaired run adds a four-entry queue of leaf depth to an upper
node. The prefetch pairs hold records rather than tokens, in their macros and
in a 256-bit holding register and a 256-bit read register for each pair.

Outline
~~~~~~~

The RTL was frozen at commit ``d00e384``, after the root enable was folded
into the leaf gates. Its netlist has 16,549 um2 of standard cells after the
scan swap, which gives (16,549 + 22,887) / 0.54 = 73,028 um2. With the core
height rounded up to the 0.27 um row and the width to the 0.054 um site, the
core is 270.216 x 270.270 um (73,031 um2, aspect 1.000), and the die is the
core, with the pins on its edge. This outline is frozen. The floorplan stage
still derives the outline from the netlist, and the floorplan check fails on
any other die. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test.

Macros stand in four columns with their pin edge (all pins are on the macro's
west edge, on M4) toward a logic channel. Each macro is placed on a pitch of
its height plus two 2 um halos, rounded up to the 0.048 um M4 track pitch, so
every pin lands on a track.

======= ============================================== =========== ==============
column  contents                                       orientation pins face
======= ============================================== =========== ==============
W       prefetch pairs 0 and 1, candidate key table     MY          east, channel A
        at the bottom
F       fence banks 0 to 2 and 3 to 5, two stacks back  R0 and MY   A and B
        to back, flush with the top edge
M       prefetch pair 2, next-level key table at the    R0          west, channel B
        bottom
E       the four output macros                          R0          west, channel C
======= ============================================== =========== ==============

The three channels share the width left by the columns equally:
(266.5 - 3 x 33.25 - 2 x 16.72) / 3 = 44.4 um each. Channel A holds the
unpackers, leaf nodes and the reader, channel B the gate and the job intake,
and channel C the root node, filter, packer and registers. The fence stacks
are 134.1 um tall, so the open area below column F joins channels A and B,
where the scorer sits between the two key tables. Soft placement blockages at
the mouths below column F and above column E keep those throats for wires.
Ports are placed by edge: ``rd_*`` and ``core_clk`` west, ``wr_*`` and
``desc_*`` east, ``job_*``, ``axi_*`` and the resets north, ``scan_*`` south.
A different ``RUNS`` changes the column contents, and the floorplan script
derives the columns from the macros it finds.

Power grid
----------

M1 and M2 carry the rails. M5 and M6 straps at a 5.4 um pitch cross the
macros' M4 supply pins. An M7, M8 and M9 mesh (M7 0.544 um straps at
10.8 um, M8 and M9 1.6 um straps at 21.6 um) carries the supply to the M9
straps, which are the block's supply pins. M8 and M9 carry no signal. The
drop analysis assumes 1.5 mW for each macro and a bump array on M9; the
static drop must stay within 3% on VDD and on VSS.

The M9 straps run the full height of the die in pairs, VDD at
x = 7.2 + 21.6k um and VSS 3.2 um to its west, 13 of each across the
270.216 um width. The assumed bump array is derived from the frozen outline
and these straps:

======================= ==================================================
columns                 every second strap pair, VDD at x = 28.8 + 43.2k um
                        and VSS at x = 25.6 + 43.2k um (k = 0 to 5)
rows                    the centres of five equal bands of the 270.270 um
                        height, y = 27.027 + 54.054k um (k = 0 to 4)
pitch                   43.2 um by 54.054 um for each rail
points                  30 for each rail, one for every 2,434 um2 of die
======================= ==================================================

The columns stand within 1.7 um of symmetry about the die centre. Each point
stands for a bump that the chip joins to that strap. The drop figure holds
only where the chip delivers the supply at these points with no further
drop, which the integration notes state as a requirement on the chip.

Grid vias
~~~~~~~~~

The kit's design rule deck asks that a via be exactly as wide as the metal
above it, across that metal (rules V1.M2.AUX.2 to V7.M8.AUX.2). It tests the
rule on the via's edges: a via passes when one edge, or two opposite edges,
lie on edges of the metal above, and fails when three or four do. From V4 up
it tests only the vertical edges, which lie across a vertical strap (M5, M7)
but along a horizontal one (M6, M8), so a V5 or V7 cut passes only where the
M6 or M8 shape ends on it. The grid stage (``flow/grid.tcl``), the last of
the flow, redraws the vias of the grid generator to these rules on the routed
database, with the strap widths unchanged, and routes again the signal nets
near the new shapes:

===== ======================================== ==============================================
via   grid generator                           grid stage
===== ======================================== ==============================================
V2    three 0.018 um cuts under a 0.090 um     the two outer cuts, each on an edge of the pad
      M3 pad
V3    two cuts across the 0.024 um M4 pad      unchanged (they meet V3.M4)
V4    two 0.024 um cuts inside the 0.120 um    the two cuts on the strap's edges, and the M4
      M5 strap                                 pad 0.142 um long to enclose them by 11 nm
V5    two 0.024 x 0.288 um bars inside the     one 0.024 x 0.160 um bar under each end of
      M5 strap, under a continuous M6 strap    an M6 segment, clear of its long sides
V6    4 x 7 cuts of 0.032 um                   four bars of 0.544 x 0.032 um, the M7 strap's
                                               width (the kit's 0.544 um cut class)
V7    21 x 7 cuts of 0.032 um                  unchanged
===== ======================================== ==============================================

The M6 straps become segments. Each M7 strap feeds the M5 strap of its net on
either side of it, 5.4 um apart, through a segment that runs from the inner
edge of one to the inner edge of the other and ends on a V5 bar in each. An
M6 row that reached the die edge keeps a stub from its edge pin to the outer
M5 strap. Every M5 strap keeps one V5 bar at each M6 row, 0.28 times the cut
area of the generator's. A bar of the full 0.288 um would lie on the segment's
long sides as well as its end, which the deck fails. The V6 bars have 2.4
times the cut area of the cut arrays, and V2 keeps two thirds of its cuts.

V7.M8 cannot be met. The kit's V7 cut is 0.032 um square, and M8's least
width is 0.040 um, so no M8 wire is as narrow as a V7 cut, and an M8 strap
would have to end on every cut to pass the deck's edge test. Those markers
stay.

Clock tree
----------

``core_clk`` enters at the middle of the west edge and runs a trunk toward
the die centre, where the ``reg_clk`` gate stands, then fans out to the gates
of the engine units and to the ungated registers. Insertion is measured at the
slow corner with the 5% late derate, so the nominal budget is 330 ps
(346.5 ps derated, against the 350 ps limit).

The first tree had two gate levels on every engine path, a root gate at the
centre and a leaf gate in each unit, and its latest register was reached after
432.9 ps (run 008). The root enable was therefore folded into the leaf gates,
so that one gate stands between the port and any engine register, and every
gate is sized up from the wrapper's ICGx2 to ICGx5, which drives its branch
with sharp edges. That gave 387.8 ps, because the distribution to the gates
still took five to six buffer levels. Two more changes closed the rest (run
011):

- clock buffers and gates are SLVT, which took 26 ps off. They are about
  1,600 cells, 1.3% of the cells, against the 32% share,
- the leaves aim at 55 ps edges at the registers instead of the libraries'
  37.5 ps, which takes a level out of the larger gated branches. The
  sign-off limit on clock slew is 60 ps at the typical corner.

Leaf clusters hold at most 32 sinks within 60 um. With 64 sinks within 80 um
the latest register of the release 1.3 placement was reached 1.9 ps over the
limit (run 036). The routed tree of release 1.4 reaches its latest register
after 332.7 ps from the clock source, through the driving cell that the
constraints put on ``core_clk``, and after 310.2 ps from the pin (run 040).

Macro clock pins are clocked earlier than the flip-flops beside them by their
internal clock delay (50 ps for 256x64, 80 ps for 64x256), so skew counted
with that delay stays within 80 ps. The gate of a memory's unit is reached
late in the tree, so each memory gets a copy of that gate beside its clock pin,
with the same enable, and the copy takes the tap of the ungated tree that
brings the pin closest to the mean register arrival less the internal delay.
``reg_clk`` reaches the register block at the north edge within 420 ps. The
placement stage puts the ``axi_phase`` flip-flop, and the inverter after its
inverting output, beside the port's buffer at the pin, because its 0.80 ns
budget leaves about 170 ps.

Leakage and idle power
----------------------

Idle power is judged at the slow corner (SS, 0.63 V, 100 C), where leakage is
about seven times that at the typical corner and weighs most in the idle
run: the ungated part of the tree, the clock gates and leakage are nearly all
of the idle power. The clock cells stay SLVT for the insertion limit, and
timing repair draws SLVT and LVT data cells where it needs them. After
routing the ECO stage gives the setup slack above 15 ps back to leakage:
data cells of LVT and SLVT take RVT, and the SLVT cells left take LVT, in
batches by the slack at their output. A batch is taken back when it lowers
the worst setup slack under 15 ps, or under the routed slack where that is
already less. A change of threshold keeps the cell's pins and wires. On the
layout of release 1.4 it swapped 5,780 cells, and the idle power at SS is
14.4% of full load (run 039), where a tree without the recovery gave 15.8%
(run 036).

Hold margins
------------

Hold is repaired at both corners after the tree (10 ps on the placement
estimate), after global routing (10 ps) and on the extracted wires of the
ECO stage (15 ps). The sign-off reads hold at FF up to 4 ps below the
flow's extraction, and flat timing of the chip reads a block 4 to 6 ps below
the block alone, so the block keeps at least 10 ps at every corner, which
both sign-off configurations hold as a goal. Port budgets count from the
register nearest the mean clock arrival, which the constraints pick when
they are read, so every stage after the tree loads the wires before it
reads them. Read ahead of the wires, they picked a register that the routed
wires put about 10 ps after the mean at FF, and the flow read the input
paths from ``rd_ret_data`` at +21 ps where the sign-off read +8.7 ps (runs
037 and 039).

Scan
----

Every flip-flop but the two stages of each reset synchronizer becomes a scan
flip-flop of the same drive after the floorplan, and the flow stitches 16
chains in the order of a first global placement, one for each
``scan_in``/``scan_out`` pair. Each ``scan_out`` leaves through an AND with
``scan_en``, so it stays low in functional operation, and through a buffer
beside its pin. ``scan_en`` also drives the test enable of every clock gate,
which holds the gates open in shift. In functional operation the constraints
hold ``scan_en`` at 0; in shift it is an input of the 4.0 ns shift budget and
reaches 28,781 scan flip-flop enables and 232 clock-gate test enables through
a tree of buffers and inverters. The 16 ``scan_out`` gates stand one row
inside their port buffers, next to the ``scan_en`` pin, and take ``scan_en``
from its port buffer ahead of the tree. Placed at the chain ends, they hung
on the tree up to 19 cells from the port, and ``scan_out[12]`` of ``cme8``
missed setup in shift (run 039).

The ``scan_en`` port and its tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports are buffered at placement with the ``scan_en`` case value lifted,
as design repair is, since the buffering passes over an input held at a
constant. Placement ends with the check of ``scripts/check_port_buffers.tcl``:
each input port net with loads, clocks aside, drives exactly one buffer or
inverter. Port buffering and repair skip clock nets, so ``core_clk`` is
checked by the same script after the tree, where it must drive the trunk's
first buffer alone.

In shift, ``scan_en`` is an input of the shift budget with no case value.
The tree stage repairs hold with the functional constraints, in which
``scan_en`` is held at 0, so the enables nearest the port on the tree built
by design repair are never repaired there. A stage of its own after the
tree (``flow/scan_en_hold.tcl``) reads the shift constraints alone and puts
BUFx2 delays ahead of each scan flip-flop or clock-gate enable, and each
``scan_en`` input of a ``scan_out`` gate, whose hold slack from ``scan_en``
lies under 35 ps at SS or FF on the placement estimate, one buffer for each
10 ps short. The routed wires took up to 18 ps
of an aim of 20 ps (run 036). Repair over the whole shift mode
would work on the tree's high-fanout nets and delay thousands of enables that
have no miss. The delays count as hold buffers.

Eight-run block ``cme8``
------------------------

``cme8`` is the same RTL at ``RUNS = 8``, the fan-in and the 22 memories that
the requirements plan, as a second hard block for a controller that merges
wider tiers. Its design description ``designs/cme8.json`` gives the define
``CME_RUNS = 8`` to the RTL and to the testbench, so neither overrides a
parameter and the RTL's default stays 6. Ports, clocks, modes, port budgets
and constraints are those of ``cme``.

Configurations in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make CONFIG=cme8`` builds the eight-run block in ``build/cme8/flow``, with
its own sign-off configuration ``signoff/cme8.toml``; ``CONFIG=cme`` is the
default. Both configurations run the same stages with the same settings, and
only the outline differs: 270.216 x 270.270 um for ``cme`` and
299.808 x 299.970 um for ``cme8``, each frozen. A configuration may hold tree
settings of its own in ``flow/CONFIG/6_cts.tcl``. ``cme8`` keeps leaf
clusters of 64 sinks within 80 um there, since those of ``cme`` took its tree
to 408.8 ps and 80.5 ps of skew (run 036).

Planned size
~~~~~~~~~~~~

The planned size of ``cme8`` is that of its first netlist (run 028), which
``make unit-size CONFIG=cme8`` splits by unit:

==================================== ============= ============= =============
figure                               estimate      netlist       ``cme``
==================================== ============= ============= =============
cells                                about 114,000 115,354       89,285
flip-flops                           36,700        36,811        28,785
standard cells with scan (um2)       21,200        21,155        16,549
macros                               22            22            18
macro area (um2)                     27,403        27,403        22,887
==================================== ============= ============= =============

The estimate added two unpackers, one prefetch pair, one leaf and one upper
node and the gate's and reader's share per run to the netlist of ``cme``. The
netlist is within 1.2% of it, so the size stands as estimated. Synthesis gave
115,910 cells in the flat netlist, and the sign-off's size check allows 1.5
times the locked 228,000 cells.

Outline
~~~~~~~

From the first scan-inserted netlist (run 029),
(21,154.8 + 27,403.3) / 0.54 = 89,922 um2. The square root, 299.87 um, is
above the 250.1 um of the tallest column, so the height is 299.970 um
(1,111 rows of 0.27 um) and the width 299.808 um (5,552 sites of 0.054 um).
The core and die are 299.808 x 299.970 um (89,933 um2, aspect 1.001, 54.0%
utilization). This outline is frozen: the floorplan stage takes it as given
for ``cme8``, and the floorplan check fails on any other die.

Floorplan
~~~~~~~~~

The columns follow the data flow of ``cme`` at eight runs:

======= ============================================== =========== ==============
column  contents                                       orientation pins face
======= ============================================== =========== ==============
W       prefetch pairs 0 and 1 (runs 0 to 3),           MY          east, channel A
        candidate key table at the bottom
F       fence banks 0 to 3 and 4 to 7, two stacks back  R0 and MY   A and B
        to back, flush with the top edge
M       prefetch pairs 2 and 3 (runs 4 to 7),           R0          west, channel B
        next-level key table at the bottom
E       the four output macros                          R0          west, channel C
======= ============================================== =========== ==============

Columns W and M hold five macros on a 50.832 um pitch, 250.1 um. The fence
stacks are 180.1 um tall and start at y = 119.856 um, and column E ends at
y = 199.296 um. The three channels are
(299.808 - 3 x 33.25 - 2 x 16.72) / 3 = 55.5 um wide. Halos, pins on tracks,
the soft blockages at the channel mouths and the ports by edge are those of
``cme``.

Returns enter on the west edge and reach the pairs of column M, 177.7 um
from it. The reader's two-entry return stage beside the west edge is the only
register stage on that way, as in ``cme``. In the first routed layout
(run 031) the worst path from that stage into a macro of column M has 113.0 ps
of slack at SS, and from ``rd_ret_data`` into the stage 159.2 ps, so the
distance needs no further stage at 1 GHz.

Power grid
~~~~~~~~~~

The grid has the pitches of ``cme``. Across 299.808 um there are 14 M9 strap
pairs, VDD at x = 7.2 + 21.6k um and VSS 3.2 um to its west. The assumed bump
array of the sign-off configuration has the pitch of ``cme``'s or finer:

======================= ==================================================
columns                 every second strap pair, VDD at x = 28.8 + 43.2k um
                        and VSS at x = 25.6 + 43.2k um (k = 0 to 6)
rows                    the centres of six equal bands of the 299.970 um
                        height, y = 24.998 + 49.995k um (k = 0 to 5)
pitch                   43.2 um by 49.995 um for each rail
points                  42 for each rail, one for every 2,141 um2 of die
======================= ==================================================

Five rows would stand 59.994 um apart, beyond the 54.054 um of ``cme``. The
columns stand 8.5 um east of the die centre, because the strap pairs start
at the west edge. If the drop passes 3%, the grid is strengthened, never the
array made denser.

Clock tree
~~~~~~~~~~

The insertion limit of 350 ps is held from the clock source, through the
BUFx2 driving cell that the limits put on ``core_clk`` (about 25 ps at SS).
The tree from the pin therefore has (350 - 25) / 1.05 = 309 ps nominal. The
budget is 55 ps for the trunk from the west edge pin to the die centre,
100 ps for the distribution to the unit gates and 150 ps for a gate and its
leaves, 305 ps nominal and 320 ps derated. The clock report gives each
segment on the path to the latest register: the trunk ends at the first cell
that drives more than one clock cell, and the distribution at that
register's clock gate.

The first tree, built with the settings of ``cme`` (run 030), misses the
limit by 11 ps after routing. Its trunk and its gates meet their budgets, and
the distribution takes 156.5 ps, because the tree builder delays every branch
to the latest one, and the latest gates lie up to 300 um from the die
centre. Copies of the large gates, which cut the levels behind a gate, and a
non-default rule on every tree level were tried and gained 9 ps and 2 ps.
The top of the tree follows the placement: with the same settings the
builder gave a BUFx12f at the die centre with two children in the first
pass, a BUFx8 with three after the read request mend, and a lone repeater
west of the centre in two variants, and the routed insertion ranged from
357.6 to 417.1 ps (run 039). The next tree needs a trunk of fixed buffers
from the west pin to the quarters, so that the builder makes only the gates
and their leaves.

Scan and ``scan_en``
~~~~~~~~~~~~~~~~~~~~

Sixteen chains of about 2,300 flip-flops are stitched after the first global
placement. The ports are buffered with the ``scan_en`` case value lifted, and
placement ends with the check of ``scripts/check_port_buffers.tcl``: each
input port net with loads, clocks aside, drives exactly one buffer or
inverter. Port buffering and repair skip clock nets, so ``core_clk`` is
checked by the same script after the tree, where it must drive the trunk's
first buffer alone. In shift, ``scan_en`` is an input of the shift budget
with no case value, and its hold is repaired as in ``cme``.
