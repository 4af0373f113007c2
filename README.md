# Jeonju-CME

Jeonju-CME (`cme`) is the compaction merge engine of a key-value SSD
controller. Firmware sends a job; the engine merges up to six sorted runs of
one tier of the log-structured tree into the next level at one record per
cycle, forwards every block whose key interval meets no other run as a single
descriptor, and writes rebuilt 4 KiB blocks toward the flash write path. A
second job type scores candidate files by their overlap with the next level.
It is one flat ASAP7 block at 1.0 GHz with 18 SRAM macros, delivered to the
chip as a hard block.

![routed layout of release 1.1, run 022](runs/022-final.png)

## Release 1.1

Release 1.1 is commit `32da128`. It is a metal-only ECO on the final database
of release 1.0: `eco/grid.tcl` (`make grid-eco`) redraws the supply grid's
vias so that every cut meets the kit's via width rules, cuts the M6 supply
straps into segments that end on their V5 cuts, and routes again the 1,549
signal nets near the new shapes. No cell is added, removed, resized or moved,
the base layers, pins and outline are those of release 1.0, and the RTL is
unchanged. The plan's power grid section derives the new vias, and run 020
records the three trials that led to them. Beside the ECO, its sign-off
configuration and its make targets, the only change from 1.0 is a written
reason in the shift constraints for holding `scan_en` at 1.

Its release run, `make signoff` (which passes the release bars) from a clean
clone of `32da128` with an empty build folder, rebuilt release 1.0 from the
committed files (the same final DEF, `7d552b47...`), applied the ECO, ran the
whole sign-off of `signoff/cme_eco.toml` with the release bars, the own checks
on the ECO database, and the hand-off views from it with their check, in 121
minutes (run 022). It gave `SIGNOFF PASS cme_eco: 30 passed` with
`release: true`, nothing open, the frozen check and every goal passing, and
the record check finding every figure equal to its record; every own check
and the hand-off check passed (`make signoff: PASS`).

The record that run 022 compared with was written by run 021
(`make signoff SIGNOFF_BARS= SIGNOFF_ARGS=--record` at commit `0d466df`),
since the sign-off refuses `--record` beside the release bars (`SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of
your own`). Run 021 gave `SIGNOFF PASS cme_eco: 29 passed` on the same ECO
DEF, byte for byte, with the same figures. The commits from `0d466df` to
`32da128` change run records, documents, the tools notes and one `Makefile`
comment, and add that record; no input of a layout stage, the ECO or the
sign-off configuration changed.

`signoff/cme_eco.toml` includes the same locked limits as `signoff/cme.toml`.
Its `[frozen]` table holds the ECO database to the final DEF of release 1.0:
netlist, placement, base layers, clock tree, pins, pin order and outline, and
the wires of M8, M9, V7 and V8. Its goals are fewer stock design rule markers
than release 1.0 in the same draw (108,347) and no cell added, removed,
resized or moved. `signoff/cme.toml` still judges the release 1.0 layout
(`make signoff-1.0`).

## Release 1.0

Release 1.0 is commit `f493054`. Its release run,
`make signoff SIGNOFF_ARGS=--release` from a clean clone of that commit with
an empty build folder, gave `SIGNOFF PASS cme: 29 passed` with the release
bars and nothing open, passed every own check, wrote the hand-off views and
passed their check, in 147 minutes (run 017; a first attempt, run 016, did not
finish in its session). It rebuilt the layout of run 015 (commit `69fc68d`)
with the same final DEF, the same hand-off views byte for byte and the same
figures. On a new build machine with an empty cache, the committed files
rebuilt the same final DEF, and `make signoff SIGNOFF_ARGS=--release` passed
again with the same figures (run 019). The same final DEF was built once more
for release 1.1 (runs 020 and 021).

