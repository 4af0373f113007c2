Jeonju-CME integration notes
============================

Jeonju-CME (``cme``) is the compaction merge engine of the key-value SSD
controller, delivered to the chip as one hard block. It was implemented as
one flat ASAP7 level at 1.0 GHz, and ``make signoff`` gave SIGNOFF PASS with
every own check passing (run 040). The layout holds 123,983
placed cells (tap and filler cells aside) and 18 SRAM macros in a square
outline. Release 1.4 is the current release, and this document describes its
views. It was laid out from the RTL of release 1.3 by the flow of commit
``0a056bd``, signed off by the whole sign-off of run 040, which rebuilt it
in a clean clone of commit ``bb170d2`` and wrote its record, and released by
run 041 from a clean clone of commit ``cc2077d``. Release 1.3 was laid out from the RTL with the
read request mend, and releases 1.0 to 1.2 shared one placement; 1.1 and 1.2
were metal-only ECOs on the database of 1.0. The Jeonju-CME release notes give
each release's changes and runs. The ports and registers are specified in
the Jeonju-CME interface, and the inside of the block in the Jeonju-CME
design plan.

Each figure below names the run that produced it. Figures of run 040 come
from its sign-off, its own checks and the hand-off views that ``make
signoff`` wrote from its final database; figures of earlier releases are
given beside them where they differ.

Outline and pins
----------------

The die and the core are one rectangle of 270.216 x 270.270 um (73,031 um2),
with the origin at its lower left corner. The outline was frozen with the RTL
(run 012) and is that of every release. The block has no halo of its own. Because its pins, rails and
supply straps reach the outline, the chip keeps its cells and metal at least
one spacing rule away from the edge on each layer.

================================ ===== ===== ==== ================================
ports                            edge  layer pins position along the edge (um)
================================ ===== ===== ==== ================================
``rd_req_*``                     west  M6    66   y from 1.104 to 53.264
``rd_ret_*``                     west  M6    266  y from 53.968 to 269.904
``core_clk``                     west  M6    1    y 135.120
``wr_*``                         east  M6    260  y from 41.808 to 198.992
``desc_*``                       east  M6    68   y from 0.272 to 41.296
``job_*``                        north M5    130  x from 78.924 to 191.244
``axi_*`` but ``axi_phase``      north M5    106  x from 158.028 to 268.140
``axi_phase``                    north M5    1    x 161.868
``core_rst_n``                   north M5    1    x 183.564
``reg_rst_n``                    north M5    1    x 183.180
``scan_in``                      south M5    16   x from 33.324 to 34.764
``scan_en``                      south M5    1    x 132.492
``scan_out``                     south M5    16   x from 134.700 to 137.100
================================ ===== ===== ==== ================================

Positions are pin centres (run 040 views). Every pin stands where it stood
in release 1.3 (the pin sections of the two final DEFs are equal). Five pins
moved along their edge from releases 1.0 to 1.2 to 1.3, where they stood at
x 159.276 (``axi_phase``), 160.524 (``core_rst_n``), 202.092
(``reg_rst_n``), 133.548 (``scan_en``) and 134.892 to 137.388
(``scan_out``). The other groups keep their edge, layer and range; they were
not compared with release 1.2 pin by pin.
``core_clk`` lies among the ``rd_ret_data`` pins at the middle of the west
edge. The north groups overlap
along the edge, and each pin is taken from the abstract. West and east
pins are 0.070 x 0.032 um on M6, at a pitch of at least 0.640 um on the west
edge and 0.512 um on the east edge. North and south pins are 0.024 x 0.084 um
on M5, at a pitch of at least 0.096 um.

Layers
~~~~~~

===== ============================================ ==============================
layer use in the block                             open to the chip over the block
===== ============================================ ==============================
M1    cell pins and rails                          no
M2    rails and signals                            no
M3    signals                                      no
M4    signals, memory signal and supply pins       no
M5    signals, north and south pins, supply        no
      straps at 5.4 um
M6    signals, west and east pins, supply          no
      segments in rows at 5.4 um
M7    signals, supply straps 0.544 um wide at      no
      10.8 um
M8    supply straps 1.6 um wide at 21.6 um,        signals between the strap pairs
      horizontal
