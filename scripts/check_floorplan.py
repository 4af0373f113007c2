#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.5
MAX_ASPECT = 1.3
FROZEN_OUTLINE_UM = {6: (270.216, 270.270), 8: (299.808, 299.970)}
HALO_UM = 2.0
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = 7

PIN_SIDES = [
    (r"rd_|core_clk$", "west", {"M6"}),
    (r"wr_|desc_", "east", {"M6"}),
    (r"job_|axi_|core_rst_n$|reg_rst_n$", "north", {"M5", "M7"}),
    (r"scan_", "south", {"M5", "M7"}),
]

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


def read_lef_masters(platform):
    masters = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                           kind.group(1) if kind else "")
    return masters


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    if not start:
        return ""
    end = text.index("END %s" % name, start.end())
    return text[start.end():end]


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if match:
            components[match.group(1).replace("\\", "")] = (
                match.group(2), (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None)
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+) \+ NET (\S+)", entry)
        layer = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name:
            pins[name.group(1)] = {
                "net": name.group(2),
                "special": "+ SPECIAL" in entry,
                "use": re.search(r"USE (\w+)", entry).group(1) if "USE" in entry else "SIGNAL",
                "layers": set(re.findall(r"LAYER (\w+)", entry)),
                "location": (int(place.group(2)), int(place.group(3))) if place and layer else None,
            }
    design["pins"] = pins

    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        terminals = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        nets[match.group(1)] = {
            "terminals": [(inst.replace("\\", ""), pin) for inst, pin in terminals],
            "layers": set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry)),
        }
    design["nets"] = nets

    design["blockages"] = []
    for match in re.finditer(r"- PLACEMENT( \+ SOFT)?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES")):
        design["blockages"].append((bool(match.group(1)), tuple(int(v) for v in match.groups()[1:])))
    return design


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print("%-12s %s  %s" % (name, "pass" if passed else "FAIL", detail))
        if not passed:
            self.failed += 1


def instance_box(design, masters, name):
    master, place = design["components"][name]
    width, height = masters[master][:2]
    x, y, orient = place
    units = design["units"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(checks, design, masters):
    units = design["units"]
    lx, ly, ux, uy = (value / units for value in design["die"])
    core = (ux - lx) * (uy - ly)
    area = taps = 0.0
    for master, _ in design["components"].values():
        width, height, kind = masters[master]
        if "WELLTAP" in kind or master.startswith("TAPCELL"):
            taps += width * height
        else:
            area += width * height
    utilization = 100 * area / core
    checks.report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  "%.2f %% of %.0f um2 without taps (%.2f %% with), target %.0f %%"
                  % (utilization, core, 100 * (area + taps) / core, UTILIZATION))
    aspect = max(ux - lx, uy - ly) / min(ux - lx, uy - ly)
    checks.report("aspect", aspect <= MAX_ASPECT,
                  "%.1f x %.1f um, %.3f, at most %.1f" % (ux - lx, uy - ly, aspect, MAX_ASPECT))


def check_outline(checks, designs, runs):
    frozen = FROZEN_OUTLINE_UM.get(runs)
    sizes = []
    for design in designs:
        units = design["units"]
        lx, ly, ux, uy = (value / units for value in design["die"])
        sizes.append((ux - lx, uy - ly))
    found = ", ".join("%.3f x %.3f um" % size for size in sizes)
    if frozen is None:
        checks.report("outline", False, "%s, no frozen outline for RUNS = %d" % (found, runs))
        return
    passed = all(abs(width - frozen[0]) < 0.0005 and abs(height - frozen[1]) < 0.0005 for width, height in sizes)
    checks.report("outline", passed, "%s, frozen at %.3f x %.3f um" % ((found,) + frozen))


def macro_roles(names, runs):
    roles = {}
    pairs = (runs + 1) // 2
    for name in names:
        if re.search(r"g_pair\[(\d+)\]", name):
            pair = int(re.search(r"g_pair\[(\d+)\]", name).group(1))
            roles[name] = ("W", "MY") if pair < (pairs + 1) // 2 else ("M", "R0")
        elif "u_candidate_table" in name:
            roles[name] = ("W", "MY")
        elif "u_next_table" in name:
            roles[name] = ("M", "R0")
        elif re.search(r"g_bank\[(\d+)\]", name):
            bank = int(re.search(r"g_bank\[(\d+)\]", name).group(1))
            roles[name] = ("F", "R0") if bank < (runs + 1) // 2 else ("F", "MY")
        elif re.search(r"g_ring\[(\d+)\]", name):
            roles[name] = ("E", "R0")
        else:
            roles[name] = (None, None)
    return roles


