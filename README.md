# Jeonju-CME

Jeonju-CME (`cme`) is the compaction merge engine of a key-value SSD
controller. Firmware sends a job; the engine merges up to six sorted runs of
one tier of the log-structured tree into the next level at one record per
cycle, forwards every block whose key interval meets no other run as a single
descriptor, and writes rebuilt 4 KiB blocks toward the flash write path. A
second job type scores candidate files by their overlap with the next level.
It is one flat ASAP7 block at 1.0 GHz with 18 SRAM macros, delivered to the
chip as a hard block.

![routed layout of release 1.0, run 015](runs/015-final.png)

## Release 1.0

Release 1.0 is commit `f493054`, tagged `v1.0` (annotated). Its release run,
`make signoff SIGNOFF_ARGS=--release` from a clean clone of that commit with
an empty build folder, gave `SIGNOFF PASS cme: 29 passed` with the release
bars and nothing open, passed every own check, wrote the hand-off views and
passed their check, in 147 minutes (run 017; a first attempt, run 016, did not
finish in its session). It rebuilt the layout of run 015 (commit `69fc68d`)
with the same final DEF, the same hand-off views byte for byte and the same
figures, so the figures below name both runs. The picture is that layout
(run 015). Commits after the tag change records and documents only. On a
new build machine with an empty cache, the committed files rebuilt the same
final DEF, and `make signoff SIGNOFF_ARGS=--release` passed again with the
same figures (run 019).