M9    supply straps 1.6 um wide at 21.6 um,        supply at the points given under
      vertical, which are the supply pins          Supply, signals between the
                                                   strap pairs
===== ============================================ ==============================

Signals of the block route on M2 to M7. M8 and M9 carry no signal wire (0 um
of 1,247,446 um routed, run 040). A VDD strap and a VSS strap form a pair
4.8 um wide, which leaves 16.8 um between pairs on M8 and on M9.

The abstract obstructs M1 to M7 only where the block has metal, and M8 and M9
only on the strap pairs. The chip must treat M1 to M7 as blocked over the
whole outline, for example with a routing blockage of the outline on those
layers, because the gaps in the abstract are not free for chip wires. A chip
supply grid that crosses the block on M9 must run on the straps of the block,
at the positions given under Supply. The block was extracted and signed off
with nothing above its straps. Coupling from chip wires on M8 and M9 to the
M7 nets below is therefore only seen when the block is timed flat with the chip
wires extracted.

Supply
------

VDD and VSS are brought out on M9. Each rail has 13 vertical straps 1.6 um
wide over the full height at a pitch of 21.6 um (run 015 views).

==== =============== ========================== ============================
rail straps on M9    left edges of the straps   straps on M8
==== =============== ========================== ============================
VDD  13, 1.6 um wide x = 6.4 + 21.6 k um,       y = 6.4 + 21.6 k um, shown
                     k from 0 to 12             as pins at the west and east
                                                edges only
VSS  13, 1.6 um wide x = 3.2 + 21.6 k um,       y = 3.2 + 21.6 k um, as for
                     k from 0 to 12             VDD
==== =============== ========================== ============================

The abstract also shows the ends of the M1 and M2 rails and of the M5 and M6
straps at the outline as supply pin shapes. The chip connects the supply on M9
only, because the drop analysis feeds the block there.

The grid stage of the flow redraws the grid's vias so that each cut lies on
an edge of the metal above, as the kit's via width rules ask, and cuts the M6
straps into segments, as the power grid section of the Jeonju-CME design plan
derives. Strap widths and places and the supply pin shapes are those of
every release:

========================== ==================================================
shape                      after the grid stage
========================== ==================================================
V2, rail to M3 pad         the two outer cuts of three
V4, M4 pad to M5 strap     two cuts on the strap's edges, M4 pad 0.142 um long
V5, M5 strap to M6         one 0.024 x 0.160 um bar under each segment end
M6                         segments from the inner edge of one M5 strap to
                           that of the next, across one M7 strap, and stubs
                           from the edge pins to the outer M5 straps
V6, M6 to M7 strap         four 0.544 x 0.032 um bars
V3, V7, V8, M1 to M5, M7   as the grid generator draws them
to M9
========================== ==================================================

The markers of V2.M3, V4.M5, V6.M7 and of V5.M6 on the grid are gone from the
sign-off's draw. Those of V7.M8 stay, because the kit's V7 cut of 0.032 um is
narrower than any M8 wire (run 020). The M6 gaps between segments are
supply-free, but the block's wires were routed before the grid stage, and the
chip must still treat M6 as blocked over the outline.

Bump array
~~~~~~~~~~

The drop figure assumes an array of ideal supply points on M9, as listed in
the sign-off configuration (``signoff/cme.toml``) and derived in the power grid
section of the Jeonju-CME design plan from the frozen outline and the M9
straps. Each point feeds the strap of its rail at every second strap pair, in
five rows, one row at the centre of each fifth of the die height.

==== ====== ================================ ==================================
rail points columns, x on the strap (um)     rows, y (um)
==== ====== ================================ ==================================
VDD  30     28.8 + 43.2 i, i from 0 to 5     27.027 + 54.054 j, j from 0 to 4
VSS  30     25.6 + 43.2 i, i from 0 to 5     27.027 + 54.054 j, j from 0 to 4
==== ====== ================================ ==================================

The pitch is 43.2 um across and 54.054 um up for each rail, one point for
every 2,434 um2 of the die. Each point stands for a bump, or a chip strap
joined to the block's strap, that delivers the rail there.