def check_macros(checks, design, masters, runs):
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    macros = [name for name, (master, _) in design["components"].items() if masters[master][2] == "BLOCK"]
    expected = 2 * ((runs + 1) // 2) + runs + 4 + 2
    checks.report("macros", len(macros) == expected, "%d found, %d expected for RUNS = %d"
                  % (len(macros), expected, runs))

    roles = macro_roles(macros, runs)
    boxes = {name: instance_box(design, masters, name) for name in macros}
    wrong = []
    for name in macros:
        column, orient = roles[name]
        actual = ORIENT_NAMES.get(design["components"][name][1][2], "?")
        if column is None or actual != orient:
            wrong.append("%s %s" % (name, actual))
    columns = {}
    for name in macros:
        columns.setdefault(roles[name][0], []).append(boxes[name][0])
    order = [min(columns[column]) for column in "WFME" if column in columns]
    placed_in_order = order == sorted(order) and len(order) == 4
    flush = (abs(min(columns.get("W", [1e9])) - die[0]) < 0.06
             and abs(max(boxes[name][2] for name in macros if roles[name][0] == "E") - die[2]) < 0.06)
    checks.report("orientation", not wrong and placed_in_order and flush,
                  "columns W F M E from west to east, pins toward the channels"
                  + ("" if not wrong else ", wrong: " + ", ".join(wrong[:4])))

    clashes = [a for a in macros for b in macros if a < b and overlaps(boxes[a], boxes[b])]
    outside = [name for name in macros if not (die[0] - 1e-6 <= boxes[name][0] and boxes[name][2] <= die[2] + 1e-6
                                               and die[1] - 1e-6 <= boxes[name][1] and boxes[name][3] <= die[3] + 1e-6)]
    intruders = 0
    for name, (master, place) in design["components"].items():
        if masters[master][2] == "BLOCK" or place is None:
            continue
        box = instance_box(design, masters, name)
        for macro in macros:
            grown = (boxes[macro][0] - HALO_UM, boxes[macro][1] - HALO_UM,
                     boxes[macro][2] + HALO_UM, boxes[macro][3] + HALO_UM)
            if overlaps(box, grown):
                intruders += 1
                break
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    checks.report("halos", not clashes and not outside and intruders == 0 and len(soft) >= 2,
                  "%d cells within %.0f um of a macro, %d macro overlaps, %d outside, %d soft blockages"
                  % (intruders, HALO_UM, len(clashes), len(outside), len(soft)))


def check_pins(checks, design):
    lx, ly, ux, uy = design["die"]
    misplaced = []
    signal_pins = 0
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        for pattern, side, layers in PIN_SIDES:
            if re.match(pattern, name):
                break
        else:
            misplaced.append(name + " has no side")
            continue
        if pin["location"] is None:
            misplaced.append(name + " unplaced")
            continue
        x, y = pin["location"]
        distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
        if min(distances, key=distances.get) != side or not pin["layers"] <= layers:
            misplaced.append("%s on %s" % (name, "/".join(sorted(pin["layers"]))))
    checks.report("pins", not misplaced, "%d signal pins by prefix on their edge and layer%s"
                  % (signal_pins, "" if not misplaced else ", wrong: " + ", ".join(misplaced[:4])))


def check_layers(checks, design, flow_dir):
    settings = open(os.path.join(flow_dir, "common.tcl")).read()
    ranges = dict(re.findall(r"set (signal|clock)_layers M(\d+)-M\d+", settings))
    tops = dict(re.findall(r"set (signal|clock)_layers M\d+-M(\d+)", settings))
    setting_ok = len(tops) == 2 and all(int(top) <= TOP_SIGNAL_LAYER for top in tops.values()) \
        and all(int(low) >= 1 for low in ranges.values())
    high_nets = [name for name, net in design["nets"].items()
                 if any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in net["layers"])]
    high_pins = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                 and any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in pin["layers"])]
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    supply_ok = all("M9" in pin["layers"] for pin in supply_pins)
    checks.report("layers", setting_ok and not high_nets and not high_pins and supply_ok,
                  "signals M%s-M%s, clocks M%s-M%s, %d nets and %d pins above M%d, %d supply pins on M9: %s"
                  % (ranges.get("signal"), tops.get("signal"), ranges.get("clock"), tops.get("clock"),
                     len(high_nets), len(high_pins), TOP_SIGNAL_LAYER, len(supply_pins), "yes" if supply_ok else "no"))


