Jeonju-CME interface
====================

The block ``cme`` is driven by ``core_clk`` (1.0 GHz). Every port but the
AXI4-Lite channels is sampled and driven on the rising edge of ``core_clk``.
The AXI4-Lite channels belong to ``reg_clk``, which is ``core_clk`` divided by
two inside the block. A transfer on a valid/ready port happens at a clock edge
at which both valid and ready are high. ``job_valid`` and ``rd_ret_valid``,
once high, stay high with their data unchanged until accepted. Every output
is driven by a register, and every input is registered before it is used.

Two blocks are built from the same RTL. They differ only in the merge fan-in
``RUNS``, the most runs that one merge job can take, which is 6 in ``cme`` and
8 in ``cme8``. Everything in this document holds for both blocks. Where a
range follows from the fan-in, it is given in terms of ``RUNS``.

Records, blocks and fences
--------------------------

A record is 256 bits.

=========== ================================================================
bits        field
=========== ================================================================
255:128     key, an unsigned number
127:64      value pointer
63:8        sequence number
7:0         type: 0x00 tombstone, 0xFF reserved for pads, any other value a
            live record
=========== ================================================================

Merge order is key ascending, then bits 63:0 descending, so the newest version
of a key comes first. Where two runs hold records with equal key and equal bits
63:0, the record of the lower-numbered run leaves first. A run holds at most
one version of each key.

A slot whose 256 bits are all ones is a pad (the erased state of flash). A
block is 4 KiB, 128 slots in merge order. A short block ends in pad slots.

The fence of block ``j`` is the key prefix (bits 255:192) of its first record.
Block ``j`` covers the prefix interval from fence ``j`` to fence ``j+1``,
both ends included. The last block of a run covers fence ``j`` to the run's
last-key prefix, which the job gives. Two intervals overlap when they share at
least one prefix value, so equal prefixes count as overlapping.

Ports
-----

========================= ===== ===== ========== ======= ================================
port                      dir   width clock      edge    budget (input and output delay)
========================= ===== ===== ========== ======= ================================
``core_clk``              in    1                west
``core_rst_n``            in    1     async      north   bounded by ``set_max_delay``
``reg_rst_n``             in    1     async      north   bounded by ``set_max_delay``
``rd_req_valid``          out   1     core_clk   west    0.40 ns
``rd_req_ready``          in    1     core_clk   west    0.40 ns
``rd_req_data``           out   64    core_clk   west    0.40 ns
``rd_ret_valid``          in    1     core_clk   west    0.40 ns
``rd_ret_ready``          out   1     core_clk   west    0.40 ns
``rd_ret_data``           in    256   core_clk   west    0.40 ns
``rd_ret_tag``            in    8     core_clk   west    0.40 ns
``wr_valid``              out   1     core_clk   east    0.50 ns
``wr_ready``              in    1     core_clk   east    0.50 ns
``wr_data``               out   256   core_clk   east    0.50 ns
``wr_first``              out   1     core_clk   east    0.50 ns
``wr_last``               out   1     core_clk   east    0.50 ns
``desc_valid``            out   1     core_clk   east    0.50 ns
``desc_ready``            in    1     core_clk   east    0.50 ns
``desc_data``             out   64    core_clk   east    0.50 ns
``desc_kind``             out   2     core_clk   east    0.50 ns
``job_valid``             in    1     core_clk   north   0.55 ns
``job_ready``             out   1     core_clk   north   0.55 ns
``job_data``              in    128   core_clk   north   0.55 ns
``axi_awvalid``           in    1     reg_clk    north   0.80 ns
``axi_awready``           out   1     reg_clk    north   0.80 ns
``axi_awaddr``            in    12    reg_clk    north   0.80 ns
``axi_wvalid``            in    1     reg_clk    north   0.80 ns
``axi_wready``            out   1     reg_clk    north   0.80 ns
``axi_wdata``             in    32    reg_clk    north   0.80 ns
``axi_wstrb``             in    4     reg_clk    north   0.80 ns
``axi_bvalid``            out   1     reg_clk    north   0.80 ns
``axi_bready``            in    1     reg_clk    north   0.80 ns
``axi_bresp``             out   2     reg_clk    north   0.80 ns
``axi_arvalid``           in    1     reg_clk    north   0.80 ns
``axi_arready``           out   1     reg_clk    north   0.80 ns
``axi_araddr``            in    12    reg_clk    north   0.80 ns
``axi_rvalid``            out   1     reg_clk    north   0.80 ns
``axi_rready``            in    1     reg_clk    north   0.80 ns
``axi_rdata``             out   32    reg_clk    north   0.80 ns
``axi_rresp``             out   2     reg_clk    north   0.80 ns
``axi_phase``             out   1     core_clk   north   0.80 ns
``scan_en``               in    1     core_clk   south   4.0 ns in shift
``scan_in``               in    16    core_clk   south   4.0 ns in shift
``scan_out``              out   16    core_clk   south   4.0 ns in shift
========================= ===== ===== ========== ======= ================================