The RTL is frozen (commit `d00e384`), and with it the outline: die and core
270.216 x 270.270 um (73,031 um2, against the die area goal of at most
73,032 um2), which 54% utilization of the scan-inserted netlist gives (the
derivation is in the plan's floorplan section). From the freeze on, an RTL
change needs a reason from a report, a review or a failing test.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| setup and hold, both modes, slow, typical and fast corners, 5% OCV | no negative slack | setup +46.0 ps (SS), hold +12.7 ps (FF) | 017, `f493054` (015, `69fc68d`) |
| merge rate, sustained workload | 1000 records per 1000 cycles | 1001 | 017, `f493054` (015, `69fc68d`) |
| die area (goal of the frozen outline) | at most 73,032 um2 | 73,031 um2 (270.216 x 270.270 um) | 017, `f493054` (015, `69fc68d`) |
| utilization at the floorplan, aspect | 54%, at most 1.3 | 54.00%, 1.000 | 017, `f493054` (015, `69fc68d`) |
| flops behind clock gates | at least 90% | 99.8% of 28,785 | 017, `f493054` (015, `69fc68d`) |
| SLVT cells | at most 32% | 3.4% of 125,856 | 017, `f493054` (015, `69fc68d`) |
| `core_clk` skew with macro clock delay | 80 ps | 67.7 ps | 017, `f493054` (015, `69fc68d`) |
| insertion delay, `core_clk` | 350 ps | 346.2 ps from the source, 321.1 ps from the pin | 017, `f493054` (015, `69fc68d`) |
| insertion delay, `reg_clk` | 420 ps | 316.6 ps from the source, 291.5 ps from the pin | 017, `f493054` (015, `69fc68d`) |
| hold buffers | under 10% of cell area | 9.2% (1,811.6 of 19,596.2 um2) | 017, `f493054` (015, `69fc68d`) |
| idle standard-cell power | at most 15% of full load | 10.6% (2.713 of 25.502 mW) | 017, `f493054` (015, `69fc68d`) |
| static IR drop, assumed M9 bump array on the frozen outline | 3% per rail | 2.41% VDD, 2.23% VSS (estimate) | 017, `f493054` (015, `69fc68d`) |
| planned size | about 89,300 cells, 28,800 flops (corrected; first estimate about 48,000) | 89,285 cells, 28,785 flops in synthesis | 017, `f493054` (015, `69fc68d`); plan from `d00e384` |
| design rules | no marker outside the kit's stock classes | 0 judged in each of fourteen draws; 473 of 784 windows drawn | 017, `f493054`; 018 and 019 (draws of the same layout) |

The skew, insertion, gated share, hold buffer, SLVT, utilization and idle
power figures come from the project's own scripts and the flow's reports;
timing, rate, drop, size and design rules come from the sign-off. Insertion
delay is given from the clock source, through the driving cell that the
constraints put on `core_clk` (25.0 ps at SS), and from the pin, where the
chip's tree balances to it; the limit is held against the larger figure.

## What is closed and what is open

Closed in this release: the planned size, corrected to the frozen netlist
with a table by unit in the plan; the drop analysed on a bump array derived
from the frozen outline; hold at FF raised to +12.7 ps by a hold ECO on the
routed database, for chip-level flat timing; insertion delay from the pin
beside the figure from the source; coverage in CI; `make signoff` failing on
any verdict but `SIGNOFF PASS`; the hand-off views, built and checked by
`make signoff`; the integration notes.

Open:
- The design rule deck ran on 473 of the die's 784 windows in fourteen draws
  (runs 018 and 019), and only windows with standard cells are drawn, so the windows
  over the macros alone were never checked. Its markers in the kit's stock
  classes are not judged; 181,067 of them lie on the supply grid's vias
  (V2.M3, V4.M5, V5.M6, V6.M7, V7.M8), which are the project's own shapes. V7.M8
  cannot be met with the kit's V7 cut under any M8 wire. A trial with M5
  straps one cut wide removed V2.M3 and V4.M5 and passed slack, power, drop
  and clocks, but broke a judged M5 enclosure rule at two places, so it was
  not taken into this release (run 015).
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
once cells are legalized. A dry run of CI in a clean clone took 19 minutes (run 015).

`make signoff` rebuilds every result from the committed files to the GDS, runs
the whole sign-off, then the own checks of the targets that sign-off does not
measure (clock report, idle power, floorplan and scan, scan shift, and the
four-state reset simulation on the RTL and on the final netlist), and then
writes the hand-off views and checks them (`make handoff check-handoff`). Every
own check runs even when the sign-off fails, and the target fails unless the
verdict is `SIGNOFF PASS` and every own check passed. `SIGNOFF_ARGS` passes
options such as `--release` or `--record`, and `SIGNOFF_JOBS` (8) sets the
sign-off's jobs. It runs outside CI and took 133 minutes from a
clean clone, with other runs beside it (run 015); run 014 took 74 minutes alone.

Other targets: `make place` (the flow through placement), `make final` (the
flow to the GDS, with the hold ECO on the routed database as stage `7_eco`),
`make clock-report`, `make picture` and `make picture-final`, `make scan-sim`,
`make reset-sim` and `make reset-sim-place` (the four-state reset simulation on
the RTL and on the placed netlist), `make idle-power`, `make unit-size` (cells,
flip-flops and area by unit, for the plan), `make handoff` and
`make check-handoff` (below), and `make drc-draws` with `make drc-markers`
(further draws of the sign-off's design rule windows, and the union of their
windows and markers). Results go under `build/`, which may be a link to a cache
folder. Every stage is redone only when the content of its inputs changes.

## Hand-off views

`make handoff` writes the views for chip integration into `handoff/` of the
build folder, from the final routed database: GDS, the scan-inserted netlist,
SPEF, the abstract LEF, a timing model at SS and one at FF whose `core_clk`
pin carries the insertion delay as clock tree path tables, the constraints and
the clock report. Each model is written in a run of its own from
`constraints/cme_handoff.sdc`, the functional mode without a driving cell on
the inputs. `make check-handoff` compares the abstract with the final DEF and
the models with flat timing of the netlist and SPEF in a small top at SS and
FF, port group by port group. The integration notes describe each view and how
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
| `scripts/` | own checks: floorplan, outline and scan, scan shift, reset simulation, idle power, size by unit, hand-off views, design rule draws |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | everything that names the design tools |
| `runs/` | run table and records |
