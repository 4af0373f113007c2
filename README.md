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

![routed layout of release 1.4, run 040](runs/040-final.png)

## Current release: 1.4

Release 1.4 is commit `cc2077d`. Its layout is built by `make final` from the
flow of commit `0a056bd` and the RTL of release 1.3. Run 040, `make signoff
SIGNOFF_BARS= SIGNOFF_ARGS=--record` in a clean clone of `bb170d2` with an
empty build folder, rebuilt every result from the committed files, gave
`SIGNOFF PASS cme: 28 passed` and wrote the record of `runs/signoff.csv`.
The release run (041), `make signoff` with the release bars in a clean clone
of `cc2077d` with an empty build folder, rebuilt the same final DEF and gave
`SIGNOFF PASS cme: 29 passed` with `release: true`, nothing unrun and every
figure within its record. Every own check passed in both runs, the hand-off
check included, so `make signoff` passed.

Against release 1.3 the design is unchanged and the flow is mended:

- the stages after the tree read the constraints once the wires are loaded,
  so hold repair times the port paths against the register that the
  sign-off uses, and hold at FF is at least +10 ps everywhere, which the
  sign-off configuration now holds as a goal,
- each hand-off model is written from its own corner's libraries and carries
  the minimum period of the register paths,
- the `scan_out` gates stand beside their pins and take `scan_en` ahead of
  its fanout tree,
- the leakage recovery also works when the routed slack is under its margin,
- the route stage calls the router again when its first call leaves markers.

The release notes ([doc/releases.rst](doc/releases.rst)) give each release's
commit, changes, runs and what it closed.

## Targets

Every target is held at SS, 0.63 V, 100 C with OCV, and hold also at FF.

| target | limit | release 1.4 (current) | release 1.3 |
|---|---|---|---|
| setup and hold, both modes, slow, typical and fast corners, 5% OCV | no negative slack; hold at FF at least +10 ps for the chip's flat timing (a goal of the sign-off) | setup +19.7 ps (SS), shift +397.5 ps (SS); hold +12.9 ps (FF) between registers and +15.6 ps (FF) on the input paths (040) | setup +23.5 ps (SS); hold +8.7 ps (FF) on `rd_ret_data` input paths, under the +10 ps (037, 038) |
| `scan_en` in shift, as an input of the shift budget | no negative slack | timed with no case value by the sign-off; on the flow's extraction, enable hold +67.5 / +45.5 / +30.1 ps at SS / TT / FF, setup to `scan_out` +1734.0 ps at SS and hold +47.1 ps at FF (039) | enable hold +14.2 ps (FF), setup to `scan_out` +71.4 ps (SS) (037) |
| merge rate, sustained workload | 1000 records per 1000 cycles | 1001 (040) | 1001 (037) |
| die area (goal of the frozen outline) | at most 73,032 um2 | 73,031 um2 (270.216 x 270.270 um) (040) | 73,031 um2 |
| utilization at the floorplan, aspect | 54%, at most 1.3 | 54.01%, 1.000, frozen outline (040) | 54.01%, 1.000 (037) |
| flops behind clock gates | at least 90% | 99.8% of 28,785 (040) | 99.8% of 28,785 (037) |
| SLVT cells | at most 32% | 1.9% of 123,983 (040) | 2.4% of 124,015 (037) |
| `core_clk` skew with macro clock delay | 80 ps | 59.8 ps (040) | 70.0 ps (037) |
| insertion delay, `core_clk` | 350 ps | 332.7 ps from the source, 310.2 ps from the pin (040) | 343.3 ps, 318.8 ps (037) |
| insertion delay, `reg_clk` | 420 ps | 299.3 ps from the source, 276.7 ps from the pin (040) | 300.9 ps, 276.4 ps (037) |
| hold buffers | under 10% of cell area | 9.0% (1,751.6 of 19,372.8 um2) (040) | 8.9% (037) |
| idle standard-cell power at SS | at most 15% of full load | 14.4% (2.978 of 20.653 mW) (040) | 14.8% (037) |
| idle standard-cell power at TT, information | | 10.4% (2.579 of 24.744 mW) (040) | 10.7% (037) |
| static IR drop, assumed M9 bump array on the frozen outline | 3% per rail | 2.78% VDD, 2.66% VSS (040) | 2.78% VDD, 2.66% VSS (037) |
| planned size | about 89,300 cells, 28,800 flops (corrected; first estimate about 48,000) | 90,099 cells in synthesis, 89,792 without buffers and ties, 28,785 flops (040) | 90,099 cells in synthesis, 28,785 flops (037) |
| design rules | no marker outside the kit's stock classes | 0 judged on the sign-off's draw of 157 of 784 windows; 62,335 stock markers in it (040) | 0 judged on 157 of 784 windows; 61,801 stock markers (037) |

