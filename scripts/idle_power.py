#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_shift import MEMORY_MODELS, REPOSITORY, cell_models, read_netlist, simulate

BENCH_TOP = "cme_tb"
DESIGN_INSTANCE = "dut"
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
POWER_SCRIPT = REPOSITORY / "flow/idle_power.tcl"
# the requirements' targets hold at the slow corner; the typical corner is given beside it
CORNERS = ["slow", "typical"]
JUDGED_CORNER = "slow"
CORNER_NAMES = {"slow": "SS, 0.63 V, 100 C", "typical": "TT, 0.70 V, 25 C"}


class StepFailed(Exception):
    pass


DESCRIPTION = REPOSITORY / "design.json"


def defines(entry):
    return [f"+define+{name}={value}" for name, value in (entry.get("defines") or {}).items()]


def bench_files():
    bench = json.loads(DESCRIPTION.read_text())["bench"]
    files = defines(bench) + [f"+incdir+{REPOSITORY / folder}" for folder in bench["inc"]]
    return files + [REPOSITORY / name for name in bench["files"]]


def rtl_files():
    design = json.loads(DESCRIPTION.read_text())
    files = defines(design) + [REPOSITORY / name for name in design["files"]]
    return files + sorted((REPOSITORY / "tb/models").glob("*.sv"))


def figures(log):
    found = {}
    for line in log.read_text().splitlines():
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def bench_failed(log):
    return any(line.startswith("BENCH FAIL") for line in log.read_text().splitlines())


def find_window(arguments, test, folder):
    # Take the window from an RTL run of the same test, because recording must start
    # before the netlist run prints where its window begins. The netlist run is then
    # held to the same start.
    code, log = simulate(arguments.simulator, rtl_files() + bench_files(), BENCH_TOP, folder, arguments.seed,
                         f"rtl_{test}.log", f"+test={test}")
    values = figures(log)
    start = values.get(f"{test}_start_ns")
    end = values.get(f"{test}_end_ns")
    if code != 0 or bench_failed(log):
        raise StepFailed(f"RTL run of {test} failed with exit code {code}, see {log}")
    if start is None or end is None or end <= start:
        raise StepFailed(f"RTL run of {test} printed no window ({test}_start_ns, {test}_end_ns), see {log}")
    return start, end


def record_activity(arguments, test, window, folder, cells_file):
    start, end = window
    activity = folder / f"{test}.saif"
    activity.unlink(missing_ok=True)
    files = [cells_file] + [REPOSITORY / model for model in MEMORY_MODELS]
    files += [Path(arguments.netlist).resolve()] + bench_files()
    recording = arguments.activity_options.format(activity=activity, scope=f"{BENCH_TOP}.{DESIGN_INSTANCE}",
                                                  start_ps=start * 1000, end_ps=end * 1000)
    options = f"{arguments.netlist_options} +test={test} {recording}"

    # the run is stopped at the window's end, so its exit code is not a verdict
    code, log = simulate(arguments.simulator, files, BENCH_TOP, folder, arguments.seed, f"netlist_{test}.log", options)
    values = figures(log)
    if bench_failed(log):
        raise StepFailed(f"netlist run of {test} failed, see {log}")
    if values.get(f"{test}_start_ns") != start:
        raise StepFailed(f"netlist run of {test} did not reach its window at {start} ns as the RTL did, see {log}")
    if f"{test}_end_ns" in values and values[f"{test}_end_ns"] != end:
        raise StepFailed(f"netlist run of {test} ended its window at {values[f'{test}_end_ns']} ns, the RTL at {end} ns")
    if not activity.exists():
        raise StepFailed(f"netlist run of {test} wrote no activity (exit code {code}), see {log}")

    with open(activity) as file:
        header = file.read(1000)
    scale = re.search(r"\(TIMESCALE (\d+) ps\)", header)
    duration = re.search(r"\(DURATION (\d+)\)", header)
    if not scale or not duration:
        raise StepFailed(f"{activity} gives no duration in ps")
    recorded_ns = int(duration.group(1)) * int(scale.group(1)) / 1000
    if recorded_ns != end - start:
        raise StepFailed(f"{activity} covers {recorded_ns:g} ns, the window {end - start} ns")
    return activity


def saif_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def pin_activity(activity, cells, target):
    # The simulator records the nets of the design and the pins of the memory models only,
    # since it treats the kit's cell models as leaves, and the power analysis reads
    # activity from pins. Every cell pin is therefore given the activity of its net.
    lines = activity.read_text().splitlines()
    path = []
    nets = {}
    recorded = set()
    insert_at = None
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("(INSTANCE "):
            path.append(line.split(" ", 1)[1])
            if len(path) == 3:
                recorded.add(path[2])
        elif line == "(NET":
            in_nets = True
        elif line == ")":
            if in_nets:
                in_nets = False
                if path == [BENCH_TOP, DESIGN_INSTANCE]:
                    insert_at = index + 1
            elif path:
                path.pop()
        elif in_nets and path == [BENCH_TOP, DESIGN_INSTANCE]:
            name, values = line[1:-1].split(" ", 1)
            nets[name] = values
    if insert_at is None:
        raise StepFailed(f"{activity} holds no nets of {BENCH_TOP}.{DESIGN_INSTANCE}")

    records = []
    for name, (_, pins) in cells.items():
        instance = saif_name(name)
        if instance in recorded:
            continue
        entries = [f"({pin} {nets[saif_name(net)]})" for pin, net in pins.items() if saif_name(net) in nets]
        if entries:
            records += [f"(INSTANCE {instance}", "(NET", *entries, ")", ")"]
    target.write_text("\n".join(lines[:insert_at] + records + lines[insert_at:]) + "\n")
    return target


