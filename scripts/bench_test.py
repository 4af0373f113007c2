#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

from scan_shift import REPOSITORY, simulate

BENCH_TOP = "cme_tb"


def defines(entry):
    return [f"+define+{name}={value}" for name, value in (entry.get("defines") or {}).items()]


def main():
    parser = argparse.ArgumentParser(description="one testbench test on the RTL, outside the sign-off's list")
    parser.add_argument("--description", required=True, help="design description of the configuration")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--test", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1], help="values of the testbench's +seed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.description).read_text())
    bench = design["bench"]
    files = defines(design) + [REPOSITORY / name for name in design["files"]]
    files += sorted((REPOSITORY / "tb/models").glob("*.sv"))
    files += defines(bench) + [f"+incdir+{REPOSITORY / folder}" for folder in bench["inc"]]
    files += [REPOSITORY / name for name in bench["files"]]

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    failed = []
    for seed in arguments.seeds:
        code, log = simulate(arguments.simulator, files, BENCH_TOP, folder, seed,
                             f"{arguments.test}_{seed}.log", f"+test={arguments.test} +seed={seed}")
        lines = log.read_text().splitlines()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        for line in lines:
            if line.startswith((arguments.test, "ERROR", "BENCH ")):
                print(f"seed {seed}: {line}")

        # the test must end with its own verdict, since a crash prints none
        if code != 0 or verdicts != ["BENCH PASS"]:
            failed.append(seed)

    if failed:
        print(f"bench test {arguments.test}: FAIL for {len(failed)} of {len(arguments.seeds)} seeds ({', '.join(map(str, failed))}), logs in {folder}")
        return 1
    print(f"bench test {arguments.test}: PASS for {len(arguments.seeds)} seeds")
    return 0

if __name__ == "__main__":
    sys.exit(main())