Figures name their runs. The skew, insertion, gated share, hold buffer,
SLVT, utilization and idle power figures come from the project's own checks
(`make clock-report`, `make shares`, `make idle-power`, `make
check-floorplan`), which `make signoff` runs on the final database, and the
`scan_en` figures from `make scan-en-timing` on the same layout; timing,
rate, drop, size and design rules come from the sign-off. Insertion delay is
given from the clock source, through the driving cell that the constraints
put on `core_clk`, and from the pin, where the chip's tree balances to it;
the limit is held against the larger figure. The idle figure at SS is the
judged one; the typical figure is given as information.

## What is open

- The layout stages time FF through a scene of a design linked to the SS
  libraries, which leaves out arcs that only the FF libraries have (the
  unconditional B to Y arc of `XNOR2x2_ASAP7_75t_R`, run 039). The
  sign-off and the hand-off views link FF alone. How far this moves the
  flow's hold repair at FF was not measured.
- The grid stage reroutes signal nets near the redrawn grid vias without
  timing them. It took the slow setup on the flow's extraction from +14.5
  to +11.1 ps on the layout of release 1.4 and from +17.1 to +7.7 ps on an
  earlier layout of the same flow, through the nets of fence memory
  inputs, and to -1.1 ps on `cme8` (run 039). Only the sign-off's timing
  of the final layout judges it.
- The register count of the rtl check varied between sign-off runs on the
  same inputs in releases 1.0 to 1.2 (runs 015 to 026); the cause was not
  looked into.
- The sign-off's mutants draw caught 26 of 30 (bar 85%) and the control draw
  18 of 20 (run 040). The survivors change the engine's clock enable, the
  intake's busy term, a fence hold bit and a table index; no port or stated
  behaviour of `cme` was shown to reveal them, and no test was added.
- The design rule deck ran on the sign-off's draw of 157 of the die's 784
  windows of release 1.4 (run 040); no further draws were made. Only windows
  with standard cells are drawn, so the windows over the macros alone were
  never checked. Markers in the kit's stock classes are not judged.
- The markers of V7.M8 on the grid's V7 cuts stay. The kit's V7 cut
  (0.032 um) is narrower than M8's least width (0.040 um), so no M7 to M8 via
  can meet the rule.
- The sign-off's rtl check rests 15 of its compare points
  (`u_reader.a_base`) on random runs of 20,000 cycles rather than a proof
  (runs 015 to 040).
- A bottom-level job in which every run but one refills at once misses full
  rate by 1 to 9 cycles in 2,176 or 2,432 records, although it meets every
  condition under which the interface promises full rate. The testbench's
  `test=refill` shows it for 4 of 8 seeds at six runs and at eight (`make
  full-rate-refill`, run 035), and for 4 of 8 seeds (2, 4, 6 and 7) at six
  runs on the mended RTL (run 037). The test stays outside the sign-off's
  list of tests, and the miss stands in the pending list as
  `full_rate_refill`. The rate of the sustained workload is
  not affected.
- The testbench's `test=reset_both` did not end at seed 7 with the simulator
  and was not traced. The simulator and the sign-off's Verilator draw
  different jobs from one seed (run 035).
- The memories have typical-only timing views and no layout; memory paths,
  memory power and the drop are estimates.
- The drop rests on the assumed bump array, a requirement on the chip stated
  in the integration notes.

Run records are in [runs/](runs/README.rst). Open sign-off items stand in
[signoff/pending](signoff/pending). Its sign-off rows are those of `cme8`,
its own rows `cme8_insertion` and `cme8_idle_power` are those of `cme8`, and
`full_rate_refill` covers both configurations.

## Eight-run block `cme8` (under work)

