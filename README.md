# Jeonju-CME

Jeonju-CME (`cme`) is the compaction merge engine of a key-value SSD
controller. Firmware sends a job; the engine merges up to six sorted runs of
one tier of the log-structured tree into the next level at one record per
cycle, forwards every block whose key interval meets no other run as a single
descriptor, and writes rebuilt 4 KiB blocks toward the flash write path. A
second job type scores candidate files by their overlap with the next level.
It is one flat ASAP7 block at 1.0 GHz with 18 SRAM macros.

![routed layout, run 012](runs/012-final.png)

The RTL is frozen (commit `d00e384`), and with it the outline: die and core
270.216 x 270.270 um, which 54% utilization of the scan-inserted netlist gives
(the derivation is in the plan's floorplan section). From the freeze on, an
RTL change needs a reason from a report, a review or a failing test.

The whole sign-off passed on the layout of run 012 (run 013, `SIGNOFF PASS
cme: 28 passed`), in both modes at the slow, typical and fast corners. One
target is missed: the cell count, 89,285 against about 48,000. It stands in
[signoff/pending](signoff/pending), beside the locked size limit, which allows
twice the specified count.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| setup and hold, both modes, slow and fast corners, 5% OCV | no negative slack | setup +47.2 ps, hold +4.1 ps (sign-off) | 012, `330508a` |
| merge rate, sustained workload | 1000 records per 1000 cycles | 1001 | 012, `330508a` |
| utilization at the floorplan, aspect | 54%, at most 1.3 | 54.00%, 1.000 (270.216 x 270.270 um) | 012, `330508a` |
| flops behind clock gates | at least 90% | 99.8% of 28,785 | 012, `330508a` |
| SLVT cells | at most 32% | 3.5% of 120,485 | 012, `330508a` |
| `core_clk` skew with macro clock delay | 80 ps | 67.6 ps | 012, `330508a` |
| insertion delay, `core_clk` | 350 ps | 346.1 ps | 012, `330508a` |
| insertion delay, `reg_clk` | 420 ps | 316.5 ps | 012, `330508a` |
| hold buffers | under 10% of cell area | 7.4% (1,418 um2) | 012, `330508a` |
| idle standard-cell power | at most 15% of full load | 10.7% (2.709 of 25.306 mW) | 012, `330508a` |
| static IR drop | 3% per rail | 2.82% VDD, 2.15% VSS, from an assumed M9 bump array (estimate) | 012, `330508a` |
| cell count | about 48,000 | 89,285 (open: see runs 001 and 011) | 012, `330508a` |

Insertion delay is counted from the clock source, so it includes the delay of
the driving cell that the constraints put on `core_clk`. The skew, insertion,
gated share, hold buffer, SLVT, utilization and idle power figures come from
the project's own scripts and the flow's reports; timing, rate, IR drop and
cell count come from the sign-off.

Run records are in [runs/](runs/README.rst). Open items stand in
[signoff/pending](signoff/pending).

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with the floorplan, power
  grid and clocking.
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
testbench and its mutants, the flow through placement, the equivalence of the
placed netlist with the RTL, the early sign-off checks of the placed design,
the floorplan and scan check, and the scan shift simulation. The flow runs to
the legalized placement rather than stopping at global placement, because the
keep-outs around the macros are only honoured once cells are legalized.

`make signoff` rebuilds every result from the committed files to the GDS, runs
the whole sign-off and then the own checks of the targets that sign-off does
not measure (clock report, idle power, floorplan and scan, scan shift, and the
four-state reset simulation on the RTL and on the final netlist). It runs
outside CI and took 74 minutes from a clean clone (run 014).

Other targets: `make place` (the flow through placement), `make final` (the
flow to the GDS), `make clock-report`, `make picture` and `make picture-final`,
`make scan-sim`, `make reset-sim` and `make reset-sim-place` (the four-state
reset simulation on the RTL and on the placed netlist), `make idle-power` and
`make handoff` (below). Results go under
`build/`, which may be a link to a cache folder.

## Hand-off views

`make handoff` writes the views for chip integration into `handoff/` of the
build folder, from the routed database. The timing models are written from
`constraints/cme_handoff.sdc`, which is the functional mode without a driving
cell on the inputs, with the wires extracted from the layout. Each corner is
written in a run of its own, because with both corners loaded the fast model
took values of the slow corner.

| file | contents |
|---|---|
| `cme.gds` | layout, with the memories as empty cells |
| `cme.v` | scan-inserted netlist without tap and filler cells |
| `cme.spef` | extracted parasitics |
| `cme.sdc` | constraints of the timing models with every value resolved |
| `cme_func.sdc` | constraints of the functional mode, as kept in the repository |
| `cme_handoff.sdc` | constraints of the timing models, as kept in the repository |
| `cme.lef` | abstract with the outline, signal pins, supply pins on M8 and M9, and obstructions |
| `cme_clock.txt` | clock report: skew, insertion delay and gated share, and the memory clock arrivals |
| `cme_slow.lib` | timing model at SS, 0.63 V, 100 C |
| `cme_fast.lib` | timing model at FF, 0.77 V, 0 C |

The two constraint files as kept take the port budgets from a procedure file of the
sign-off installation, so `cme.sdc` is the one to use outside it. The clock
pin `core_clk` of each model carries the insertion delay as
`min_clock_tree_path` and `max_clock_tree_path` tables over the transition at
the pin. The earliest sink is a memory clock pin, which is clocked ahead of the
flip-flops by the memory's internal delay. The models carry no OCV derate, so
the top level applies its own. The router writes every model with 0.70 V and
25 C, and `flow/handoff.tcl` replaces these with the corner's values.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cme.sv` is the top |
| `tb/` | the self-checking testbench and the macro and clock-gate models |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases and the benches of the own simulations |
| `constraints/` | SDC of the `func` and `shift` modes, and of the timing models |
| `flow/` | floorplan, power grid, scan, placement and later layout stages, clock report, idle power and hand-off views |
| `scripts/` | own checks: floorplan, outline and scan, scan shift, reset simulation, idle power |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | everything that names the design tools |
| `runs/` | run table and records |