def check_chains(checks, design, stitched_required):
    components = design["components"]
    loads = {}
    drivers = {}
    port_nets = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["terminals"]:
            if inst == "PIN":
                port_nets[pin] = net_name
            else:
                loads.setdefault(net_name, []).append((inst, pin))
                drivers.setdefault((inst, pin), net_name)
    scan_flops = [name for name, (master, _) in components.items() if master.startswith("SDFH")]
    plain_flops = [name for name, (master, _) in components.items() if master.startswith("DFF")]
    connected = [name for name in scan_flops if (name, "SI") in drivers]
    if not connected and not stitched_required:
        checks.report("chains", len(plain_flops) == 4,
                      "not stitched yet, %d scan flops, %d flops kept off the chains" % (len(scan_flops), len(plain_flops)))
        return

    def next_flops(net_name, depth=64):
        found = []
        for inst, pin in loads.get(net_name, []):
            master = components[inst][0]
            if pin == "SI":
                found.append(inst)
            elif depth and pin == "A" and re.match(r"(BUF|HB|INV|CKINV|CKBUF)", master):
                out = drivers.get((inst, "Y"))
                if out:
                    found += next_flops(out, depth - 1)
        return found

    def reaches_port(net_name, port, depth=64):
        if port_nets.get(port) == net_name:
            return True
        for inst, pin in loads.get(net_name, []):
            # the output gate that holds scan_out low outside shift passes the chain on A
            passes = re.match(r"(BUF|HB|INV|CKINV|CKBUF)", components[inst][0]) or inst.startswith("scan_out_gate_")
            if depth and pin == "A" and passes:
                out = drivers.get((inst, "Y"))
                if out and reaches_port(out, port, depth - 1):
                    return True
        return False

    lengths = []
    problems = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        net_name = port_nets.get("scan_in[%d]" % chain)
        length = 0
        flop = None
        while net_name:
            following = sorted(set(next_flops(net_name)) - seen)
            if len(following) != 1:
                break
            flop = following[0]
            seen.add(flop)
            length += 1
            net_name = drivers.get((flop, "QN"))
        if flop is None or not reaches_port(drivers.get((flop, "QN")), "scan_out[%d]" % chain):
            problems.append("chain %d does not reach scan_out" % chain)
        lengths.append(length)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    off_chain = len(scan_flops) - len(seen)
    checks.report("chains", not problems and balanced and off_chain == 0 and len(plain_flops) == 4,
                  "%d chains of %d to %d flops, %d scan flops off the chains, %d flops kept off%s"
                  % (SCAN_CHAINS, min(lengths), max(lengths), off_chain, len(plain_flops),
                     "" if not problems else ", " + problems[0]))


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan targets of cme on its DEF files.")
    parser.add_argument("floorplan", help="DEF written by the floorplan stage")
    parser.add_argument("placed", nargs="?", help="DEF of a later stage, once the chains are stitched")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--runs", type=int, default=int(os.environ.get("RUNS", "8")))
    args = parser.parse_args()
    if not args.platform:
        parser.error("PLATFORM_DIR or --platform is needed")

    masters = read_lef_masters(args.platform)
    flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    checks = Checks()
    floorplan = read_def(args.floorplan)
    check_utilization(checks, floorplan, masters)
    design = read_def(args.placed) if args.placed else floorplan
    check_outline(checks, [floorplan, design], args.runs)
    check_macros(checks, design, masters, args.runs)
    check_pins(checks, design)
    check_layers(checks, design, flow_dir)
    check_chains(checks, design, args.placed is not None)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
