# Jeonju-CME

Jeonju-CME (`cme`) is the compaction merge engine of a key-value SSD
controller. Firmware sends a job; the engine merges up to six sorted runs of
one tier of the log-structured tree into the next level at one record per
cycle, forwards every block whose key interval meets no other run as a single
descriptor, and writes rebuilt 4 KiB blocks toward the flash write path. A
second job type scores candidate files by their overlap with the next level.
It is one flat ASAP7 block at 1.0 GHz with 18 SRAM macros, delivered to the
chip as a hard block. The same RTL at a fan-in of eight runs, with 22 macros,
is the block `cme8`, which is under work.

![routed layout of release 1.2, run 026](runs/026-final.png)

## Current release: 1.2

Release 1.2 is commit `4a47f0a`, signed off by its release run, `make
signoff` with the release bars from a clean clone of that commit with an
empty build folder (run 026: `SIGNOFF PASS cme_scan`, every own check and
the hand-off check passing); run 025 wrote its record. It is a metal-only
ECO on the final database of release 1.1: one scan flip-flop enable moves
from the `scan_en` port net onto a net of the port's buffer tree, so that
`scan_en` is timed in shift with no case value. The RTL is that of release
1.0. The release notes ([doc/releases.rst](doc/releases.rst)) give each
release's commit, changes, runs and what it closed; `make signoff-1.1` and
`make signoff-1.0` judge the earlier releases again.

The layout is built in three steps, each from the one before: the flow of
release 1.0 (`make final`), the grid ECO of release 1.1 (`make grid-eco`) and
the `scan_en` ECO of release 1.2 (`make scan-en-eco`).

## Targets

| target | limit | release 1.2 (current) | release 1.0 |
|---|---|---|---|
| setup and hold, both modes, slow, typical and fast corners, 5% OCV | no negative slack | setup +46.6 ps (SS), hold +10.8 ps (FF) (025, 026) | setup +46.0 ps (SS), hold +12.7 ps (FF) (015, 017) |
| `scan_en` in shift, as an input of the shift budget | no negative slack | timed with no case value: hold +81.7 ps (SS), +41.4 ps (TT), +17.7 ps (FF); setup +4,428.8 ps (SS) (025, 026) | held at 1 by a case value; -51.9 ps hold (SS) without it (020) |
| merge rate, sustained workload | 1000 records per 1000 cycles | 1001 (025, 026) | 1001 (015, 017) |
| die area (goal of the frozen outline) | at most 73,032 um2 | 73,031 um2 (270.216 x 270.270 um), frozen | 73,031 um2 (015, 017) |
| utilization at the floorplan, aspect | 54%, at most 1.3 | as 1.0, cells frozen | 54.00%, 1.000 (015, 017) |
| flops behind clock gates | at least 90% | as 1.0, cells frozen | 99.8% of 28,785 (015, 017) |
| SLVT cells | at most 32% | as 1.0, cells frozen | 3.4% of 125,856 (015, 017) |
| `core_clk` skew with macro clock delay | 80 ps | 68.1 ps (026) | 67.7 ps (015, 017) |
| insertion delay, `core_clk` | 350 ps | 345.4 ps from the source, 320.7 ps from the pin (026) | 346.2 ps from the source, 321.1 ps from the pin (015, 017) |
| insertion delay, `reg_clk` | 420 ps | 315.9 ps from the source, 291.2 ps from the pin (026) | 316.6 ps from the source, 291.5 ps from the pin (015, 017) |
| hold buffers | under 10% of cell area | as 1.0, cells frozen | 9.2% (1,811.6 of 19,596.2 um2) (015, 017) |
| idle standard-cell power | at most 15% of full load | 10.6% (2.710 of 25.507 mW) (026) | 10.6% (2.713 of 25.502 mW) (015, 017) |
| static IR drop, assumed M9 bump array on the frozen outline | 3% per rail | 2.80% VDD, 2.68% VSS (025, 026) | 2.41% VDD, 2.23% VSS (015, 017) |
| planned size | about 89,300 cells, 28,800 flops (corrected; first estimate about 48,000) | as 1.0, cells frozen | 89,285 cells, 28,785 flops in synthesis (015, 017) |
| design rules | no marker outside the kit's stock classes | 0 judged in each of fourteen draws, 473 of 784 windows, the windows of the 1.0 draws; 64,593 stock markers in the release run's draw (025, 026, 027) | 0 judged in each of fourteen draws, 473 of 784 windows; 108,347 stock markers in the release run's draw (017, 018, 019) |

