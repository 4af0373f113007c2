Jeonju-CME release notes
========================

Each release of the ``cme`` hard block: the commit it is named by, what
changed from the release before, the runs that built and signed it off, and
what it closed. Figures name the run records in ``runs/`` that made them.
The README gives the current release and its targets.

.. contents::
   :local:

Release 1.4
-----------

Commit
   ``cc2077d``; the flow of the layout is that of ``0a056bd``.

Change
   The RTL is that of release 1.3. The block is laid out again by a mended
   flow:

   - every stage after the tree reads the constraints once the wires are
     loaded, so the register from which the port budgets count is the one
     that the sign-off uses, and hold repair times the port paths as the
     sign-off does,
   - the ``scan_out`` gates stand beside their port buffers and take
     ``scan_en`` from its port buffer, and the ``scan_en`` hold stage
     delays their ``scan_en`` inputs,
   - the leakage recovery takes a batch back only when it lowers the worst
     setup slack under 15 ps or under the routed slack, whichever is less,
   - the route stage calls the router a second time when markers remain,
     and each stage deletes its extracted wires before extracting again,
   - each hand-off model is written from a design linked to its own
     corner's libraries and carries the minimum period of the register
     paths.

   The outline, the pins, the floorplan and the global placement are those
   of release 1.3. ``signoff/cme.toml`` holds hold slack to at least 10 ps
   as a goal.

Sign-off
   ``signoff/cme.toml`` includes the locked limits. ``make signoff`` runs it
   with the release bars, and the own checks on the final database.

Runs
   - Run 039: the causes of the port hold, the hand-off items and the
     ``cme8`` figures, the goal failing on the release 1.3 database at
     +8.7 ps, and the own checks of the new layouts of ``cme`` and
     ``cme8``.
   - Run 040: ``make signoff SIGNOFF_BARS= SIGNOFF_ARGS=--record`` in a
     clean clone of ``bb170d2`` with an empty build folder rebuilt the
     layout (final DEF ``8b49740b...``) and gave ``SIGNOFF PASS cme: 28 passed`` with its record written; setup +19.7 ps
     at SS, hold +12.9 ps at FF, drop 2.78 %, 62,335 stock markers.
     Every own check passed, the hand-off check included.
   - Run 041, the release run: ``make signoff`` from a clean clone of
     ``cc2077d`` with an empty build folder rebuilt the same final DEF and
     gave ``SIGNOFF PASS cme: 29 passed`` with ``release: true``, nothing
     unrun and the record's 20 figures within it. Every own check passed.

Closed
   Hold at FF on the ``rd_ret_data`` input paths (now +15.6 ps at worst), the
   hand-off model's minimum period, the hand-off check on the fast model's
   arcs, and ``cme8``'s ``scan_en`` to ``scan_out`` setup.

Open
   The grid stage reroutes without timing. ``cme8``'s insertion delay,
   whose tree follows the placement.

Release 1.3
-----------

Commit
   ``28fb939``; the flow of the layout is that of ``ba7e0db``.

Change
   The reader loads its read request port register only while the port is
   empty, so a taken request leaves ``rd_req_valid`` low for the next cycle
   and requests leave at most one every second cycle whatever
   ``rd_req_ready`` did before (``rtl/cme_reader.sv``). The testbench fails
   on two requests accepted at consecutive edges, and ``test=backpressure``
   holds ``rd_req_ready`` low under record-block requests.

   The block is laid out again from the RTL rather than by an ECO. The flow
   differs from that of release 1.0 in these steps:

   - the ports are buffered with the ``scan_en`` case value lifted, and
     placement and the tree stage check that each input port drives one
     buffer,
   - placement puts the ``axi_phase`` flip-flop beside its pin,
   - a stage after the tree puts delays ahead of the ``scan_en`` enables
     under 35 ps of hold in shift,
   - the tree's leaf clusters hold 32 sinks within 60 um,
   - the ECO stage gives setup slack above 15 ps back to leakage by
     threshold swaps before hold repair,
   - the grid via redraw of release 1.1 is the flow's last stage.

   The outline is that of release 1.0, frozen. Five pins moved along their
   edge: ``axi_phase``, ``core_rst_n`` and ``reg_rst_n`` on the north edge,
   ``scan_en`` and ``scan_out`` on the south edge; the integration notes give
   the positions. ``signoff/cme.toml`` judges
   the final layout with no case value on ``scan_en`` in shift. The own
   checks add the SLVT and hold-buffer shares, and idle power is judged at
   SS. The ECO scripts of releases 1.1 and 1.2 leave the build and run at
   commit ``67948d5``.