======= ==== ================= ============= =======
release rail static drop       average drop  run
======= ==== ================= ============= =======
1.4     VDD  2.78 % (19.4 mV)                040
1.4     VSS  2.66 % (18.6 mV)                040
1.3     VDD  2.78 % (19.4 mV)                037
1.3     VSS  2.66 % (18.6 mV)                037
1.2     VDD  2.80 % (19.6 mV)                026
1.2     VSS  2.68 % (18.7 mV)                026
1.1     VDD  2.80 % (19.6 mV)  6.6 mV        020
1.1     VSS  2.68 % (18.7 mV)  5.8 mV        020
1.0     VDD  2.41 % (16.9 mV)  6.8 mV        015
1.0     VSS  2.23 % (15.6 mV)  5.8 mV        015
======= ==== ================= ============= =======

The analysis ran at the typical corner (0.70 V) with the full-load power of
101.5 mW, in which each memory counts with its typical view and the 1.5 mW
that the specification assumes (run 040). The worst point of both rails is at
the supply pins of the fence memory ``u_gate.g_bank[1]``. The block takes the whole static
drop of 3 % per rail that the specification allows, counted from these
points. The chip must therefore hold each rail at its nominal value at each
point, with no further drop in the chip grid, bumps or package. A chip that
feeds the block at other points, or at fewer, must analyse the drop again with
the grid of the block, which the GDS contains.

Clocks
------

================ ====================================== ============================
clock            source                                 period
================ ====================================== ============================
``core_clk``     pin at the middle of the west edge     1.0 ns functional, 10 ns in
                                                        shift
``reg_clk``      clock gate ``u_clocks.u_reg_gate`` at  2.0 ns functional, one pulse
                 the die centre, fed by ``core_clk``    for every second ``core_clk``
                                                        pulse, equal to ``core_clk``
                                                        in shift
================ ====================================== ============================

``core_clk`` runs a trunk from the pin to the die centre and then fans out to
the unit clock gates, the ungated registers and the ``reg_clk`` gate. One
clock gate stands between the pin and any engine register. Each memory is
clocked from its own copy of its unit gate, placed on an early tap so that the
internal clock delay of the memory brings it to the mean register arrival.

================================ ============ ============ ============ =====
figure (SS, late derate 1.05)    from the     from the     limit        run
                                 source       pin
================================ ============ ============ ============ =====
latest ``core_clk`` register     332.7 ps     310.2 ps     350 ps       040
earliest ``core_clk`` register   274.7 ps     252.1 ps                  040
``core_clk`` memory clock pins   208.5 to     185.9 to                  040
                                 263.4 ps     240.8 ps
``core_clk`` skew                59.8 ps      59.8 ps      80 ps        040
latest ``reg_clk`` register      299.3 ps     276.7 ps     420 ps       040
================================ ============ ============ ============ =====

The skew counts each memory with its internal clock delay. The clock report
(``make clock-report``, in the views as ``cme_clock.txt``) counts from the
clock source, through the driving cell (``BUFx2_ASAP7_75t_R``) that the block
constraints put on ``core_clk``, and measures that cell's delay on a launch
path: 22.6 ps at SS (run 040). Counted from the pin, every arrival is 22.6 ps
less. The limits are held against the larger figure, from the source.

===================================== ===================== ==========
figure (mean of early and late)       value                 run
===================================== ===================== ==========
``core_clk`` mean arrival, SS         280.6 ps              040
``core_clk`` mean arrival, TT         218.1 ps              040
``core_clk`` mean arrival, FF         185.6 ps              040
``core_clk`` port register spread     25.2 ps (limit 50)    040
``reg_clk`` mean arrival, SS          274.3 ps              040
``reg_clk`` port register spread      4.0 ps (limit 100)    040
clock slew at the registers, TT       38.7 ps (limit 60)    040
===================================== ===================== ==========

The spread is the widest distance of a port register from the mean, at SS.

The timing models carry the insertion delay on the ``core_clk`` pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables over the transition
at the pin. They count from the pin, without OCV. The minimum is a memory clock
pin, which is clocked ahead of the flip-flops by the internal delay of the
memory.

============== ================ ============================ ============================
model          corner           ``max_clock_tree_path``,     ``min_clock_tree_path``,
                                rise at 0 and 40 ps          rise at 0 and 40 ps