Figures name their runs. The skew, insertion, gated share, hold buffer, SLVT,
utilization and idle power figures come from the project's own scripts and
the flow's reports; timing, rate, drop, size and design rules come from the
sign-off. Insertion delay is given from the clock source, through the driving
cell that the constraints put on `core_clk`, and from the pin, where the
chip's tree balances to it; the limit is held against the larger figure.
"Cells frozen" marks a figure of the cells alone, which the ECOs cannot
change and the frozen check holds. Release 1.1 (runs 021 and 022) gave the
same figures as release 1.2 in every row but `scan_en`, which it held at 1
in shift, and the design rule draws (ten draws, 449 windows); release 1.2 moved one load and routed two nets again.

## What is open

- The design rule deck ran on 473 of the die's 784 windows of release 1.2
  in fourteen draws, the windows of the release 1.0 draws (run 027). Only
  windows with standard cells are drawn, so the windows over the macros
  alone were never checked. Markers in the kit's stock classes are not
  judged.
- 18,924 markers of V7.M8 on the grid's V7 cuts stay in the release run's
  draw. The kit's V7 cut (0.032 um) is narrower than M8's least width
  (0.040 um), so no M7 to M8 via can meet the rule.
- The flow of `cme` still buffers the ports with `scan_en` held constant, so
  that it rebuilds the released databases (run 032); release 1.2 mends the
  released layout by ECO. `cme8` takes the fix of the plan's scan section.
- The sign-off's rtl check rests 15 of its 90,447 to 90,525 compare points
  (`u_reader.a_base`) on 64 random runs of 20,000 cycles rather than a proof
  (runs 015 to 026). The project's own equivalence run of the placed netlist
  proves what that register drives, with the registers free, but not its next
  state alone (run 020).
- The register count of the rtl check varies between sign-off runs on the
  same inputs (28,829 of 28,844 in runs 015, 019, 021 and 022, 28,803 of
  28,818 in runs 017, 025 and 026); every run passed, and the cause was not
  looked into.
- A bottom-level job in which every run but one refills at once misses full
  rate by 1 to 9 cycles in 2,176 or 2,432 records, although it meets every
  condition under which the interface promises full rate. The testbench's
  `test=refill` shows it for 4 of 8 seeds at six runs and at eight (`make
  full-rate-refill`, run 035). The test stays outside the sign-off's list of
  tests, and the miss stands in the pending list as `full_rate_refill`. The
  rate of the sustained workload is not affected.
- The testbench's `+seed`, which the sign-off never gives, drew a job too
  short for `test=registers` at seed 1 until commit `8657945`;
  `test=reset_both` did not end at seed 7 with the simulator and was not
  traced. The simulator and the sign-off's Verilator draw different jobs from
  one seed (run 035).
- The memories have typical-only timing views and no layout; memory paths,
  memory power and the drop are estimates.
- The drop rests on the assumed bump array, a requirement on the chip stated
  in the integration notes.

Run records are in [runs/](runs/README.rst). Open sign-off items stand in
[signoff/pending](signoff/pending). Its sign-off rows are those of `cme8`,
and its own row `full_rate_refill` covers both configurations.

## Eight-run block `cme8` (under work)

`cme8` is the same RTL at a fan-in of eight runs, with 22 macros, built from
`designs/cme8.json` and signed off by `signoff/cme8.toml`. Its outline is
frozen at 299.808 x 299.970 um. It has had a first full pass: synthesis,
placement, the first clock tree, routing, hold repair and GDS, and a whole
sign-off run on the routed layout. That run (033) gave `SIGNOFF FAIL cme8`
with 24 checks passed. The drop, hold in shift and the mutants draw failed on
items of the pending list. The equivalence check failed only on a pending row
that no longer had a failure under it, and the record check because no
record of `cme8` exists yet. Every failing item now stands under `cme8` in
[signoff/pending](signoff/pending). Closure and its release follow.