Sign-off
   ``signoff/cme.toml`` includes the locked limits. ``make signoff`` runs it
   with the release bars, and the own checks on the final database.

Runs
   - Run 036: the test of the mend, the trials of the tree and of the
     leakage recovery, and a first whole sign-off of an earlier layout,
     which passed with +3.0 ps of hold at FF on ``scan_en`` and was not
     taken.
   - Run 037: the whole sign-off with ``--record`` at ``ba7e0db`` gave
     ``SIGNOFF PASS cme: 28 passed`` and wrote the record; setup +23.5 ps at
     SS, hold +8.7 ps at FF, drop 2.78 %, 61,801 stock markers. Every own
     check passed but the hand-off check, whose slow model gives a minimum
     period 0.12 ps above flat timing, against 0.1 ps.
   - Run 038, the release run: ``make signoff`` from a clean clone of
     ``28fb939`` with an empty build folder rebuilt the final DEF of run 037
     (``01353eb7...``) and gave ``SIGNOFF PASS cme: 28 passed`` with
     ``release: true``, nothing unrun and the record's 20 figures within it.
     The lock check found nothing to compare in the clone and was not
     applicable. ``make signoff`` ended in FAIL on the same hand-off item.

Closed
   Read requests two cycles apart after a stall; idle power judged at SS;
   own checks that fail on the SLVT and hold-buffer shares; the
   ``axi_phase`` flip-flop placed at its pin; the port fix of the plan's
   scan section in the layout.

Open
   Hold at FF on five ``rd_ret_data`` input paths is +8.7 to +10.0 ps, under
   the plan's +10 ps for the chip's flat timing; the slow model's minimum
   period is 0.12 ps from flat timing against the hand-off check's 0.1 ps.
   Both stand in the pending list.

Release 1.2
-----------

Commit
   ``4a47f0a``.

Change
   A metal-only ECO on the final database of release 1.1,
   ``eco/scan_en.tcl`` (``make scan-en-eco``, database in
   ``build/eco_scan/``). In releases 1.0 and 1.1 the ``scan_en`` port net
   drove the first inverter of its buffer tree and, beside it, one scan
   flip-flop enable, ``u_scorer.next_range[4]/SE``. The ECO moves that enable
   onto ``net856``, a net of the tree with the true polarity 0.58 um from it,
   chosen by a query of the start at SS, TT and FF, and routes again the
   port net and ``net856`` and no other net, adding no M5 to M6 via. No cell
   is added, removed, resized or moved, and the RTL, placement and base
   layers are those of release 1.1. The port net now drives the tree's first
   inverter alone.

   The shift constraints no longer hold ``scan_en`` at 1: it is an input of
   the shift budget, timed to every scan flip-flop enable and clock-gate
   test enable. The case value moved, with its reason, into
   ``constraints/cme_shift_case.sdc``, which only the configurations of
   releases 1.0 and 1.1 add to their shift mode. The hand-off views of 1.2
   carry the shift constraints without it.

   The plan's scan section records the cause with the flow change that would
   prevent it in the next full layout; the 1.0 flow scripts are unchanged,
   so the flow still rebuilds the databases of releases 1.0 and 1.1.

Sign-off
   ``signoff/cme_scan.toml`` includes the locked limits. Its ``[frozen]``
   table holds the ECO database to the final DEF of release 1.1: logic,
   placement, base layers, clock tree, pins, pin order and outline, and the
   wires of M8, M9, V7 and V8. Its goals are no more stock design rule
   markers than release 1.1 in the same draw (64,593) and no cell added,
   removed, resized or moved. ``make signoff`` judges this layout.