Budgets count from the mean clock arrival at the block's registers.
``scan_en`` is held low in functional operation.

Clocks and ``axi_phase``
~~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` is ``core_clk`` through a clock gate that opens every second cycle,
so every ``reg_clk`` edge is a ``core_clk`` edge and the period is 2.0 ns.
``axi_phase`` is high in exactly the ``core_clk`` cycles that end with a
``reg_clk`` edge. An AXI4-Lite master clocked by ``core_clk`` samples and
changes the AXI inputs only at the edge that ends a cycle in which
``axi_phase`` is high. While both resets are asserted together, ``reg_clk``
follows ``core_clk`` at 1.0 GHz and ``axi_phase`` is held high; in every other
state, including either reset alone, the ``reg_clk`` period is 2.0 ns.

Job queue
---------

Firmware sends 128-bit job beats. Bits 127:124 of every beat give its kind.
Address fields are byte addresses of 32-byte beats; their bits 4:0 are
ignored. Bits not listed are reserved, sent as zero and ignored.

============== ==== ==========================================================
beat           kind fields
============== ==== ==========================================================
merge header   1    123:120 run count (1 to ``RUNS``), 119:112 job tag, 104
                    bottom level
run address    2    122:120 run index, 112:104 block count (1 to 256),
                    95:48 fence table address, 47:0 first block address
run last key   3    122:120 run index, 63:0 last-key prefix of the run
score header   4    119:112 job tag, 110:104 candidate count (1 to 64),
                    102:96 next-level count (0 to 64), 95:48 candidate table
                    address, 47:0 next-level table address
============== ==== ==========================================================

A merge job is a merge header followed, for each run ``r`` from 0 to the run
count less one, by a run address beat and a run last key beat, both with run
index ``r``. A score job is one score header.

``job_ready`` is high when the block can take a beat. The intake checks each
beat from its registered copy, so ``job_ready`` is low in the cycle after
every beat it takes, and a beat is taken at most every second cycle. The
intake takes the beats of one job and then holds ``job_ready`` low until that
job's job-end descriptor has been accepted on the descriptor port. Between
jobs, ``job_ready`` follows ``CTRL.JOB_ENABLE`` one ``core_clk`` cycle late, so
a header can still be taken at the ``core_clk`` edge after a write of 0 takes
effect. ``job_ready`` is low while the core is in reset. A beat may be
offered in the first cycle after reset ends.

Malformed beats
~~~~~~~~~~~~~~~

* Between jobs, a beat whose kind is not a header (1 or 4) is discarded and
  counted in ``MALFORMED_BEATS``. It produces no descriptor and does not set
  ``EVENTS.MALFORMED``. Beats left over
  from a job that a reset cut are discarded this way.
* A merge header with run count 0 or above ``RUNS`` is malformed. In ``cme``
  that is a run count of 0 or 7 to 15, and in ``cme8`` a run count of 0 or 9
  to 15.
* A score header with candidate count 0 or above 64 or next-level count above
  64 is malformed.
* Inside a merge job, a beat with the wrong kind, the wrong run index, or a
  block count of 0 or above 256 is malformed.

A malformed header or beat is discarded, counted in ``MALFORMED_BEATS``, sets
``EVENTS.MALFORMED``, and ends the job at once: no read is issued, and a
job-end descriptor with the malformed flag is sent. Its tag is bits 119:112
of the job's header beat as sent, also when the header itself is malformed.
Its type bit follows the header's kind, and its result fields are zero.
The intake then waits for a header again.

Read requests
-------------

``rd_req_data`` carries one request.

======= ======================================================================
bits    field
======= ======================================================================
63:56   tag: 63:61 epoch, 60:56 stream
55:52   beat count less one (1 to 16 beats)
51:48   zero
47:0    byte address of the first beat, bits 4:0 zero
======= ======================================================================

=========== =========== =========== ==========================================
stream      ``cme``     ``cme8``    use
=========== =========== =========== ==========================================
``r``       0 to 5      0 to 7      record blocks of run ``r``
``8 + r``   8 to 13     8 to 15     fence table of run ``r``
16          16          16          candidate key table (this level)
17          17          17          next-level key table
=========== =========== =========== ==========================================

Any other stream is unused, for example streams 6, 7, 14 and 15 in ``cme``.

Block ``j`` of run ``r`` lies at the run's first block address plus
``4096 * j`` and is fetched as 16 requests of 8 beats. Fence entry ``i`` lies
at the fence table address plus ``8 * i``. Fence beat ``k`` holds entries
``4k`` to ``4k+3``, entry ``4k+n`` in bits ``64n+63:64n``. Fence tables are
requested one beat a request, beats 0 to ``ceil(blocks / 4) - 1``. A key table
entry is one beat per file, file ``i`` at the table address plus ``32 * i``,
min key in bits 127:0 and max key in bits 255:128; tables are requested in
requests of up to 16 beats.

A request stays on the port unchanged until it is accepted, and requests
leave at most one every second cycle. The epoch advances at the start of every
well-formed job, after its last beat is taken, and at every core reset; a
malformed job does not advance it. After any
reset of the core the block issues no read request for 1024 ``core_clk``
cycles (the drain window), and every return beat offered in that time is
accepted and discarded. A merge or score job offers its first read request
within 16 ``core_clk`` cycles after its last job beat is taken, or after the
drain window ends when that beat was taken inside the window.

Read returns
------------

Every beat of a request is returned once, with the request's tag. Beats of one
stream return in request order; beats of different streams may interleave in
any order. The interface requires every beat to be offered within 1024
``core_clk`` cycles of its request, not counting cycles in which
``rd_ret_ready`` is low.

A return beat is accepted when ``rd_ret_valid`` and ``rd_ret_ready`` are high.
An accepted beat is discarded, and counted, when:

* its epoch differs from the current epoch (``STALE_BEATS``, ``EVENTS.STALE``);
* its stream has no beat outstanding, or is unused in the block
  (``EXCESS_BEATS``, ``EVENTS.EXCESS``).

A beat with an old epoch counts only as stale. After a power-up reset the
epoch is 0 again, so beats of a cut job that carry epoch 0 count as excess.

A fence beat is stored in four cycles. ``rd_ret_ready`` goes low while a fence
beat waits for its run's fence bank, so fence entries are stored whatever the
spacing of the returns. ``rd_ret_ready`` also goes low when a run's prefetch
buffer cannot take a beat at once, and while the engine's clock is stopped;
the interface allows it to go low in any cycle.

Full rate holds when requests are served in order, with the first beat of
each at most 32 cycles after its request is accepted or after the last beat
of the request before it, whichever is later, and the beats of a request on
consecutive cycles; when ``rd_req_ready``, ``wr_ready`` and ``desc_ready``
stay high; when every fetched block is full (128 records, no pad); and when
no run has more than six passed blocks in a row between two fetched blocks.

Write stream
------------

``wr_data`` carries one record a beat. ``wr_first`` marks the first record of
a rebuilt block and ``wr_last`` its last; a block of one record has both. The
stream carries only the block's records, 1 to 128 of them. The interface
requires the write path to leave the rest of the 4 KiB block erased (all ones),
so that a later merge reads those slots as pads.

A valid beat stays on the port unchanged until it is accepted. After a core
reset the write stream restarts with a first beat; a receiver drops any block
that the reset cut.

Block descriptors
-----------------

========== ============ =======================================================
desc_kind  descriptor   desc_data
========== ============ =======================================================
0          rebuilt      63:0 fence (key prefix of the block's first record)
1          passed       10:8 run, 7:0 block index, other bits zero
2          job end      see below
3          reset        zero
========== ============ =======================================================

Descriptors leave in the order their blocks close. The ``n``-th rebuilt
descriptor of a job belongs to the ``n``-th block of that job on the write
stream; the two ports are independent, and either may lead. The job-end
descriptor follows every block descriptor of its job. It can be accepted
before the job's last write beats, so ``STATUS.BUSY`` clear and
``EVENTS.DONE`` do not mean that the write stream is done, and a core reset
then cuts the job's last block, whose rebuilt descriptor has already left.
The write stream has carried the whole job once ``RECORDS_OUT`` has grown by
the job-end descriptor's record count. The first descriptor
after a core reset is the reset descriptor; it is sent even when no job was
running. A valid descriptor stays on the port unchanged until accepted.

Job-end data:

======= ======================================================================
bits    field
======= ======================================================================
63:56   job tag
55      job type: 0 merge, 1 score
54      malformed
53      order error seen in a run of this job
31:0    merge: records on the write stream for this job
14:8    score: overlap count of the chosen candidate
5:0     score: index of the chosen candidate
======= ======================================================================

Other bits are zero.

Merge job
---------

The engine loads every run's fence table, then walks each run's blocks in
order. A block passes when the job is not bottom level and its prefix interval
overlaps the prefix range of no other run of the job (from that run's fence 0
to its last-key prefix). With one run, every block of a job that is not bottom
level passes. Every other block is fetched.

The records of the job leave in merge order, with these changes:

* Pad slots are dropped.
* A record that is not after the previous record kept from its own run in
  merge order is dropped, counted in ``ORDER_ERRORS`` and sets ``EVENTS.ORDER`` and the
  job-end order flag.
* A record whose key equals the key of the record that left before it (among
  records, after the steps above) is a shadowed version and is dropped.
* In a bottom-level job, tombstones are dropped. A dropped tombstone still
  counts as the last key, so older versions of that key are dropped too.

Dropped shadowed records and tombstones are counted in ``RECORDS_DROPPED``.

The remaining records fill output blocks of 128 records. A passed block closes
the open block early, when it holds any record, and then sends its passed
descriptor. The end of the job closes the open block when it holds any
record. A job with no record on the write stream sends only its passed
descriptors and the job-end descriptor.

Score job
---------

The engine loads the candidate table and the next-level table. For each
candidate ``c`` it counts the next-level files ``f`` with
``min(c) <= max(f)`` and ``min(f) <= max(c)`` (keys as unsigned numbers,
closed ranges). It chooses the candidate with the lowest count, the lowest
index among equals, writes it to ``SCORE`` and sends it in the job-end
descriptor. A malformed score job leaves ``SCORE`` unchanged.

Registers
---------

AXI4-Lite, 32-bit data, 12-bit byte address, word aligned (address bits 1:0
are ignored). The block takes one write and one read at a time. ``axi_awready``
and ``axi_wready`` each fall after their own channel's transfer, and both rise
again after the write response is accepted. ``axi_arready`` falls after a read
address is taken and rises after the read data is accepted. Address and data
of a write may arrive in either order. A write honours ``axi_wstrb`` for each
byte and takes effect at the ``reg_clk`` edge that raises ``axi_bvalid``. An
unmapped address returns ``SLVERR`` (2), with read data zero, and the write
does nothing. Mapped addresses return ``OKAY`` (0); a write to a read-only
register changes nothing.

======= =================== ====== ============ ==================================
offset  name                access reset        contents
======= =================== ====== ============ ==================================
0x000   ``ID``              RO     see below    31:8 0x434D45 ("CME"); 7:4
                                                fan-in above six (``RUNS - 6``);
                                                3:0 register map version (1)
0x004   ``CTRL``            RW     0x00000001   0 ``JOB_ENABLE``; 1 ``COUNTER_CLEAR``
                                                (write 1 clears every counter,
                                                reads 0)
0x008   ``STATUS``          RO     0x00000000   0 ``BUSY`` (a job taken and its
                                                job-end descriptor not yet
                                                accepted); 15:8 tag of the last
                                                job taken
0x00C   ``EVENTS``          RW1C   0x00000000   0 ``DONE`` (a job-end descriptor
                                                was accepted); 1 ``MALFORMED``;
                                                2 ``STALE``; 3 ``EXCESS``;
                                                4 ``ORDER``
0x010   ``JOBS``            RO     0            job-end descriptors accepted
0x014   ``RECORDS_IN``      RO     0            records leaving the merge tree
0x018   ``RECORDS_OUT``     RO     0            records sent on the write stream
0x01C   ``RECORDS_DROPPED`` RO     0            shadowed records and tombstones
                                                dropped
0x020   ``BLOCKS_PASSED``   RO     0            passed descriptors sent
0x024   ``BLOCKS_FETCHED``  RO     0            blocks fetched
0x028   ``BLOCKS_WRITTEN``  RO     0            rebuilt descriptors sent
0x02C   ``STALE_BEATS``     RO     0            return beats with an old epoch
0x030   ``EXCESS_BEATS``    RO     0            return beats not asked for
0x034   ``MALFORMED_BEATS`` RO     0            job beats discarded
0x038   ``ORDER_ERRORS``    RO     0            records dropped out of order
0x040   ``SCORE``           RO     0x00000000   31 valid; 14:8 count; 5:0 index
                                                of the last score job
======= =================== ====== ============ ==================================

Bits not listed read as 0. ``ID`` reads 0x434D4501 in ``cme`` and 0x434D4521
in ``cme8``, and firmware tells the two blocks apart by it. A job is taken,
for ``STATUS.BUSY`` and the tag, with its header beat, and malformed jobs
count. An ``EVENTS`` bit is set within three ``core_clk`` cycles of its event.

Counters are 32 bits and wrap. A counter is the engine's state: it is cleared
by a core reset and by ``CTRL.COUNTER_CLEAR``, and not by a register reset
alone. ``RECORDS_IN``, ``RECORDS_DROPPED``, ``BLOCKS_FETCHED`` and
``ORDER_ERRORS`` are defined only between jobs. The other registers but
``STATUS`` are cleared by a register reset and keep their values through a
core reset alone. ``STATUS.BUSY`` is cleared by a core reset and kept through
a register reset; the tag is cleared by a register reset, stays 0 for a job
taken while the register reset is asserted, and is kept through a core reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A read and a write of one register taken at the same ``reg_clk`` edge: the
  read returns the value from before the write.
* A read taken at the ``reg_clk`` edge at which a write of the same register
  takes effect returns the written value.
* A counter read while it counts returns its value at the ``reg_clk`` edge
  that takes the read address, give or take one ``core_clk`` cycle of counts.
* A counter cleared while it counts: the clear wins, and the count of that
  cycle is lost.
* An ``EVENTS`` bit cleared at the edge at which a new event sets it stays
  set.
* A job offered while one runs waits, with ``job_ready`` low, until the
  running job's job-end descriptor is accepted.
* Returns for several streams may arrive in any order; each stream keeps its
  own count and order.
* Backpressure on ``wr_ready`` or ``desc_ready`` stalls the merge as far back
  as the return port; no beat or descriptor is lost or repeated. The two
  output ports are independent of each other.
* A score job and a merge job never overlap, because the intake takes one job
  at a time.

Resets
------

Both resets are active low and may be asserted and released at any time,
asynchronously to ``core_clk``. ``core_clk`` must run while a reset is
asserted. Each is synchronized on ``core_clk`` through two flip-flops, for
assertion as well as release, so every register sees a reset at one clock
edge. A change of either reset pin reaches the registers at the third
``core_clk`` edge after it, and the register block at the first ``reg_clk``
edge from there; until then the ports behave as before. The minimum
assertion is 8 ``core_clk`` cycles for each reset, and 8
cycles of overlap for both together.

=================== ===========================================================
reset               effect
=================== ===========================================================
``core_rst_n``      Ends any job. Clears the engine, its counters and every
alone               output port. Advances the read epoch. After release:
                    ``job_ready`` may rise in the first cycle; the reset
                    descriptor is the first descriptor; no read request
                    leaves during the 1024-cycle drain window; returns of the
                    cut job are accepted and discarded as stale or excess.
                    ``reg_clk`` and the registers are unaffected.
``reg_rst_n``       Returns ``CTRL``, ``EVENTS``, ``SCORE``, the ``STATUS`` tag
alone               and the AXI4-Lite channels to reset values; an access in
                    progress is lost.
                    A running job keeps running. ``reg_clk`` keeps its 2.0 ns
                    period. The AXI channels' readies rise at the second
                    ``reg_clk`` edge after ``reg_rst_n`` rises, and an access
                    offered at once is taken at the third.
both together       Both of the above, and also returns the read epoch to 0
                    and the ``reg_clk`` phase to its start: after a power-up
                    reset, ``reg_clk`` has an edge at the third ``core_clk``
                    edge after the first of the two pins rises, and at every
                    second edge from there. The AXI readies rise at the
                    first ``reg_clk`` edge from the third ``core_clk`` edge
                    after ``reg_rst_n`` rises (the third ``core_clk`` edge
                    when both pins rise together), in place of the count
                    above, which holds only while ``reg_clk`` keeps its
                    period. This is the power-up reset.
=================== ===========================================================

No port accepts a transfer while the logic behind it is in reset:
``job_ready`` and ``rd_ret_ready`` are low during a core reset, and
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low during a register
reset. Outputs ``rd_req_valid``, ``wr_valid`` and ``desc_valid`` are low during
a core reset, ``axi_bvalid`` and ``axi_rvalid`` during a register reset.
