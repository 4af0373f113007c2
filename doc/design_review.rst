Jeonju-CME design review
========================

The plan was reviewed against the requirements alone before any design
work, by working concrete cases through it step by step: the data flow cycle
by cycle, the resets in every order, the clock and power plans, the timing
budgets across the block boundary and the corners, and the macro count
against the floorplan. Every budget in the plan was recomputed. Only faults that were
shown with a failing case are listed. The plan and the interface were then
changed. A second reading of the revised plan against the requirements gave
C1 to C4, each with its failing case; their tests were then run on the
design. The plan's section on the eight-run block ``cme8`` was read the same
way, which gave D1 to D4.

Runs named ``test=...`` are runs of the top-level testbench, all of which
pass on the RTL. Sign-off checks named here passed in the whole sign-offs of
runs 015, 037 and 040.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - When one run supplies most records, its prefetch buffer needs a write
       and a read in the same cycle. A single-port macro gives one, so the
       tree drops to half rate.
     - high
     - Runs ``2i`` and ``2i+1`` share two prefetch macros, with slots
       interleaved by parity. A read takes its macro's port and a write waits
       in a holding register. ``RUNS`` must be even. The interface states the
       32-cycle return latency under which full rate holds.
     - ``test=workload`` with balanced jobs of 6 (full fan-in) and of 2 runs and a job
       skewed 1:10 (figure ``tree_records_per_kcycle``)
   * - R2
     - The engine registers use a synchronous reset behind clock gates that
       are closed at reset. They never see the reset, and the first job hangs.
     - high
     - Reset forces every clock gate open. The job intake and the root enable
       logic are on the ungated branch.
     - Four-state reset simulation on the RTL and on the placed and final
       netlists (runs 003, 012 and 015), gate-level reset from a random start
       state (sign-off gatesim, run 015), ``test=reset_core`` under
       backpressure, ``test=idle`` (first job after idle)
   * - R3
     - The ``reg_clk`` phase flip-flop is cleared by the register reset, so a
       register reset alone stops ``reg_clk`` or runs it at 1.0 GHz.
     - high
     - The phase flip-flop and the read epoch are reset only while both
       resets are asserted.
     - ``test=reset_reg`` with the ``axi_phase`` assertion
   * - R4
     - A core reset in the middle of a block or a descriptor leaves the
       receiver out of step with the write and descriptor streams.
     - high
     - Every descriptor carries ``desc_kind``, a rebuilt block has exactly
       one descriptor, the write stream marks ``wr_first`` and ``wr_last``,
       and the reset descriptor is the first after a core reset.
     - ``test=reset_core``
   * - R5
     - After a core reset, a retried job with the same tag takes the stale
       returns of the cut job into its buffers.
     - high
     - The read tag carries an epoch, and every stream keeps its own count of
       outstanding beats. Old epochs and excess beats are discarded and
       counted.
     - ``test=returns``
   * - R6
     - A short output block leaves the old contents of its 4 KiB slot
       behind, and a later merge reads them as records.
     - high
     - Pads are all ones, the write path must leave the rest of the block
       erased, and the unpacker drops pad slots.
     - ``test=mixes``, ``test=cases`` (``remerge``)
   * - R7
     - A return that bypasses an empty prefetch buffer overtakes a record of
       the same run that is still in the read path.
     - medium
     - A return never bypasses the buffer while the buffer or its read path
       holds a record of that run.
     - ``test=mixes``
   * - R8
     - A pass marker that closes a short block while the other output buffer
       is still streaming stalls the tree, and its descriptor overtakes the
       rebuilt descriptor of the block before it.
     - medium
     - The packer uses a ring of four 64-slot halves, so the next block opens
       at once, and descriptors leave in the order their blocks close.
     - ``test=mixes``
   * - R9
     - The return port carries one beat a cycle, so time spent on fences,
       pads and the start of a job is never made up. A 16-beat fence burst
       needs 64 bank writes and holds the port for them.
     - medium
     - Fence tables are requested one beat a request and paced to the banks.
       The merge rate is measured over each job's steady window, and the plan
       states the costs outside it.
     - ``test=workload``
   * - R10
     - The 350 ps insertion limit was taken as the nominal budget. With 5 %
       OCV the same tree reaches about 368 ps.
     - high
     - The tree is built to 330 ps nominal (347 ps with OCV). The root
       enable is folded into the leaf gates, and the clock cells are SLVT,
       because LVT cells left the insertion delay 38 ps over.
     - Clock report of the routed design, measured with the late derate:
       332.7 ps from the clock source through the driving cell of the
       constraints, 310.2 ps from the pin (run 040)
   * - R11
     - A column holding all fence banks and both key tables is taller
       than the core.
     - medium
     - The key tables are placed at the bottom of columns W and M, facing each
       other, with the scorer between them.
     - Floorplan check on every placed run (run 003)
   * - R12
     - ``axi_phase`` has a 0.80 ns output budget in a 1.0 ns cycle, which
       leaves 170 ps after uncertainty for the clock path, the flip-flop and
       the route to the pin.
     - low
     - The placement stage puts the phase output flip-flop beside the
       port's buffer at the pin, and a faster threshold voltage is allowed
       on that path.
     - The flip-flop 0.3 um from its pin in the placement report, and the
       setup of the ``axi_phase`` output at SS, +22.8 ps on the flow's
       extraction (run 039) and +48.8 ps in the sign-off (run 040)
   * - C1
     - Both resets asserted together return the epoch to its power-up value
       of 0. Late returns of the cut job then match the epoch of the next
       job.
     - high
     - No request is issued for 1024 cycles after every core reset and every
       return in that window is discarded. The interface bounds every return
       to 1024 cycles, so no beat of the cut job arrives later.
     - ``test=reset_both``
   * - C2
     - Fence requests issued four cycles apart can return back to back, and
       a bank that relies on the spacing loses entries.
     - high
     - ``rd_ret_ready`` is held low while a fence beat waits for its bank.
     - ``test=returns``
   * - C3
     - An asynchronous reset assertion reaches some output registers before
       a clock edge and others after it, which sends a false descriptor.
     - high
     - Reset assertion is synchronized through two flip-flops as well as
       release. The minimum reset length of 8 cycles includes it.
     - ``test=reset_core``, four-state reset simulation on the RTL and the
       placed netlist (run 003)
   * - C4
     - After a core reset with no job queued, the root gate closes before the
       reset descriptor is sent, and stale returns are taken while the engine
       clock is stopped.
     - high
     - Every unit holds the root enable while it has work, including the
       reset descriptor and the drain window. The return-ready register rises
       on a seen return and turns the root enable on, which every engine gate
       takes since the root gate was folded into the leaf gates.
     - ``test=reset_core``
   * - D1
     - The insertion budget of the derivative ``cme8`` was 330 ps nominal,
       counted from the pin. The limit is held from the clock source, through
       the 25 ps BUFx2 driving cell, so a tree built to that budget reaches
       371 ps.
     - high
     - The tree from the pin has (350 - 25) / 1.05 = 309 ps nominal: trunk
       55 ps, distribution 100 ps, gate and leaf 150 ps. Each segment is
       measured at the first tree.
     - clock report of the first tree of ``cme8`` from the source and from
       the pin, with the segment figures (run 030)
   * - D2
     - The placement check that every input port net drives one buffer or
       inverter fails on ``core_clk``, because port buffering and repair skip
       clock nets, so CI would fail on every landing.
     - high
     - The placement check covers non-clock inputs. ``core_clk`` is checked
       after the clock tree, where it must drive the trunk's first buffer
       alone.
     - the placement check, seen to fail on the release 1.0 placement
       database (``scan_en``) and to pass on ``cme8`` (run 029), and the
       clock port check after the tree of ``cme8`` (run 030)
   * - D3
     - CI of ``cme`` alone takes 19 to 26 minutes, and a second configuration
       with every check would double it.
     - low
     - Both configurations get lock, design, bench, placement, the early
       sign-off, the floorplan and scan check and equivalence, side by side.
       Mutants and coverage run once, on ``cme``.
     - CI dry run of the first landing with both configurations (run 032)
   * - D4
     - ``cells`` in the limits of ``cme8`` is 228,000 and the size check
       allows 1.5 times it, a bar of 342,000 synthesized cells.
     - low
     - The limits stay. ``cells`` is twice each level's estimate, as for
       ``cme``, and the plan's size table holds the netlist to the estimate
       of about 114,000 cells.
     - trial synthesis of ``cme8`` with its size by unit against the estimate
       (run 028)
