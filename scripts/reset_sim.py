#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

from scan_shift import MEMORY_MODELS, REPOSITORY, cell_models, simulate


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the control outputs")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--runs", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sources", default=str(REPOSITORY), help="folder that holds the design's files")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--netlist-options", default="")
    parser.add_argument("--cells", help="folder of the kit's Verilog cell models")
    arguments = parser.parse_args()

    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    files = [f"+define+CME_RUNS={arguments.runs}"]
    if arguments.netlist:
        files += [cell_models(arguments.cells, folder)]
        files += [REPOSITORY / model for model in MEMORY_MODELS]
        files += [Path(arguments.netlist).resolve(), "+define+CME_NETLIST"]
        options = arguments.netlist_options
    else:
        design = json.loads((REPOSITORY / "design.json").read_text())
        sources = Path(arguments.sources).resolve()
        files += [sources / name for name in design["files"]]
        files += sorted((REPOSITORY / "tb/models").glob("*.sv"))
        options = ""
    files += [REPOSITORY / "tests/reset_sim_tb.sv"]

    code, log = simulate(arguments.simulator, files, "reset_sim_tb", folder, arguments.seed, "reset_sim.log", options)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("unknown ", "traffic:", "checked ")) or " unknown in " in line:
            print(line)

    passed = code == 0 and any(line.startswith("checked ") and " 0 unknown" in line for line in lines)
    if code != 0 and not any(line.startswith("checked ") for line in lines):
        print(f"simulation ended with exit code {code}, see {log}")
    print(f"reset-sim: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