============== ================ ============================ ============================
``cme_slow``   SS, 0.63 V,      284.16 and 293.39 ps         160.98 and 170.25 ps
               100 C
``cme_fast``   FF, 0.77 V, 0 C  199.92 and 205.87 ps         116.91 and 122.95 ps
============== ================ ============================ ============================

The figures in this table are those of the release 1.4 views (run 040);
those of release 1.3 differ by up to 7.7 ps (run 037). Derated by 1.05
late and 0.95 early, as the chip derates them, they equal the latest register
and the earliest memory clock pin of the same top timed flat, to 0.01 ps
(``make check-handoff``, run 040).

Balancing at the chip
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers of the
block. The chip registers at the other end of each port must therefore see
``core_clk`` at the same time as that mean, and the chip tree reaches the
``core_clk`` pin earlier than those registers by the mean insertion from the
pin. The sign-off measured the mean at 280.6 ps at SS from the source (run
040); less the 22.6 ps of the driving cell, that is 258.0 ps from the pin.

``max_clock_tree_path`` is the latest register, not the mean. A tree builder
that balances the pin to it clocks the block early by the difference. That
costs setup margin on the inputs of the block and hold margin on its outputs,
so the chip must time both corners, flat or with the models, after its tree is
built.

``reg_clk`` and the AXI4-Lite ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` has no pin. The chip times the AXI4-Lite ports against
``core_clk`` edges, and ``axi_phase`` tells which edges count. ``axi_phase``
is an output on ``core_clk`` and is high in the ``core_clk`` cycles that end
with a ``reg_clk`` edge. The AXI4-Lite master of the chip runs on
``core_clk``. It drives the AXI4-Lite inputs of the block and samples its
AXI4-Lite outputs only at an edge that ends a cycle in which ``axi_phase`` is
high. Every AXI transfer thus has the whole 2.0 ns ``reg_clk`` period, and the
chip times these ports as two-cycle paths on ``core_clk``. ``axi_phase``
itself is a single-cycle path into the master.

The multicycle paths must be restricted to paths through the AXI4-Lite pins of
the instance. Paths inside the block between ``core_clk`` and ``reg_clk``
registers are single-cycle, and a multicycle path between the two clocks would
relax them.

Port budgets
------------

Each budget is the input and output delay outside the block, counted from the
mean register arrival of its clock. The minimum input and output delay is 0 on
all ports. The time left inside the block is the period less the budget and
the setup uncertainty (30 ps on ``core_clk``, 60 ps on ``reg_clk``).

===== =============================== ============ ============== ==============
edge  ports                           clock        budget (max)   left inside
===== =============================== ============ ============== ==============
west  ``rd_req_*``, ``rd_ret_*``      ``core_clk`` 400 ps         570 ps
east  ``wr_*``, ``desc_*``            ``core_clk`` 500 ps         470 ps
north ``job_*``                       ``core_clk`` 550 ps         420 ps
north ``axi_*`` but ``axi_phase``     ``reg_clk``  800 ps         1,140 ps
north ``axi_phase`` (output)          ``core_clk`` 800 ps         170 ps
south ``scan_in``, functional mode    ``core_clk`` 500 ps         470 ps
all   every port in shift             10 ns period 4.0 ns         5.97 ns
===== =============================== ============ ============== ==============

In the functional mode ``scan_en`` and ``scan_out`` are constant. In shift
the time left is 5.94 ns on the ``reg_clk`` ports. The resets have no budget.
Their wire from the pin to the first synchronizer stage is bounded to 500 ps,
and no hold check applies to them.

Every input, ``core_clk`` included, was timed as driven by
``BUFx2_ASAP7_75t_R``, and every output with a load of 6.0 fF. The chip must
drive each input at least as strongly and load each output with no more than
6.0 fF, or time the block flat with its real drivers and loads. The largest
input pins in the slow model are ``scan_in`` (up to 11.9 fF), ``rd_ret_tag``
(up to 7.1 fF), ``rd_ret_data`` (up to 6.4 fF) and ``core_clk`` (6.4 fF);
``scan_en`` is 0.7 fF (run 040 views).

The block was signed off with 5 % OCV, cell and net delays derated by 0.95
early and 1.05 late, and with 0.90 and 1.10 on the memories, whose views are
typical only (run 040). The timing models carry no derate. The chip must apply
at least 5 % to all arcs of the models, the clock tree path included, as it
does to its standard cells. No model arc runs through a memory, because each
port is registered inside the block.

Timing the block
----------------

Views
~~~~~

``make handoff`` writes the views into ``handoff/`` of the flow build folder,
from the final routed database. Each timing model is written in a run of its
own, linked to the libraries of its corner, from the hand-off constraints
(``constraints/cme_handoff.sdc``). These
are the functional constraints without a driving cell on the inputs, which
makes the arcs of the models start at the pins. The wires are extracted from
the layout. ``make check-handoff`` reads the written views back. It fails when
a view is missing, when the abstract differs from the final layout in outline,
pin names, pin layers or pin sides, or when, at either corner, a small top
that instantiates the block, timed with the model, differs from the same top
timed flat with the netlist and SPEF by more than 1.0 ps in the worst setup or
hold slack of a port group (west, east, north job, AXI4-Lite inputs and
outputs, ``axi_phase``), or by more than 0.1 ps in the derated clock tree
paths or the minimum period of ``core_clk``. Both tops are timed by the same
engine on the same parasitics, so only the model's own tables can part them.
In run 040 the largest difference of a port group was 0.74 ps, on the
outputs of the west edge at FF, where the model interpolates its
clock-to-output tables on the load axis, and the minimum periods of
``core_clk`` were equal to 0.01 ps (988.93 ps at SS, 568.74 ps at FF). The
model writer counts the derates into its own minimum period in a way of its
own, 0.12 ps above flat timing on release 1.3, so the flow writes the
minimum period of the register paths into each model. The check failed, as
it must, on a fast model that was written at the slow corner and on an
abstract with one pin on another layer (run 015), on the release 1.3 slow
model's minimum period (run 037), and on a fast model written from a design
linked to the slow libraries, which lack an arc of the fast ones (run 039).

=================== ============================================ ========================
file                contents                                     use
=================== ============================================ ========================
``cme.gds``         layout, the memories as empty cells          GDS merge
``cme.lef``         outline, pins, obstructions                  floorplan and routing
``cme.v``           scan-inserted netlist, no tap or filler      flat timing, simulation
                    cells
``cme.spef``        parasitics of the routed layout              flat timing
``cme_slow.lib``    timing model, SS, 0.63 V, 100 C              timing with the models
``cme_fast.lib``    timing model, FF, 0.77 V, 0 C                timing with the models
``cme.sdc``         constraints of the models, values resolved   budgets as applied
``cme_func.sdc``    functional constraints as kept               flat timing
``cme_shift.sdc``   shift-mode constraints as kept               flat timing in shift
``cme_handoff.sdc`` constraints of the models as kept            rewriting the models
``cme_clock.txt``   skew, insertion, gated share, memory clock   clock balancing
                    arrivals
=================== ============================================ ========================

The shift constraints (``cme_shift.sdc``) hold no case value on
``scan_en``: it is timed as an input of the shift budget. The functional
constraints and the constraints of the models hold it at 0.

The constraint files as kept read the port budgets from a procedure file of
the sign-off installation. Outside it, ``cme.sdc`` is the one to read. The
memories in ``cme.gds`` are empty cells, because the kit memories have no
layout. The chip merges real memory layouts or leaves the memories out of its
DRC and LVS.

Flat timing
~~~~~~~~~~~

Flat timing with the netlist and the SPEF is the reference. The netlist links
with the kit standard cells of all three thresholds (RVT, LVT and SLVT) and
the two memory views (``fakeram7_64x256`` and ``fakeram_256x64``). After the
libraries, the netlists and the SPEF are read as follows, with the block
instance named ``u_cme`` in this example::

    read_verilog cme.v
    read_verilog chip.v
    link_design chip
    read_spef chip.spef
    read_spef -path u_cme cme.spef
    read_sdc chip.sdc

Read with ``-path``, the block's SPEF must also give the nets that cross the
boundary their wires. The timer that ``make check-handoff`` uses left those
nets, the clock root among them, without wires and warned of it. The check
therefore rewrites the SPEF into the top's names (instances and inner nets
under ``u_cme/``, the port nets under the top's port names) and reads it as
the top's own. A chip timer that warns of unannotated nets at the boundary
needs the same.

The constraints of the chip must carry what the functional and shift
constraints of the block contain:

* ``reg_clk`` as a generated clock on the gate output, with edges ``{1 2 5}``
  in the functional mode and ``{1 2 3}`` in shift, where the gate is open for
  every pulse,
* ``scan_en`` held at 0 in the functional mode, and in shift timed as an
  input with the shift budget (no case value),
* propagated clocks,
* the OCV derates above, 10 % on the memory cells,
* a bound on the reset paths into the instance and no hold check on them,
* the AXI4-Lite paths as two-cycle paths, with ``-start`` through the input
  pins of the instance and ``-end`` through its output pins (setup 2,
  hold 1).

The generated clock reads as follows in the functional mode::

    create_generated_clock -name reg_clk -source [get_pins u_cme/core_clk] \
        -edges {1 2 5} [get_pins {u_cme/u_clocks.u_reg_gate.u_icg/GCLK}]

Timing with the models
~~~~~~~~~~~~~~~~~~~~~~

The models cover the functional mode only. All arcs count from the
``core_clk`` pin, the AXI4-Lite arcs included, because ``reg_clk`` is made
inside. ``scan_en`` has no arc and ``scan_out`` is constant. To time the chip
with the models:

* read ``cme.lef`` and the model of the corner,
* propagate the chip clock to the ``core_clk`` pin of the instance,
* derate all arcs of the model by at least 5 %,
* time the AXI4-Lite ports but ``axi_phase`` as two-cycle paths on
  ``core_clk`` (setup 2, hold 1),
* time the shift mode flat.

The models leave out the paths inside the block and the chip wires over it.
A chip that meets timing with the models must still pass flat timing.

Signed-off timing
~~~~~~~~~~~~~~~~~

The worst slack of the sign-off, with extracted wires and 5 % OCV, was:

========== ====== ============ =========== ============ ===========
mode       corner setup, 1.4   hold, 1.4   setup, 1.3   hold, 1.3
========== ====== ============ =========== ============ ===========
functional SS     +19.7 ps     +32.5 ps    +23.5 ps     +29.1 ps
functional TT     +89.7 ps     +21.3 ps    +87.1 ps     +21.1 ps
functional FF     +111.1 ps    +12.9 ps    +109.6 ps    +8.7 ps
shift      SS     +397.5 ps    +32.5 ps    +150.5 ps    +29.1 ps
shift      TT     +434.6 ps    +21.3 ps    +447.7 ps    +21.1 ps
shift      FF     +454.4 ps    +12.9 ps    +461.9 ps    +8.7 ps
========== ====== ============ =========== ============ ===========

The figures of release 1.4 are those of run 040, those of release 1.3 of run
037. In both, ``scan_en`` is timed in shift as an input (Scan, below). The
worst setup of release 1.4 ends at a memory input of ``g_pair[0]``, whose
view is typical only.

The hold repair works to a 15 ps margin on the flow's extraction, because
chip-level flat timing of a block read 4 to 6 ps of hold worse than the
block alone in this flow, and the sign-off holds hold to at least +10 ps at
every corner. The worst hold at FF is +12.9 ps between registers, and
+15.6 ps on an input path (``rd_ret_data[197]``), timed against the port
budget, whose minimum input delay is 0. A chip that times the block flat
must check the inputs with its own clock arrivals at their sources.

Power
-----

Power was computed on the final netlist with extracted wires, at the slow
corner (SS, 0.63 V, 100 C), where the idle target is judged, and at the
typical corner (TT, 0.70 V, 25 C). Full load is the sustained workload of
the testbench, and idle is its idle run, with no job queued and quiet
registers. Glitch power is left out, because the activity comes from a
simulation without cell delays. The memories have a typical view only, which
serves at both corners.

=================================== ============= ================= ==========
part                                full load     idle              run
=================================== ============= ================= ==========
standard cells, SS                  20.653 mW     2.978 mW (14.4 %) 040
standard cells, TT                  24.744 mW     2.579 mW (10.4 %) 040
memories, typical view (estimate)   51.148 mW     2.320 mW          040
total in the sign-off, TT           101.5 mW                        040
(estimate)
=================================== ============= ================= ==========

Leakage at SS is about seven times that at TT, and weighs most at idle, so
the idle share is larger at SS. The sign-off adds the 1.5 mW for each memory
that the specification assumes to the power of the typical memory view.
That gives 101.5 mW in total at full load at TT (run 040), which is the
figure for the power budget of the chip. The idle standard-cell power is
14.4 % of full load at SS, against a limit of 15 % (run 040, ``make
idle-power``).

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous. The chip can
drive them from any source, because the block synchronizes both on
``core_clk`` for assertion and release. ``core_clk`` must run while a reset is
asserted. Their full behaviour is specified under Resets in the Jeonju-CME
interface.

==================== ======================== ==============================================
reset                minimum length           effect seen by the chip
==================== ======================== ==============================================
``core_rst_n`` alone 8 ``core_clk`` cycles    Any job ends and the engine ports are cleared.
                                              The first descriptor after it is the reset
                                              descriptor, and the write path drops a block
                                              that the reset cut. The registers and
                                              ``reg_clk`` run on.
``reg_rst_n`` alone  8 ``core_clk`` cycles    ``CTRL``, ``EVENTS``, ``SCORE``, the
                                              ``STATUS`` tag and the AXI4-Lite channels
                                              return to reset, and an
                                              access in progress is lost. A running job
                                              continues, and ``reg_clk`` keeps its 2.0 ns
                                              period.
both together        8 ``core_clk`` cycles    The power-up reset. The read epoch returns to
                     of overlap               0 and the ``reg_clk`` phase restarts. While
                                              both are asserted, ``reg_clk`` follows
                                              ``core_clk`` at 1.0 GHz and ``axi_phase`` is
                                              held high.
==================== ======================== ==============================================

After any core reset the block issues no read request for 1024 ``core_clk``
cycles (the drain window) and accepts and discards all return beats offered
in that time. A job then offers its first read request within 16 ``core_clk``
cycles after its last job beat, or after the drain window when that beat came
inside it.

The drain window is only safe if the DRAM buffer offers each return beat
within 1024 ``core_clk`` cycles of its request, not counting cycles in which
``rd_ret_ready`` is low. A beat held longer can arrive after a power-up reset
with the epoch of the next job and be taken as its data. This bound is a
requirement on the DRAM buffer of the chip, and it must hold across a reset of
the block.

The four-state reset simulation of the final netlist found no unknown output
after reset in 4,131 cycles (run 040).

Scan
----

The block has full scan in 16 chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. Shift runs at 100 MHz with ``scan_en`` high for the whole
shift. ``scan_en`` is also the test enable of every clock gate, the ``reg_clk``
gate included. In shift all flip-flops and memories are therefore clocked by
each ``core_clk`` pulse, and ``reg_clk`` follows ``core_clk``. ``scan_out`` is
held low outside shift by a gate on ``scan_en``.

============================ ================== =====================
chains                       flip-flops a chain output at ``scan_out``
============================ ================== =====================
6, 8 and 9                   1,798              true
the other 13                 1,799              inverted
============================ ================== =====================

The chains hold 28,781 flip-flops in all, as traced in the final netlist of
run 040. The
four reset synchronizer flip-flops are on no chain. The memories have no test
logic, and their contents can change during shift, because they
are clocked and their enables follow the shifted flip-flops.

In shift each port has a budget of 4.0 ns at the 10 ns period. The shift
simulation of the final netlist passed a random pattern through all 16 chains
at 100 MHz, with both resets released and the functional inputs idle (run
040).

``scan_en`` is held at 0 in the functional mode. In shift it is an input of
the shift budget, 4.0 ns late and 0 ns early against ``core_clk``, like
``scan_in``, and the shift constraints hold no case value on it. The port
drives one buffer. That buffer drives the 16 ``scan_out`` gates, which stand
beside their pins, and a tree of 1,582 buffers and inverters to the 28,781
scan flip-flop enables and the 232 clock gate test enables (tree stage of
run 040). A stage of the flow puts delays ahead of the enables and gate
inputs whose hold from ``scan_en`` was short, 250 buffers on 115 pins, as
the plan's scan section describes.

The sign-off's timing lists no ``scan_en`` path among the worst hold paths of
the shift mode at any corner (run 040). ``make scan-en-timing``, with the
flow's extraction, gave this worst slack from ``scan_en`` on the same layout
(run 039):

=============================== ========== ========== ========== ========== ========== ==========
endpoints                       setup, SS  hold, SS   setup, TT  hold, TT   setup, FF  hold, FF
=============================== ========== ========== ========== ========== ========== ==========
scan flip-flop enables          +4079 ps   +67.5 ps   +4681 ps   +45.5 ps   +5020 ps   +30.1 ps
clock gate test enables         +4066 ps   +307.7 ps  +4666 ps   +216.2 ps  +4996 ps   +167.0 ps
``scan_out``                    +1734 ps   +107.0 ps  +1802 ps   +66.4 ps   +1844 ps   +47.1 ps
=============================== ========== ========== ========== ========== ========== ==========

The test controller of the chip therefore has to meet the shift budget of
``scan_en`` and nothing more: counted from the mean arrival of ``core_clk``
at the block's registers (258 ps after the ``core_clk`` pin at SS),
``scan_en`` changes no earlier than the rising ``core_clk`` edge and settles
no later than 4.0 ns after it, as ``scan_in`` does, and ``scan_out`` is valid
within the same 4.0 ns output budget. The block places no further hold or
settling requirement on ``scan_en``.

Capture with ``scan_en`` low at 1.0 GHz is covered by the functional timing.
No test patterns or fault coverage come with the block.

Estimates and open points
-------------------------

The kit memories (``fakeram7_64x256`` and ``fakeram_256x64``) have a typical
Liberty view only and an abstract without layout, and the bump array is
assumed. The figures that rest on them are estimates.

======================================= ================ ========================== =========
figure                                  value            rests on                   run
======================================= ================ ========================== =========
slack of the memory paths               at least +19.7   typical-only views,        040
                                        ps setup, +12.9  derated by 10 %
                                        ps hold
``core_clk`` skew with the memories     59.8 ps          internal clock delay of    040
                                                         50 ps (256x64) and 80 ps
                                                         (64x256)
``min_clock_tree_path``, slow model     160.98 ps        a memory clock pin         040 views
memory power at full load               77.4 mW          typical view, 1.5 mW for   040
                                                         each memory
total power at full load                101.5 mW         memory power               040
static drop                             2.78 % VDD,      bump array, memory power   040
                                        2.66 % VSS
DRC and LVS                             passed           memories as their LEF pins 040
======================================= ================ ========================== =========

These points were not checked:

* The design rule deck of the sign-off runs on a draw of 157 of the 784
  windows of the die, and no further draws were run on the release 1.4
  layout (run 040), which differs from that of release 1.3 after the global
  placement, whose own draw was the only one either. The draws only pick
  windows that hold standard cells, so the windows over the macros alone
  were never checked. The markers of the rules that stock blocks also break
  were not judged: 62,335 in the draw of run 040, against 61,801 in run 037,
  64,593 in the release run of 1.2 and 108,347 in release 1.0.
* The kit has no LVS deck. The LVS check traced the metal and vias of the GDS
  to the cell pins and extracted no device (run 040).
* The equivalence checks held ``scan_en`` at 0 (runs 015 to 040).
* The sign-off's check of the final netlist against the RTL proves all its
  compare points but 15 (90,525 in run 040). The other 15, the register
  ``u_reader.a_base``, rest on random runs of 20,000 cycles (runs 015 to
  040). The project's own equivalence run of the placed netlist (``make eq-place``,
  before the clock tree and the hold ECO) proves the netlist equal to the RTL
  at its 435 outputs and 3,630 memory pins with the registers free, so it
  covers what ``u_reader.a_base`` drives, but it does not prove that
  register's next state on its own (run 020; its verdict line is quoted in
  the Design tools notes, section Log excerpts).
* Scan shift and capture are timed and the shift simulated, but no test
  pattern was generated or run, and no fault coverage was measured.
* The drop was analysed at the typical corner only (run 040).
* The hand-off views are written and checked by ``make signoff`` after the
  sign-off run, and the sign-off itself does not read them.