The RTL is frozen (commit `d00e384`), and with it the outline: die and core
270.216 x 270.270 um (73,031 um2, against the die area goal of at most
73,032 um2), which 54% utilization of the scan-inserted netlist gives (the
derivation is in the plan's floorplan section). From the freeze on, an RTL
change needs a reason from a report, a review or a failing test.

## Targets

| target | limit | release 1.1 | release 1.0 |
|---|---|---|---|
| setup and hold, both modes, slow, typical and fast corners, 5% OCV | no negative slack | setup +46.6 ps (SS), hold +10.8 ps (FF) (021, 022) | setup +46.0 ps (SS), hold +12.7 ps (FF) (015, 017) |
| merge rate, sustained workload | 1000 records per 1000 cycles | 1001 (021, 022) | 1001 (015, 017) |
| die area (goal of the frozen outline) | at most 73,032 um2 | 73,031 um2 (270.216 x 270.270 um), frozen | 73,031 um2 (015, 017) |
| utilization at the floorplan, aspect | 54%, at most 1.3 | as 1.0, cells frozen | 54.00%, 1.000 (015, 017) |
| flops behind clock gates | at least 90% | as 1.0, cells frozen | 99.8% of 28,785 (015, 017) |
| SLVT cells | at most 32% | as 1.0, cells frozen | 3.4% of 125,856 (015, 017) |
| `core_clk` skew with macro clock delay | 80 ps | 68.1 ps (021, 022) | 67.7 ps (015, 017) |
| insertion delay, `core_clk` | 350 ps | 345.4 ps from the source, 320.7 ps from the pin (021, 022) | 346.2 ps from the source, 321.1 ps from the pin (015, 017) |
| insertion delay, `reg_clk` | 420 ps | 315.9 ps from the source, 291.2 ps from the pin (021, 022) | 316.6 ps from the source, 291.5 ps from the pin (015, 017) |
| hold buffers | under 10% of cell area | as 1.0, cells frozen | 9.2% (1,811.6 of 19,596.2 um2) (015, 017) |
| idle standard-cell power | at most 15% of full load | 10.6% (2.710 of 25.507 mW) (021, 022) | 10.6% (2.713 of 25.502 mW) (015, 017) |
| static IR drop, assumed M9 bump array on the frozen outline | 3% per rail | 2.80% VDD, 2.68% VSS (020, 021, 022) | 2.41% VDD, 2.23% VSS (015, 017) |
| planned size | about 89,300 cells, 28,800 flops (corrected; first estimate about 48,000) | as 1.0, cells frozen | 89,285 cells, 28,785 flops in synthesis (015, 017) |
| design rules | no marker outside the kit's stock classes | 0 judged in each of ten draws, 449 of 784 windows; 64,593 stock markers in the release run's draw (020, 021, 022) | 0 judged in each of fourteen draws, 473 of 784 windows; 108,347 stock markers in the release run's draw (017, 018, 019) |

Figures name their runs. The skew, insertion, gated share, hold buffer, SLVT,
utilization and idle power figures come from the project's own scripts and the
flow's reports; timing, rate, drop, size and design rules come from the
sign-off. Insertion delay is given from the clock source, through the driving
cell that the constraints put on `core_clk` (25.0 ps at SS), and from the
pin, where the chip's tree balances to it; the limit is held against the
larger figure. "Cells frozen" marks a figure of the cells alone, which the
ECO cannot change and the frozen check holds.

## What is closed and what is open

Closed in release 1.1: the markers of V2.M3, V4.M5, V6.M7 and of V5.M6 on the
supply grid's vias, 44,110 in the release run's draw of release 1.0 and none
in release 1.1; the grid ECO as a scripted stage with its own sign-off
configuration; the release run of release 1.1 with the release bars and the
record check, from a clean clone (run 022); `scan_en` timed in shift as an input of the shift budget, with
its one miss recorded (below); the 15 compare points of the rtl check that
rest on random cycles, now stated in the integration notes.

Closed in release 1.0: the planned size, corrected to the frozen netlist with
a table by unit in the plan; the drop analysed on a bump array derived from
the frozen outline; hold at FF raised to +12.7 ps by a hold ECO on the routed
database, for chip-level flat timing; insertion delay from the pin beside the
figure from the source; coverage in CI; `make signoff` failing on any verdict
but `SIGNOFF PASS`; the hand-off views, built and checked by `make signoff`;
the integration notes.

Open:
- `scan_en` misses hold without its case value at one scan flip-flop enable,
  `u_scorer.next_range[4]`, which hangs on the port net ahead of the buffer
  tree: -51.9 ps at SS and -41.5 ps at FF in the sign-off's timing of release
  1.0, -41.4 ps and -16.8 ps with the flow's extraction on release 1.1 (run
  020). The same pin fails the sign-off's rule that a port drives a buffer
  first. The fix needs a buffer, so the signed-off shift constraints keep
  `scan_en` at 1, and the integration notes state what the chip's test
  controller must meet until the next layout change.
- 18,924 markers of V7.M8 on the grid's V7 cuts stay in the release run's
  draw. The kit's V7 cut (0.032 um) is narrower than M8's least width
  (0.040 um), so no M7 to M8 via can meet the rule.
- The sign-off's rtl check rests 15 of its 90,525 compare points
  (`u_reader.a_base`) on 64 random runs of 20,000 cycles rather than a proof
  (runs 015, 017, 019, 021 and 022). The project's own equivalence run of the
  placed netlist proves what that register drives, with the registers free,
  but not its next state alone (run 020).
- The register count of the rtl check varies between sign-off runs on the
  same inputs (28,829 of 28,844 in runs 015, 019, 021 and 022, 28,803 of 28,818 in
  run 017); every run passed, and the cause was not looked into.
- The design rule deck ran on 473 of the die's 784 windows of release 1.0 in
  fourteen draws, and on 449 windows of release 1.1 in ten draws (runs 020,
  021 and 022). Only windows with standard cells are drawn, so the windows over the macros alone were never
  checked. Markers in the kit's stock classes are not judged.
- The memories have typical-only timing views and no layout; memory paths,
  memory power and the drop are estimates.
- The drop rests on the assumed bump array, a requirement on the chip stated
  in the integration notes.

Run records are in [runs/](runs/README.rst). Open sign-off items would stand in
[signoff/pending](signoff/pending), which is empty.