| target | limit | `cme8`, first full pass |
|---|---|---|
| setup and hold, both modes, SS, TT and FF, 5% OCV (hold at FF at least +10 ps for the chip's flat timing) | no negative slack | func: setup +60.2 ps (SS), hold +11.4 ps (FF); shift: setup +146.2 ps (SS), hold -37.2 ps (SS), -29.6 ps (TT), -27.6 ps (FF) on one `scan_en` path (033) |
| `scan_en` in shift, as an input of the shift budget | no negative slack | timed with no case value; the same path misses hold (033) |
| merge rate, sustained workload with 8 runs | 1000 records per 1000 cycles | 1000 (033) |
| outline and utilization | 54%, aspect at most 1.3, frozen | 299.808 x 299.970 um (89,933 um2), 53.99%, aspect 1.001, frozen (029) |
| flops behind clock gates | at least 90% | 99.8% of 36,811 (030) |
| SLVT cells | at most 32% | 4.9% of 158,519 (030) |
| `core_clk` skew with macro clock delay | 80 ps | 63.6 ps (030) |
| insertion delay, `core_clk` | 350 ps | 361.0 ps from the source, 339.6 ps from the pin, missed (030) |
| insertion delay, `reg_clk` | 420 ps | 341.5 ps from the source, 320.1 ps from the pin (030) |
| hold buffers | under 10% of cell area | 7.9% (1,972.7 of 25,011 um2 of standard cells, from the flow's reports) (030) |
| idle standard-cell power | at most 15% of full load | 11.6% (3.344 of 28.706 mW) (031, 033) |
| static IR drop, assumed M9 bump array of six rows | 3% per rail | 3.68% VDD, 3.13% VSS, missed (033) |
| planned size | about 114,000 cells, 36,700 flops | 115,354 cells, 36,811 flops; 115,376 with the macros in synthesis (028) |
| design rules | no marker outside the kit's stock classes | the sign-off's design rule check passed on its draw of windows (033) |

Figures name their runs (028 size, 029 placement, 030 clock tree, 033 whole
sign-off and own checks). Insertion is given from the clock source and from
the pin; the clock report gives each segment of the latest path (run 030).

What is open on `cme8`:

- Insertion delay of `core_clk` misses its limit by 11 ps. The first tree's
  distribution to the gates takes 156.5 ps against the plan's 100 ps. Gate
  copies and a non-default rule on every level were tried and gained 9 and
  2 ps (run 030), so the next tree needs a distribution of its own.
- One scan flip-flop enable sits on the net of the `scan_en` port buffer and
  misses hold in shift by 27.6 to 37.2 ps (runs 031, 033). The flow repairs
  hold in the functional mode only. A delay of 21 buffers on the twelve
  enables below the hold margin passed the sign-off's timing check in a
  trial (run 034); repair over the whole shift mode took 4,129 buffers.
- The static drop misses 3% on both rails (run 033). The rows beside column F end
  0.1 um short of an M5 strap, so their last 5.3 um hang on 0.018 um rails.
  Fed rail ends brought the sign-off's drop to 3.50% on VDD and 2.80% on
  VSS in a trial, and twice the M5 straps as well to 3.25% and 2.63%, with
  the fence macros' supply pins then worst (run 034).
- The sign-off's equivalence check proved all 36,856 registers in run 033,
  where run 031 had counted 36,970 on the same netlist and left 15 reader
  registers undecided. The difference was not looked into.
- At eight runs the mutants draw catches 25 of 30 (bar 26). The five
  survivors change nothing that a port or a stated behaviour shows (run 035).
  The control draw passes, 19 of 20 with the tests of commit `24e4622`.
- The rate figure is exactly 1000 at eight runs (1000.48 before rounding),
  and the eight-run testbench takes about 30 s of its 40 s budget (run 035).
- No hand-off views, design rule draws beyond the sign-off's own, or record
  of figures exist for `cme8` yet.

## Documents

- [doc/integration.rst](doc/integration.rst): integration notes for the chip
  team: outline, pins and layers, supply and the assumed bump array, clocks and
  balancing, port budgets, resets, scan, power, the hand-off views and how to
  time the block, and what rests on estimates.
- [doc/releases.rst](doc/releases.rst): the release notes of releases 1.0,
  1.1 and 1.2.
- [doc/plan.rst](doc/plan.rst): the design plan, with the planned size by
  unit, the floorplan, power grid, clocking and scan.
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

It checks both configurations side by side, `cme` in `build/flow` and
`cme8` in `build/cme8/flow`. For each it runs the sign-off checks of the lock,
the design description and the testbench, and beside them the flow through
placement, the equivalence of the placed netlist with the RTL, the early
sign-off checks of the placed design, the floorplan and scan check, and the
scan shift simulation. The mutants and coverage of the testbench run once, on
`cme`: both configurations build the same RTL, and `cme` is the released
configuration whose sign-off record carries them. The flow runs to the
legalized placement rather than stopping at global placement, because the
keep-outs around the macros are only honoured once cells are legalized.
A dry run of CI in a clean clone with an empty HOME passed in 17 minutes
at commit `8657945`, beside the whole sign-off of `cme8` (run 033).

`make full-rate-refill` runs the testbench's refill test, which the
sign-off's list leaves out, on the RTL for seeds 1 to 8. It fails in both
configurations and stands in the pending list as `full_rate_refill`
(run 035).

`make signoff` rebuilds every result from the committed files: the GDS of
release 1.0, the grid ECO of release 1.1 and the `scan_en` ECO of release
1.2. It then runs the whole sign-off of `signoff/cme_scan.toml` with the
release bars, the own checks of the targets that sign-off does not measure
(clock report, idle power, floorplan and scan, scan shift through every
chain, and the four-state reset simulation on the RTL and on the final
netlist) on the release 1.2 database, and writes the hand-off views from it
and checks them (`make handoff check-handoff`), the abstract against that of
release 1.1 too. Every own check runs even when the sign-off fails, and the
target fails unless the verdict is `SIGNOFF PASS` and every own check passed.
`SIGNOFF_ARGS` passes options such as `--record`, which the sign-off takes
only in a run without the release bars (`SIGNOFF_BARS=`), and `SIGNOFF_JOBS`
(8) sets the sign-off's jobs. `make signoff-1.1` does the same for release 1.1
with `signoff/cme_eco.toml`, and `make signoff-1.0` for release 1.0 with
`signoff/cme.toml`, without the release bars unless `SIGNOFF_ARGS` gives
them. All run outside CI. The release run of 1.2 (run 026) took 159
minutes from an empty build folder, with design rule draws running beside
it.

`make signoff CONFIG=cme8` runs the whole sign-off of `signoff/cme8.toml`
on the final layout of `cme8` in `build/cme8/flow`, with 4 jobs to stay
within the machine's 47 GB, and the own checks without the hand-off views. It
fails until `cme8` passes. `make signoff` without `CONFIG` stays the sign-off
of release 1.2.

Other targets: `make place` and `make final` (the flow through placement and
to the GDS), `make grid-eco` and `make scan-en-eco` (the ECO databases in
`build/eco/` and `build/eco_scan/`), `make scan-en-timing` (`scan_en` timed
in shift at SS, TT and FF; it fails on a negative slack), `make clock-report`,
`make scan-sim`, `make reset-sim`, `make reset-sim-place`, `make idle-power`,
`make handoff` and `make check-handoff`, `make unit-size` (cells, flip-flops
and area by unit), the pictures (`make picture`, `picture-final`,
`picture-eco`, `picture-grid`, `picture-scan-en`), and the further design
rule draws with their union of windows and markers (`make drc-draws` and
`drc-markers` on release 1.0, `eco-drc-*` on 1.1, `scan-drc-*` on 1.2). The
own checks read another database when given `FINAL_BUILD` and `FINAL_STAGE`,
as `make signoff` does. Every target builds `cme8` in its own folders when
given `CONFIG=cme8`. Results go under `build/`, which may be a link to a
cache folder. Every stage is redone only when the content of its inputs
changes.

`make handoff` writes the views for chip integration (GDS, netlist, SPEF,
abstract LEF, a timing model at SS and one at FF, the constraints and the
clock report) into `handoff/` of the build folder; the integration notes
describe them and how to time the block.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cme.sv` is the top |
| `tb/` | the self-checking testbench and the macro and clock-gate models |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases (eight-run cases in `tests/cases/runs8`) and the benches of the own simulations |
| `constraints/` | SDC of the `func` and `shift` modes, the `scan_en` case value of releases 1.0 and 1.1, and the SDC of the timing models |
| `flow/` | floorplan, power grid, scan, placement and later layout stages, hold ECO, clock report, idle power and hand-off views |
| `eco/` | the grid ECO of release 1.1 and the `scan_en` ECO of release 1.2, with their make targets |
| `scripts/` | own checks: floorplan, outline and scan, input port buffers, scan shift, reset simulation, idle power, size by unit, hand-off views, design rule draws, `scan_en` timing and loads, DEF net comparison, grid picture |
| `designs/` | the design description of `cme8` (`design.json` at the top is that of `cme`) |
| `signoff/` | sign-off configurations of releases 1.0, 1.1 and 1.2 and of `cme8`, locked limits and the pending list |
| `tools/` | everything that names the design tools |
| `runs/` | run table and records |