def cell_power(arguments, activity, name, corner, folder):
    out = folder / f"power_{name}_{corner}"
    environment = dict(os.environ, POWER_DESIGN=str(Path(arguments.design).resolve()),
                       POWER_SPEF=str(Path(arguments.spef).resolve()), POWER_ACTIVITY=str(activity),
                       POWER_SCOPE=f"{BENCH_TOP}/{DESIGN_INSTANCE}", POWER_OUT=str(out), POWER_CORNER=corner)
    log = folder / f"power_{name}_{corner}.log"
    command = shlex.split(arguments.power_tool) + ["-log", str(log), str(POWER_SCRIPT)]
    result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    report = Path(f"{out}.json")
    annotation = Path(f"{out}.annotation")
    if result.returncode != 0 or not report.exists() or not annotation.exists():
        raise StepFailed(f"power analysis of {name} at {corner} failed with exit code {result.returncode}, see {log}")

    groups = json.loads(report.read_text())
    parts = {kind: 1000 * sum(groups[group][kind] for group in CELL_GROUPS) for kind in ("internal", "switching", "leakage")}
    counts = {}
    for line in annotation.read_text().splitlines():
        match = re.match(r"\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    total_pins = sum(counts.values())
    if total_pins == 0:
        raise StepFailed(f"power analysis of {name} at {corner} counted no pins, see {annotation}")
    annotated = total_pins - counts.get("unannotated", 0)
    return {"internal": parts["internal"], "switching": parts["switching"], "leakage": parts["leakage"],
            "cells": sum(parts.values()), "macros": 1000 * groups["Macro"]["total"],
            "annotated": annotated, "pins": total_pins}


def main():
    global DESCRIPTION
    parser = argparse.ArgumentParser(description="standard-cell power of the idle run against the sustained workload, "
                                     "judged at the slow corner (SS, 0.63 V, 100 C) and given at the typical one")
    parser.add_argument("--design", required=True, help="routed database")
    parser.add_argument("--netlist", required=True, help="its netlist")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--netlist-options", default="")
    parser.add_argument("--activity-options", required=True,
                        help="simulator options with {activity}, {scope}, {start_ps} and {end_ps}")
    parser.add_argument("--power-tool", required=True, help="command that runs a Tcl script with -log FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--workload-test", default="workload")
    parser.add_argument("--idle-test", default="idle")
    parser.add_argument("--limit", type=float, default=15.0, help="idle power in percent of full load")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins with activity")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--description", default=str(DESCRIPTION), help="design description of the configuration")
    arguments = parser.parse_args()
    DESCRIPTION = Path(arguments.description).resolve()

    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    runs = [("workload", arguments.workload_test), ("idle", arguments.idle_test)]
    results = {}
    windows = {}
    try:
        for path in (arguments.design, arguments.netlist, arguments.spef, arguments.cells):
            if not Path(path).exists():
                raise StepFailed(f"{path} is missing")
        cells, _ = read_netlist(arguments.netlist)
        cells_file = cell_models(arguments.cells, folder)
        for name, test in runs:
            windows[name] = find_window(arguments, test, folder)
            activity = record_activity(arguments, test, windows[name], folder, cells_file)
            pins = pin_activity(activity, cells, folder / f"{name}_pins.saif")
            for corner in CORNERS:
                results[name, corner] = cell_power(arguments, pins, name, corner, folder)
    except StepFailed as problem:
        print(problem)
        print("idle-power: FAIL")
        return 1

    # figures; the limit is held at the slow corner, the typical figure is information
    failures = []
    print("corner    window    test      from ns  to ns   annotated pins         internal  switching  leakage  cells mW  macros mW")
    for corner in CORNERS:
        for name, test in runs:
            result = results[name, corner]
            start, end = windows[name]
            share = 100.0 * result["annotated"] / result["pins"]
            pins = f"{result['annotated']}/{result['pins']}"
            print(f"{corner:8s}  {name:8s}  {test:8s}  {start:7d}  {end:6d}  {pins:13s} {share:6.2f} %  "
                  f"{result['internal']:8.3f}  {result['switching']:9.3f}  {result['leakage']:7.3f}  "
                  f"{result['cells']:8.3f}  {result['macros']:9.3f}")
            if share < arguments.min_annotated:
                failures.append(f"{name} at {corner}: {result['annotated']} of {result['pins']} pins annotated, "
                                f"below {arguments.min_annotated:g} %")
    for corner in CORNERS:
        if results["workload", corner]["cells"] <= 0:
            print(f"full load gives no standard-cell power at {corner}")
            print("idle-power: FAIL")
            return 1
        ratio = 100.0 * results["idle", corner]["cells"] / results["workload", corner]["cells"]
        judged = corner == JUDGED_CORNER
        print(f"{CORNER_NAMES[corner]}: idle standard-cell power {results['idle', corner]['cells']:.3f} mW is "
              f"{ratio:.1f} % of full load {results['workload', corner]['cells']:.3f} mW"
              + (f" (limit {arguments.limit:g} %)" if judged else " (information)"))
        if judged and ratio > arguments.limit:
            failures.append(f"idle power {ratio:.1f} % of full load at {CORNER_NAMES[corner]}, above {arguments.limit:g} %")
    for failure in failures:
        print(failure)
    print(f"idle-power: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