Runs
   - Run 023: the cause, read from the stage databases of release 1.0; the
     ECO's query and first trial (A, the nets routed on M2 to M7);
     ``scan_en`` timed at SS, TT and FF before and after; a partial sign-off.
   - Run 024: the whole sign-off of trial A with ``--record`` passed every
     check but the goals: two stock V5.M6 markers more than release 1.1, on
     the port net's new M5 to M6 vias. Its figures were not kept as a record.
   - Run 025: trial B, with no new M5 to M6 via; the whole sign-off with
     ``--record`` at commit ``ad2e2df`` gave ``SIGNOFF PASS cme_scan: 29
     passed``, with the frozen check and every goal passing (64,593 stock
     markers, the figure of release 1.1) and 2 nets routed again, and wrote
     the record of ``cme_scan``.
   - Run 026, the release run: ``make signoff`` from a clean clone of
     ``4a47f0a`` with an empty build folder rebuilt the final DEF of release
     1.0 (``7d552b47...``), the grid ECO of release 1.1 (``5d087c60...``) and
     the ``scan_en`` ECO (``903fbcdc...``, as run 025), and gave ``SIGNOFF
     PASS cme_scan: 30 passed`` with ``release: true``, nothing open, the
     frozen check and every goal passing, and every figure equal to its
     record; every own check, the scan shift simulation on the 1.2 netlist
     among them, and the hand-off check passed, in 159 minutes. The abstract
     differs from that of release 1.1 on M4 and M5 only.
   - Run 027: the design rule draws of the release 1.0 seeds on the 1.2
     layout: with the release run's draw, fourteen draws (seeds 1 to 13),
     0 judged markers in each, over the same 473 of the die's 784 windows as
     release 1.0. In every draw that release 1.1 also ran, the markers are
     those of 1.1 line for line. Over the same windows, the stock markers
     fell from 297,420 in release 1.0 to 172,961 (454 windows of the release
     run's draw and seeds 1 to 10), all of the difference on the layers that
     the grid ECO changed.

Closed
   ``scan_en`` behind its buffer tree, timed in shift as an input of the
   shift budget with no case value, with the port buffer rule passing; the
   test controller's conditions on ``scan_en`` that releases 1.0 and 1.1
   left to the chip; the cause of the miss and the flow fix for the next full
   layout, in the plan's scan section.

Found after the release
   A bottom-level job in which every run but one refills at once loses 1 to
   9 cycles of full rate, although it meets every condition under which the
   interface promises full rate (run 035, ``make full-rate-refill``). The
   RTL of every release has it. It stands in the pending list as
   ``full_rate_refill``.

   After ``rd_req_ready`` had held a read request low, the reader offered
   the next request at once, so two requests were accepted at consecutive
   edges, against the interface's one every second cycle. The RTL of
   releases 1.0 to 1.2 has it; release 1.3 mends it.

Release 1.1
-----------

Commit
   ``32da128``.

Change
   A metal-only ECO on the final database of release 1.0: ``eco/grid.tcl``
   (``make grid-eco``, database in ``build/eco/``) redraws the supply grid's
   vias so that every cut meets the kit's via width rules, cuts the M6 supply
   straps into segments that end on their V5 cuts, and routes again the 1,549
   signal nets near the new shapes. No cell is added, removed, resized or
   moved; the base layers, pins and outline are those of release 1.0, and the
   RTL is unchanged. The plan's power grid section derives the new vias, and
   run 020 records the three trials that led to them. Beside the ECO, its
   sign-off configuration and its make targets, the only change from 1.0 was
   a written reason in the shift constraints for holding ``scan_en`` at 1.

Sign-off
   ``signoff/cme_eco.toml`` includes the same locked limits as
   ``signoff/cme.toml``. Its ``[frozen]`` table holds the ECO database to the
   final DEF of release 1.0: netlist, placement, base layers, clock tree,
   pins, pin order and outline, and the wires of M8, M9, V7 and V8. Its goals
   are fewer stock design rule markers than release 1.0 in the same draw
   (108,347) and no cell added, removed, resized or moved. ``make
   signoff-1.1`` judges this layout again.

Runs
   - Run 020: three grid ECO trials, judged on the release run's draw of
     release 1.0 (stock markers from 108,347 to 64,593, none judged; drop
     2.80 %), and ``scan_en`` timed in shift with its one hold miss.
   - Run 021: ``make signoff SIGNOFF_BARS= SIGNOFF_ARGS=--record`` at commit
     ``0d466df`` wrote the record of ``cme_eco`` (``SIGNOFF PASS cme_eco: 29
     passed``), since the sign-off refuses ``--record`` beside the release
     bars.
   - Run 022, the release run: ``make signoff`` from a clean clone of
     ``32da128`` with an empty build folder rebuilt release 1.0 with the same
     final DEF (``7d552b47...``), applied the ECO (the same DEF as run 021,
     byte for byte), and gave ``SIGNOFF PASS cme_eco: 30 passed`` with
     ``release: true``, nothing open, the frozen check and every goal passing,
     and every figure equal to its record; every own check and the hand-off
     check passed, in 121 minutes. Seven more design rule draws (seeds 1 to
     7) followed, each with 0 judged markers; with the release run's draw and
     seeds 11 and 12 they cover 449 of the die's 784 windows.
   - The commits from ``0d466df`` to ``32da128`` change run records,
     documents, the tools notes and one ``Makefile`` comment, and add the
     record; no input of a layout stage, the ECO or the configuration changed.

Closed
   The markers of V2.M3, V4.M5, V6.M7 and of V5.M6 on the supply grid's
   vias, 44,110 in the release run's draw of release 1.0 and none in release
   1.1; the grid ECO as a scripted stage with its own sign-off configuration;
   the release run with the release bars and the record check, from a clean
   clone; ``scan_en`` timed in shift as an input of the shift budget, with its
   one miss recorded (release 1.2 mends it); the 15 compare points of the
   rtl check that rest on random cycles, stated in the integration notes.

Release 1.0
-----------

Commit
   ``f493054``.

Change
   The first signed-off layout: the frozen RTL (commit ``d00e384``) and with
   it the outline, die and core 270.216 x 270.270 um (73,031 um2, against the
   die area goal of at most 73,032 um2), which 54 % utilization of the
   scan-inserted netlist gives (the plan's floorplan section derives it).
   From the freeze on, an RTL change needs a reason from a report, a review
   or a failing test.

Sign-off
   ``signoff/cme.toml`` (``make signoff-1.0``).

Runs
   - Run 015: the hold ECO on the routed database, the drop on the frozen
     outline and the hand-off views (commit ``69fc68d``).
   - Run 016: a first release run that did not finish in its session.
   - Run 017, the release run: ``make signoff SIGNOFF_ARGS=--release`` from a
     clean clone of ``f493054`` with an empty build folder gave ``SIGNOFF PASS
     cme: 29 passed`` with the release bars and nothing open, passed every own
     check, wrote the hand-off views and passed their check, in 147 minutes.
     It rebuilt the layout of run 015 with the same final DEF, the same
     hand-off views byte for byte and the same figures.
   - Run 018: eleven design rule draws, 454 of 784 windows, 0 judged.
   - Run 019: on a new build machine with an empty cache, the committed files
     rebuilt the same final DEF and the release run passed again with the same
     figures; three more draws brought the union to 473 of 784 windows over
     fourteen draws (the release run's draw and seeds 1 to 13).

Closed
   The planned size, corrected to the frozen netlist with a table by unit in
   the plan; the drop analysed on a bump array derived from the frozen
   outline; hold at FF raised to +12.7 ps by a hold ECO on the routed
   database, for chip-level flat timing; insertion delay from the pin beside
   the figure from the source; coverage in CI; ``make signoff`` failing on any
   verdict but ``SIGNOFF PASS``; the hand-off views, built and checked by
   ``make signoff``; the integration notes.
