#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 16
EXTRA_CYCLES = 300
REPOSITORY = Path(__file__).resolve().parent.parent
MEMORY_MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x64.sv"]
THRESHOLDS = ["R", "L", "SL"]


def cell_models(model_folder, folder):
    # The kit ships RVT models only. The LVT and SLVT copies are renamed, and their
    # primitives dropped, because the three copies would otherwise define them three times.
    text = []
    for threshold in THRESHOLDS:
        for path in sorted(Path(model_folder).glob("asap7sc7p5t_*.v")):
            source = path.read_text()
            if threshold != "R":
                source = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", source, flags=re.S)
                source = source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}")
            text.append(source)
    target = Path(folder) / "cells.v"
    target.write_text("\n".join(text))
    return target


def simulate(command, files, top, folder, seed, log_name, netlist_options=""):
    file_list = Path(folder) / f"{top}.f"
    file_list.write_text("\n".join(str(item) for item in files) + "\n")
    line = command.format(files=file_list.resolve(), top=top, seed=seed)
    arguments = shlex.split(line) + shlex.split(netlist_options)
    log = Path(folder) / log_name
    with open(log, "w") as output:
        result = subprocess.run(arguments, cwd=folder, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, log


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    instance_pattern = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    cells = {}
    port_of_net = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
            if match:
                port_of_net[match.group(2).strip()] = match.group(1).strip()
            continue
        # an output port that a cell drives itself, once the port is buffered
        declared = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)$", statement)
        if declared:
            high, low, name = declared.groups()
            if high is None:
                port_of_net[name] = name
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    port_of_net[f"{name}[{bit}]"] = f"{name}[{bit}]"
            continue
        match = instance_pattern.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
        cells[match.group(2)] = (match.group(1), pins)
    return cells, port_of_net


def is_scan_flop(cell_type):
    return cell_type.startswith("SDF")


def trace_chains(cells, port_of_net):
    # loads of interest: scan inputs and the inputs of buffers and inverters
    loads = {}
    for name, (cell_type, pins) in cells.items():
        if is_scan_flop(cell_type) and "SI" in pins:
            loads.setdefault(pins["SI"], []).append((name, "SI"))
        elif re.match(r"(BUF|INV|CKINV|HB)", cell_type) and "A" in pins:
            loads.setdefault(pins["A"], []).append((name, "A"))
        elif name.startswith("scan_out_gate_") and "A" in pins:
            # the output gate holds scan_out low outside shift and passes the chain on A
            loads.setdefault(pins["A"], []).append((name, "A"))

    def endpoints(net):
        found = []
        stack = [(net, 0, 0)]
        while stack:
            current, inverted, inverters = stack.pop()
            if current in port_of_net:
                found.append((port_of_net[current], None, inverted, inverters))
            for name, pin in loads.get(current, []):
                cell_type, pins = cells[name]
                if pin == "SI":
                    found.append((None, name, inverted, inverters))
                elif "Y" in pins:
                    step = 1 if "INV" in cell_type else 0
                    stack.append((pins["Y"], inverted ^ step, inverters + step))
        return found

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = 0
        inverters = 0
        parity = 0
        end = None
        problem = None
        while True:
            found = [item for item in endpoints(net) if item[0] is None or item[0].startswith("scan_out")]
            if len(found) != 1:
                problem = f"{len(found)} scan loads after {flops} flops" if found else f"open after {flops} flops"
                break
            port, flop, inverted, count = found[0]
            parity ^= inverted
            inverters += count
            if port is not None:
                end = port
                break
            if flop in on_chain:
                problem = f"loops back to {flop} after {flops} flops"
                break
            on_chain.add(flop)
            flops += 1
            parity ^= 1
            net = cells[flop][1].get("QN")
            if net is None:
                problem = f"{flop} has no QN net"
                break
        if problem is None and end != f"scan_out[{chain}]":
            problem = f"ends at {end}"
        chains.append({"index": chain, "flops": flops, "inverters": inverters, "parity": parity, "problem": problem})

    scan_flops = {name for name, (cell_type, _) in cells.items() if is_scan_flop(cell_type)}
    return chains, scan_flops - on_chain, len(scan_flops)