`cme8` is the same RTL at a fan-in of eight runs, with 22 macros, built from
`designs/cme8.json` and signed off by `signoff/cme8.toml`. Its outline is
frozen at 299.808 x 299.970 um. Its first full pass (runs 028 to 033) ended
in a whole sign-off, `SIGNOFF FAIL cme8` with 24 checks passed, on the RTL
before the read request mend. The flow of release 1.4 built its latest
layout from the mended RTL (run 039), with the leaf clusters of the first
pass (`flow/cme8/6_cts.tcl`). Only the own checks were run on it; it has had
no sign-off. Every failing item stands under `cme8` in
[signoff/pending](signoff/pending). Closure and its release follow.

| target | limit | `cme8`, first full pass | `cme8`, layout of run 039, own checks |
|---|---|---|---|
| setup and hold, both modes, SS, TT and FF, 5% OCV (hold at FF at least +10 ps for the chip's flat timing) | no negative slack | func: setup +60.2 ps (SS), hold +11.4 ps (FF); shift: setup +146.2 ps (SS), hold -37.2 ps (SS), -29.6 ps (TT), -27.6 ps (FF) on one `scan_en` path (033) | not signed off; on the flow's extraction setup -1.1 ps (SS), hold +12.1 ps (FF) |
| `scan_en` in shift, as an input of the shift budget | no negative slack | the same path misses hold (033) | on the flow's extraction: enable hold +98.3 / +63.5 / +36.3 ps at SS / TT / FF, setup to `scan_out` +1728.2 ps at SS, hold +46.6 ps at FF |
| merge rate, sustained workload with 8 runs | 1000 records per 1000 cycles | 1000 (033) | not run |
| outline and utilization | 54%, aspect at most 1.3, frozen | 299.808 x 299.970 um (89,933 um2), 53.99%, aspect 1.001 (029) | as the first pass |
| flops behind clock gates | at least 90% | 99.8% of 36,811 (030) | 99.8% |
| SLVT cells | at most 32% | 4.9% of 158,519 (030) | 2.2% of 158,772 |
| `core_clk` skew with macro clock delay | 80 ps | 63.6 ps (030) | 60.4 ps |
| insertion delay, `core_clk` | 350 ps | 361.0 ps from the source, 339.6 ps from the pin, missed (030) | 357.6 ps, 336.2 ps, missed |
| insertion delay, `reg_clk` | 420 ps | 341.5 ps, 320.1 ps (030) | 321.7 ps, 300.3 ps |
| hold buffers | under 10% of cell area | 7.9%, from the flow's reports (030) | 9.0% (2,229.6 of 24,756.8 um2) |
| idle standard-cell power | at most 15% of full load at SS | 11.6% at TT (031, 033) | 15.7% at SS (3.736 of 23.768 mW), missed; 11.1% at TT |
| static IR drop, assumed M9 bump array of six rows | 3% per rail | 3.68% VDD, 3.13% VSS, missed (033) | not run |
| planned size | about 114,000 cells, 36,700 flops | 115,354 cells, 36,811 flops (028) | as the first pass |
| design rules | no marker outside the kit's stock classes | the sign-off's draw passed (033) | not run |

Figures name their runs (028 size, 029 placement, 030 clock tree, 033 whole
sign-off and own checks); the last column is run 039.

What is open on `cme8`:

- Insertion delay of `core_clk` misses its limit by 7.6 ps (run 039). The top
  of the tree follows the placement, and the distribution to the gates took
  156 to 200 ps in the builds of run 039 against the plan's 100 ps. Gate
  copies and a non-default rule on every level gained 9 and 2 ps (run 030),
  and the leaf clusters of `cme` made it worse (408.8 ps, run 036), so the
  next tree needs a trunk of fixed buffers to the quarters.
- Idle power at SS misses 15% (15.7%, run 039), where the first pass was
  judged at TT only.
- The grid stage left the slow setup at -1.1 ps on the flow's extraction
  (run 039).
- Hold in shift is met on the flow's extraction by the `scan_en` hold stage,
  but has not been judged by the sign-off, and the hold goal of 10 ps stands
  in the pending list with it.
- The static drop misses 3% on both rails (run 033). The rows beside column
  F end 0.1 um short of an M5 strap, so their last 5.3 um hang on 0.018 um
  rails. Fed rail ends brought the sign-off's drop to 3.50% on VDD and 2.80%
  on VSS in a trial, and twice the M5 straps as well to 3.25% and 2.63%, with
  the fence macros' supply pins then worst (run 034).
- The sign-off's equivalence check proved all 36,856 registers in run 033,
  where run 031 had counted 36,970 on the same netlist and left 15 reader
  registers undecided. The difference was not looked into.
- At eight runs the mutants draw catches 25 of 30 (bar 26). The five
  survivors change nothing that a port or a stated behaviour shows (run 035).
- No hand-off views, design rule draws beyond the sign-off's own, or record
  of figures exist for `cme8` yet.

## Documents

- [doc/integration.rst](doc/integration.rst): integration notes for the chip
  team: outline, pins and layers, supply and the assumed bump array, clocks and
  balancing, port budgets, resets, scan, power, the hand-off views and how to
  time the block, and what rests on estimates.
- [doc/releases.rst](doc/releases.rst): the release notes of releases 1.0
  to 1.4.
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
A dry run of CI in a clean clone with an empty HOME passed in 7 minutes
at commit `0b5611c`.

`make full-rate-refill` runs the testbench's refill test, which the
sign-off's list leaves out, on the RTL for seeds 1 to 8. It failed in both
configurations on the RTL before the read request mend (run 035), fails at
six runs on the mended RTL (run 037), and stands in the pending list as
`full_rate_refill`.

`make signoff` rebuilds every result from the committed files, from
synthesis to the final layout with its grid stage. It then runs the whole
sign-off of `signoff/cme.toml` with the release bars, the own checks of the
targets that sign-off does not measure (clock report, SLVT and hold-buffer
shares, idle power at SS, floorplan and scan, scan shift through every chain,
and the four-state reset simulation on the RTL and on the final netlist) on
the final database, and writes the hand-off views from it and checks them
(`make handoff check-handoff`). Every own check runs even when the sign-off
fails, and the target fails unless the verdict is `SIGNOFF PASS` and every
own check passed. `SIGNOFF_ARGS` passes options such as `--record`, which the
sign-off takes only in a run without the release bars (`SIGNOFF_BARS=`), and
`SIGNOFF_JOBS` (8) sets the sign-off's jobs. It runs outside CI.

`make signoff CONFIG=cme8` runs the whole sign-off of `signoff/cme8.toml`
on the final layout of `cme8` in `build/cme8/flow`, with 4 jobs to stay
within the machine's 47 GB and without the release bars, and the own checks
without the hand-off views. It fails until `cme8` passes.

The ECOs of releases 1.1 and 1.2 (`eco/eco.mk`, `eco/scan_en.tcl`,
`eco/scan_en_query.tcl`) and the configurations that judged them
(`signoff/cme_eco.toml`, `signoff/cme_scan.toml`) stay in the tree outside
the build and CI. They start from the release 1.0 flow, so they run at
commit `67948d5`, where `make signoff`, `make signoff-1.1` and `make
signoff-1.0` rebuild and judge releases 1.2, 1.1 and 1.0. The grid ECO of
release 1.1 became the flow's grid stage (`flow/grid.tcl`).

Other targets: `make place` and `make final` (the flow through placement and
to the final layout), `make scan-en-timing` (`scan_en` timed in shift at SS,
TT and FF; it fails on a negative slack), `make clock-report`, `make shares`,
`make scan-sim`, `make reset-sim`, `make reset-sim-place`, `make idle-power`,
`make handoff` and `make check-handoff`, `make unit-size` (cells,
flip-flops and area by unit), the pictures (`make picture`,
`picture-final`), and the further design rule draws with their union of
windows and markers (`make drc-draws` and `drc-markers`). The own checks
read another database when given `FINAL_BUILD` and `FINAL_STAGE`. Every
target builds `cme8` in its own folders when given `CONFIG=cme8`. Results go
under `build/`, which may be a link to a cache folder. Every stage is redone
only when the content of its inputs changes.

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
| `flow/` | floorplan, power grid, scan, placement and later layout stages (`scan_en` hold, leakage recovery and hold ECO, grid vias), clock report, idle power and hand-off views |
| `eco/` | the `scan_en` ECO of release 1.2 and the make targets of the ECOs of releases 1.1 and 1.2, which run at commit `67948d5` |
| `scripts/` | own checks: floorplan, outline and scan, input port buffers, SLVT and hold-buffer shares, scan shift, reset simulation, idle power, size by unit, hand-off views, design rule draws, `scan_en` timing and loads, DEF net comparison, grid picture |
| `designs/` | the design description of `cme8` (`design.json` at the top is that of `cme`) |
| `signoff/` | sign-off configurations of `cme` and `cme8` (and of releases 1.1 and 1.2), locked limits and the pending list |
| `tools/` | everything that names the design tools |
| `runs/` | run table and records |