## Documents

- [doc/integration.rst](doc/integration.rst): integration notes for the chip
  team: outline, pins and layers, supply and the assumed bump array, clocks and
  balancing, port budgets, resets, scan, power, the hand-off views and how to
  time the block, and what rests on estimates.
- [doc/plan.rst](doc/plan.rst): the design plan, with the planned size by
  unit, the floorplan, power grid and clocking.
- [doc/interface.rst](doc/interface.rst): ports, job beats, read tags,
  descriptors, registers and resets, as seen from outside.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan
  and the tests that cover them.

## Building and testing

The tools are listed, with their versions and the step each one runs, in
[tools/README.rst](tools/README.rst). The project also needs the installed
`signoff` command, which is its sign-off; only `SIGNOFF PASS` from it counts as
signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks of the lock, the design description, the
testbench, its mutants and its coverage, the flow through placement, the
equivalence of the placed netlist with the RTL, the early sign-off checks of
the placed design, the floorplan and scan check, and the scan shift
simulation. The flow runs to the legalized placement rather than stopping at
global placement, because the keep-outs around the macros are only honoured
once cells are legalized. A dry run of CI in a clean clone with an empty HOME
took 24 minutes at commit `0d466df` (run 021).

`make signoff` rebuilds every result from the committed files to the GDS of
release 1.0, applies the grid ECO of release 1.1, runs the whole sign-off of
`signoff/cme_eco.toml` with the release bars, then the own checks of the
targets that sign-off does not measure (clock report, idle power, floorplan
and scan, scan shift, and the four-state reset simulation on the RTL and on
the final netlist) on the ECO database, and then writes the hand-off views
from it and checks them (`make handoff check-handoff`), the abstract against
that of release 1.0 too. Every own check runs even when the sign-off fails,
and the target fails unless the verdict is `SIGNOFF PASS` and every own check
passed. `SIGNOFF_ARGS` passes options such as `--record`, which the sign-off
takes only in a run without the release bars (`SIGNOFF_BARS=`), and
`SIGNOFF_JOBS` (8) sets the sign-off's jobs. `make signoff-1.0` does the same for the release
1.0 layout with `signoff/cme.toml`, without the release bars unless
`SIGNOFF_ARGS` gives them. Both run outside CI. Run 022 took 121 minutes from
an empty build folder, with nothing beside it.

Other targets: `make place` (the flow through placement), `make final` (the
flow to the GDS, with the hold ECO on the routed database as stage `7_eco`),
`make clock-report`, `make picture` and `make picture-final`, `make scan-sim`,
`make reset-sim` and `make reset-sim-place` (the four-state reset simulation on
the RTL and on the placed netlist), `make idle-power`, `make unit-size` (cells,
flip-flops and area by unit, for the plan), `make handoff` and
`make check-handoff` (below), and `make drc-draws` with `make drc-markers`
(further draws of the sign-off's design rule windows, and the union of their
windows and markers). For release 1.1: `make grid-eco` (the ECO database in
`build/eco/`), `make picture-eco`, `make picture-grid` (the supply shapes of
one window before and after the ECO), `make eco-drc-draws` and
`make eco-drc-markers`, and `make scan-en-timing` (`scan_en` timed in shift
without its case value, at SS and FF). The own checks read the ECO database
when given `FINAL_BUILD=build/eco FINAL_STAGE=9_grid`, as `make signoff` does.
Results go under `build/`, which may be a link to a cache folder. Every stage
is redone only when the content of its inputs changes.

## Hand-off views

`make handoff` writes the views for chip integration into `handoff/` of the
build folder, from the final routed database (for release 1.1, the ECO's): GDS, the scan-inserted netlist,
SPEF, the abstract LEF, a timing model at SS and one at FF whose `core_clk`
pin carries the insertion delay as clock tree path tables, the constraints and
the clock report. Each model is written in a run of its own from
`constraints/cme_handoff.sdc`, the functional mode without a driving cell on
the inputs. `make check-handoff` compares the abstract with the final DEF and
the models with flat timing of the netlist and SPEF in a small top at SS and
FF, port group by port group. For release 1.1 it also compares the abstract
with that of the release 1.0 database, which the ECO writes before its edits:
every pin must be equal, and obstructions may differ only on the layers that
the ECO redraws or routes again. The integration notes describe each view and how
to time the block flat or with the models.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cme.sv` is the top |
| `tb/` | the self-checking testbench and the macro and clock-gate models |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases and the benches of the own simulations |
| `constraints/` | SDC of the `func` and `shift` modes, and of the timing models |
| `flow/` | floorplan, power grid, scan, placement and later layout stages, hold ECO, clock report, idle power and hand-off views |
| `eco/` | the grid ECO of release 1.1 on the release 1.0 database, and its make targets |
| `scripts/` | own checks: floorplan, outline and scan, scan shift, reset simulation, idle power, size by unit, hand-off views, design rule draws, `scan_en` timing, grid picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | everything that names the design tools |
| `runs/` | run table and records |