def write_pattern(folder, cycles, seed):
    generator = random.Random(seed)
    words = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (Path(folder) / "scan_pattern.hex").write_text("".join(f"{word:04x}\n" for word in words))
    return words


def read_trace(path):
    # one bit stream a chain, with a mask of the known bits
    lines = Path(path).read_text().split()
    streams = []
    for chain in range(CHAINS):
        value = 0
        known = 0
        for cycle, line in enumerate(lines):
            bit = line[CHAINS - 1 - chain]
            if bit in "01":
                known |= 1 << cycle
                value |= int(bit) << cycle
        streams.append((value, known))
    return streams, len(lines)


def best_latency(pattern_bits, value, known, cycles, parity):
    # the latency whose shifted pattern disagrees least with what came out
    best = None
    for latency in range(cycles - 64):
        window = ((1 << (cycles - latency)) - 1) << latency
        expected = (pattern_bits << latency) ^ (window if parity else 0)
        misses = bin(((expected ^ value) | ~known) & window).count("1")
        if best is None or misses < best[1]:
            best = (latency, misses)
    return best


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--netlist-options", default="")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # chains as wired
    cells, port_of_net = read_netlist(arguments.netlist)
    chains, missing, scan_flops = trace_chains(cells, port_of_net)
    lengths = [chain["flops"] for chain in chains]
    print(f"netlist: {scan_flops} scan flops, chains of {min(lengths)} to {max(lengths)}, {len(missing)} flops on no chain")

    # shift
    cycles = max(lengths) + EXTRA_CYCLES
    words = write_pattern(folder, cycles, arguments.seed)
    files = [cell_models(arguments.cells, folder)]
    files += [REPOSITORY / model for model in MEMORY_MODELS]
    files += [Path(arguments.netlist).resolve(), f"+define+SCAN_CYCLES={cycles}", REPOSITORY / "tests/scan_shift_tb.sv"]
    code, log = simulate(arguments.simulator, files, "scan_shift_tb", folder, arguments.seed, "scan_shift.log",
                         arguments.netlist_options)
    trace = folder / "scan_trace.txt"
    if code != 0 or not trace.exists():
        print(f"simulation failed with exit code {code}, see {log}")
        print("scan-sim: FAIL")
        return 1
    streams, traced_cycles = read_trace(trace)

    # compare every chain with its own length and inversion
    failures = 0
    balanced = max(lengths) - min(lengths) <= 1
    print("chain  flops  inverters  output     latency  misses  result")
    for chain in chains:
        index = chain["index"]
        length = chain["flops"]
        pattern_bits = sum(((word >> index) & 1) << cycle for cycle, word in enumerate(words))
        value, known = streams[index]
        window = ((1 << (traced_cycles - length)) - 1) << length
        expected = (pattern_bits << length) ^ (window if chain["parity"] else 0)
        misses = bin(((expected ^ value) | ~known) & window).count("1")
        notes = []
        if chain["problem"]:
            notes.append(chain["problem"])
        if misses:
            latency, best = best_latency(pattern_bits, value, known, traced_cycles, chain["parity"])
            notes.append(f"pattern arrives after {latency} cycles" if best == 0 else "pattern lost")
        if not balanced and length not in (max(lengths), max(lengths) - 1):
            notes.append("shorter than the others")
        result = "ok" if not notes else "FAIL " + ", ".join(notes)
        failures += result != "ok"
        inversion = "inverted" if chain["parity"] else "true"
        print(f"{index:5d}  {length:5d}  {chain['inverters']:9d}  {inversion:9s}  {length:7d}  {misses:6d}  {result}")

    if missing:
        print(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
        failures += 1
    if not balanced:
        print(f"chains differ by {max(lengths) - min(lengths)} flops")
        failures += 1
    print(f"scan-sim: {'PASS' if failures == 0 else 'FAIL'} ({CHAINS} chains, {sum(lengths)} flops, {traced_cycles} shift cycles)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
