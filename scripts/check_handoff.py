#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TIMING_SCRIPT = REPOSITORY / "scripts/check_handoff.tcl"
INTERFACE = REPOSITORY / "doc/interface.rst"

VIEWS = ["cme.gds", "cme.v", "cme.spef", "cme.lef", "cme_slow.lib", "cme_fast.lib", "cme.sdc",
         "cme_func.sdc", "cme_shift.sdc", "cme_handoff.sdc", "cme_clock.txt"]
CORNERS = ["slow", "fast"]

# Both views are timed by the same engine on the same parasitics, so only the model's own
# tables can part them. Setup and hold arcs are read at 0 ps transition, which is a point
# of their tables. Clock-to-output arcs are interpolated on the load axis between the
# pin's own capacitance (about 4 fF) and 23 fF, across a bend in the delay curves of the
# output buffers. That gave up to 0.5 ps on the last layout.
SLACK_TOLERANCE_PS = 1.0

# Clock tree paths are read at the 0 ps point of their tables, so only the rounding of the
# written values to 0.01 ps remains. The flat minimum period is printed to 0.01 ps, and the
# two periods differed by 0.03 ps on the last layout.
INSERTION_TOLERANCE_PS = 0.1
PERIOD_TOLERANCE_PS = 0.1


class Unreadable(Exception):
    pass


class Checks:
    def __init__(self):
        self.failed = []

    def report(self, name, passed, detail):
        print("%-30s %s  %s" % (name, "PASS" if passed else "FAIL", detail))
        if not passed:
            self.failed.append(name)


# lef against def

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO cme\b(.*?)^END cme\b", text, re.S | re.M)
    if not macro:
        raise Unreadable("%s has no MACRO cme" % path)
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    origin = re.search(r"ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body)
    if not size:
        raise Unreadable("%s gives cme no SIZE" % path)
    left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    outline = (left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        layers = set()
        boxes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)*)", match.group(2)):
            layers.add(layer)
            for rect in re.findall(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", rects):
                boxes.append(tuple(float(value) for value in rect))
        if not layers or not boxes:
            raise Unreadable("LEF pin %s has no shape" % match.group(1))
        pins[match.group(1)] = {"layers": layers, "boxes": boxes}
    if not pins:
        raise Unreadable("%s lists no pins" % path)
    return outline, pins


def read_obstructions(path):
    body = re.search(r"^  OBS\n(.*?)^  END\n", path.read_text(), re.S | re.M)
    layers = {}
    if body:
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)*)", body.group(1)):
            layers.setdefault(layer, set()).update(
                tuple(float(value) for value in rect)
                for rect in re.findall(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", rects))
    return layers


def compare_abstract(checks, lef_path, baseline_path, changed_layers):
    # The abstract of a metal-only change keeps every pin, and its obstructions
    # may differ only on the layers that the change redrew.
    _, pins = read_lef(lef_path)
    _, baseline = read_lef(baseline_path)
    differ = sorted(name for name in set(pins) | set(baseline)
                    if name not in pins or name not in baseline
                    or pins[name]["layers"] != baseline[name]["layers"]
                    or sorted(pins[name]["boxes"]) != sorted(baseline[name]["boxes"]))
    checks.report("abstract pins", not differ, "%d pins against %s" % (len(baseline), baseline_path)
                  + ("; differ: " + " ".join(differ[:5]) if differ else ", all equal"))

    obstructions = read_obstructions(lef_path)
    before = read_obstructions(baseline_path)
    layers = sorted(layer for layer in set(obstructions) | set(before)
                    if obstructions.get(layer) != before.get(layer))
    outside = [layer for layer in layers if layer not in changed_layers]
    checks.report("abstract obstructions", not outside,
                  "differ on %s" % (" ".join(layers) if layers else "no layer")
                  + ("; outside the changed layers: " + " ".join(outside) if outside else ""))


def read_def_pins(path):
    # Only the head of the final DEF is read, up to the end of its pin list.
    head = []
    with open(path) as stream:
        for line in stream:
            head.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(head)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    pins_start = re.search(r"^PINS (\d+) ;", text, re.M)
    if not (units and die and pins_start and text.rstrip().endswith("END PINS")):
        raise Unreadable("%s has no units, die area or pin list" % path)
    scale = int(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for entry in text[pins_start.end():].split(";")[:-1]:
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name:
            continue
        layers = set()
        boxes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not shapes:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            turn = ORIENTATIONS[place.group(3)]
            for layer, *corners in shapes:
                layers.add(layer)
                a = turn(int(corners[0]), int(corners[1]))
                b = turn(int(corners[2]), int(corners[3]))
                boxes.append(((x + min(a[0], b[0])) / scale, (y + min(a[1], b[1])) / scale,
                              (x + max(a[0], b[0])) / scale, (y + max(a[1], b[1])) / scale))
        if not boxes:
            raise Unreadable("DEF pin %s has no placed shape" % name.group(1))
        pins[name.group(1)] = {"layers": layers, "boxes": boxes}
    if len(pins) != int(pins_start.group(1)):
        raise Unreadable("%s announces %s pins and %d were read" % (path, pins_start.group(1), len(pins)))
    return outline, pins


def side(boxes, outline):
    # The edge nearest to the pin's first shape. A supply pin spans the die and has no side.
    left, bottom, right, top = outline
    x1, y1, x2, y2 = boxes[0]
    if x2 - x1 > (right - left) / 2 or y2 - y1 > (top - bottom) / 2:
        return "none"
    gaps = {"west": x1 - left, "east": right - x2, "south": y1 - bottom, "north": top - y2}
    return min(gaps, key=gaps.get)


def check_abstract(checks, lef_path, def_path):
    lef_outline, lef_pins = read_lef(lef_path)
    def_outline, def_pins = read_def_pins(def_path)

    passed = all(abs(a - b) < 0.0005 for a, b in zip(lef_outline, def_outline))
    checks.report("lef outline", passed, "LEF %.3f %.3f %.3f %.3f um, DEF %.3f %.3f %.3f %.3f um"
                  % (lef_outline + def_outline))

    only_lef = sorted(set(lef_pins) - set(def_pins))
    only_def = sorted(set(def_pins) - set(lef_pins))
    checks.report("lef pin names", not only_lef and not only_def,
                  "%d in the LEF, %d in the DEF" % (len(lef_pins), len(def_pins))
                  + ("; only in the LEF: " + " ".join(only_lef[:5]) if only_lef else "")
                  + ("; only in the DEF: " + " ".join(only_def[:5]) if only_def else ""))

    common = sorted(set(lef_pins) & set(def_pins))
    wrong = ["%s %s/%s" % (name, ",".join(sorted(lef_pins[name]["layers"])),
                           ",".join(sorted(def_pins[name]["layers"])))
             for name in common if lef_pins[name]["layers"] != def_pins[name]["layers"]]
    checks.report("lef pin layers", common and not wrong, "%d pins compared" % len(common)
                  + ("; differ (LEF/DEF): " + " ".join(wrong[:5]) if wrong else ""))

    wrong = []
    counts = {}
    for name in common:
        lef_side = side(lef_pins[name]["boxes"], lef_outline)
        def_side = side(def_pins[name]["boxes"], def_outline)
        counts[def_side] = counts.get(def_side, 0) + 1
        if lef_side != def_side:
            wrong.append("%s %s/%s" % (name, lef_side, def_side))
    checks.report("lef pin sides", common and not wrong,
                  " ".join("%s %d" % item for item in sorted(counts.items()))
                  + ("; differ (LEF/DEF): " + " ".join(wrong[:5]) if wrong else ""))


# top-level timing

def read_ports(netlist):
    # The port declarations follow the module header of the flat netlist.
    with open(netlist) as stream:
        text = stream.read(4_000_000)
    header = re.search(r"^module cme\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise Unreadable("%s has no module cme" % netlist)
    names = [name.strip() for name in header.group(1).split(",")]
    found = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text[header.end():], re.M)
    declarations = {name: (direction, width) for direction, width, name in found}
    if set(names) != set(declarations):
        raise Unreadable("%s declares other ports than its header lists" % netlist)
    return [(name,) + declarations[name] for name in names]


def write_top(path, ports):
    lines = ["module cme_top (%s);" % ", ".join(name for name, _, _ in ports)]
    lines += ["  %s %s%s;" % (direction, width, name) for name, direction, width in ports]
    lines.append("  cme u_cme (%s);" % ", ".join(".%s(%s)" % (name, name) for name, _, _ in ports))
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_budgets(ports):
    # Groups of the interface document's port table: the AXI4-Lite ports by their clock,
    # axi_phase alone, and the other core_clk ports by edge, each split into inputs and outputs.
    text = INTERFACE.read_text()
    rows = re.findall(r"^``(\w+)``\s+(in|out)\s+(\d+)\s+(\S+)\s+(\w+)\s+([\d.]+) ns\s*$", text, re.M)
    listed = set(re.findall(r"^``(\w+)``\s+(?:in|out)\s", text, re.M))
    names = {name for name, _, _ in ports}
    if listed != names:
        raise Unreadable("the port table of %s and the netlist differ: %s"
                         % (INTERFACE, " ".join(sorted(listed ^ names))))
    groups = {}
    for name, direction, _, clock, edge, budget in rows:
        if name not in names:
            raise Unreadable("port %s of the interface document is not in the netlist" % name)
        if clock == "reg_clk":
            group = "axi"
        elif name == "axi_phase":
            group = "axi_phase"
        elif edge == "north":
            group = "job"
        else:
            group = edge
        key = "%s_%s" % (group, direction)
        entry = groups.setdefault(key, {"clock": clock, "budget": float(budget) * 1000, "ports": []})
        if entry["clock"] != clock or entry["budget"] != float(budget) * 1000:
            raise Unreadable("ports of %s have more than one clock or budget" % key)
        entry["ports"].append(name)
    expected = {"west_in", "west_out", "east_in", "east_out", "job_in", "job_out", "axi_in", "axi_out",
                "axi_phase_out"}
    if set(groups) != expected:
        raise Unreadable("port groups %s, expected %s" % (sorted(groups), sorted(expected)))
    return groups


def read_block_sdc(path):
    text = path.read_text()
    found = {}
    period = re.search(r"create_clock -name core_clk -period ([\d.]+)", text)
    edges = re.search(r"create_generated_clock -name reg_clk -source \[get_ports \{?core_clk\}?\] "
                      r"-edges \{(\d+) (\d+) (\d+)\} \[get_pins \{?([^}\]]+)\}?\]", text)
    load = re.findall(r"set_load -pin_load ([\d.]+)", text)
    derates = re.findall(r"^set_timing_derate .*$", text, re.M)
    for clock in ("core_clk", "reg_clk"):
        for side_name in ("setup", "hold"):
            value = re.search(r"set_clock_uncertainty -%s ([\d.]+) %s$" % (side_name, clock), text, re.M)
            if value:
                found["%s_%s" % (side_name, clock)] = float(value.group(1))
    if not (period and edges and load and derates and len(found) == 4) or len(set(load)) != 1:
        raise Unreadable("%s lacks the clocks, uncertainties, one output load or derates" % path)

    # global derates, which the clock tree paths are held to
    factors = {"early": {}, "late": {}}
    for line in derates:
        words = line.split()
        if "[get_" in line or "-clock" in words or "-data" in words:
            continue
        kinds = [kind for kind in ("-cell_delay", "-net_delay") if kind in words]
        for kind in kinds or ["-cell_delay", "-net_delay"]:
            factors["early" if "-early" in words else "late"][kind] = float(words[-1])
    for side_name, kinds in factors.items():
        if len(kinds) != 2 or len(set(kinds.values())) != 1:
            raise Unreadable("%s gives no single %s derate for cells and wires" % (path, side_name))
        found["derate_%s" % side_name] = kinds["-cell_delay"]

    first, second, third, gate = edges.groups()
    found.update(period=float(period.group(1)), reg_cycles=(int(third) - int(first)) // 2,
                 reg_edges="%s %s %s" % (first, second, third), load=float(load[0]), derates=derates,
                 reg_gate=gate)
    return found


def write_top_spef(path, spef):
    # The block's parasitics under the top's names: instances and inner nets move into
    # u_cme, while the nets of the ports take the names of the top's ports. Read with
    # -path instead, the router leaves every net that crosses the boundary without its
    # wire (STA-3192), the clock root included.
    text = spef.read_text()
    names = text.find("*NAME_MAP")
    ports = text.find("*PORTS")
    nets = text.find("*D_NET")
    if not 0 < names < ports < nets or '*DESIGN "cme"' not in text[:names]:
        raise Unreadable("%s has no name map, port list or nets" % spef)
    port_names = {line.split()[0] for line in text[ports + len("*PORTS"):nets].splitlines()
                  if line.strip()}
    lines = []
    for line in text[names:ports].splitlines():
        entry = re.match(r"(\*\d+) (\S+)$", line)
        if entry and entry.group(2).replace("\\", "") not in port_names:
            line = "%s u_cme/%s" % entry.groups()
        lines.append(line)
    with open(path, "w") as stream:
        stream.write(text[:names].replace('*DESIGN "cme"', '*DESIGN "cme_top"'))
        stream.write("\n".join(lines) + "\n")
        stream.write(text[ports:])


def port_list(names, buses):
    return "{%s}" % " ".join(name + ("*" if name in buses else "") for name in names)


def write_top_sdc(path, block, groups, buses, arrivals):
    lines = ["set_units -time ps -capacitance fF", "",
             "create_clock -name core_clk -period %g [get_ports core_clk]" % block["period"],
             "set_clock_uncertainty -setup %g [get_clocks core_clk]" % block["setup_core_clk"],
             "set_clock_uncertainty -hold %g [get_clocks core_clk]" % block["hold_core_clk"],
             "set_propagated_clock [get_clocks core_clk]", "",
             "set_case_analysis 0 [get_ports scan_en]",
             "set_load %g [all_outputs]" % block["load"], ""] + block["derates"]
    # Budgets count from the mean arrival at the block's flip-flops of the port's clock, late
    # for setup and early for hold. The AXI4-Lite ports are two-cycle paths of core_clk,
    # because the master moves them only at the core_clk edges that are reg_clk edges,
    # and their setup delays carry the extra uncertainty of reg_clk.
    for key in sorted(groups):
        entry = groups[key]
        clock = entry["clock"]
        extra = block["setup_%s" % clock] - block["setup_core_clk"]
        late, early = arrivals["mean_late %s" % clock], arrivals["mean_early %s" % clock]
        ports = "[get_ports %s]" % port_list(entry["ports"], buses)
        lines.append("")
        if key.endswith("_in"):
            lines.append("set_input_delay -clock core_clk -max %.2f %s"
                         % (entry["budget"] + extra + late, ports))
            lines.append("set_input_delay -clock core_clk -min %.2f %s" % (early, ports))
        else:
            lines.append("set_output_delay -clock core_clk -max %.2f %s"
                         % (entry["budget"] + extra - early, ports))
            lines.append("set_output_delay -clock core_clk -min %.2f %s" % (-late, ports))
        if clock == "reg_clk":
            direction = "-from" if key.endswith("_in") else "-to"
            lines.append("set_multicycle_path -setup %d %s %s" % (block["reg_cycles"], direction, ports))
            lines.append("set_multicycle_path -hold %d %s %s" % (block["reg_cycles"] - 1, direction, ports))
    path.write_text("\n".join(lines) + "\n")


def run_timing(arguments, folder, corner, step, block, needed):
    log = folder / ("%s_%s.log" % (corner, step))
    result = folder / ("%s_%s.txt" % (corner, step))
    result.unlink(missing_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, CHECK_CORNER=corner, CHECK_STEP=step,
                       HANDOFF_DIR=str(arguments.handoff.resolve()), CHECK_DIR=str(folder.resolve()),
                       CHECK_REG_GATE=block["reg_gate"], CHECK_REG_EDGES=block["reg_edges"])
    command = shlex.split(arguments.router) + ["-log", str(log), str(TIMING_SCRIPT)]
    start = time.time()
    code = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL,
                          stderr=subprocess.STDOUT).returncode
    print("%-30s %s  %.0f s" % ("run %s %s" % (corner, step), "done" if code == 0 else "exit %d" % code,
                                time.time() - start))
    if code != 0 or not result.exists():
        raise Unreadable("%s %s timing run failed with exit code %d, see %s" % (corner, step, code, log))
    if "STA-3192" in log.read_text():
        raise Unreadable("%s %s timing run left nets without their wires (STA-3192), see %s"
                         % (corner, step, log))
    values = {}
    for line in result.read_text().splitlines():
        match = re.match(r"(\w+) (\w+) (-?[\d.]+(?:e[+-]?\d+)?|-?Inf)$", line)
        if not match:
            raise Unreadable("%s: line not understood: %s" % (result, line))
        values["%s %s" % match.group(1, 2)] = float(match.group(3))
    absent = [key for key in needed if key not in values]
    if absent:
        raise Unreadable("%s lacks %s" % (result, ", ".join(absent)))
    return values


def clock_pin(model):
    # min and max clock tree path of core_clk at the first point of the input transition
    # axis, and its minimum period
    text = model.read_text()
    templates = dict(re.findall(r"lu_table_template\((\w+)\) \{[^}]*?index_1\(\"([^\"]*)\"\)", text))
    pin = re.search(r"pin\(\"core_clk\"\) \{(.*?)\n    \}", text, re.S)
    if not pin:
        raise Unreadable("%s has no pin core_clk" % model)
    found = {}
    for kind in ("min", "max"):
        arc = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\(\"([^\"]*)\"\)"
                        % kind, pin.group(1))
        if not arc or arc.group(1) not in templates:
            raise Unreadable("core_clk in %s has no %s_clock_tree_path table" % (model, kind))
        if float(templates[arc.group(1)].split(",")[0]) != 0:
            raise Unreadable("the clock tree path table of %s starts above 0 ps" % model)
        found[kind] = float(arc.group(2).split(",")[0])
    period = re.search(r"timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*"
                       r"values\(\"([\d.]+)\"\)", pin.group(1))
    if not period:
        raise Unreadable("core_clk in %s has no minimum period" % model)
    found["period"] = float(period.group(1))
    return found


def check_timing(checks, arguments, folder):
    block = read_block_sdc(arguments.handoff / "cme.sdc")
    ports = read_ports(arguments.handoff / "cme.v")
    groups = read_budgets(ports)
    buses = {name for name, _, width in ports if width}
    write_top(folder / "cme_top.v", ports)
    write_top_spef(folder / "cme_top.spef", arguments.handoff / "cme.spef")
    (folder / "groups.tcl").write_text("set port_groups {\n%s}\n" % "".join(
        "  %s %s\n" % (key, port_list(groups[key]["ports"], buses)) for key in sorted(groups)))
    zero = {"mean_%s %s" % (kind, clock): 0.0 for kind in ("early", "late")
            for clock in ("core_clk", "reg_clk")}
    write_top_sdc(folder / "top_draft.sdc", block, groups, buses, zero)

    slacks = ["%s %s" % (check, key) for key in groups for check in ("setup", "hold")]
    sinks = ["%s %s" % (first, second) for first in ("earliest", "latest") for second in ("flops", "memories")]
    for corner in CORNERS:
        arrivals = run_timing(arguments, folder, corner, "measure", block, zero)
        write_top_sdc(folder / ("top_%s.sdc" % corner), block, groups, buses, arrivals)
        flat = run_timing(arguments, folder, corner, "flat", block, slacks + sinks + ["period_min core_clk"])
        model = run_timing(arguments, folder, corner, "model", block, slacks)

        for key in sorted(groups):
            for check in ("setup", "hold"):
                flat_slack, model_slack = flat["%s %s" % (check, key)], model["%s %s" % (check, key)]
                difference = model_slack - flat_slack
                if abs(flat_slack) < 1e6 and abs(model_slack) < 1e6:
                    checks.report("%s %s %s" % (corner, key, check), abs(difference) <= SLACK_TOLERANCE_PS,
                                  "flat %8.2f  model %8.2f  difference %6.2f ps"
                                  % (flat_slack, model_slack, difference))
                else:
                    checks.report("%s %s %s" % (corner, key, check), False,
                                  "unconstrained (flat %g, model %g)" % (flat_slack, model_slack))

        # The clock tree paths, like the delay arcs of the model, carry no derate, so they are
        # derated here as the top's constraints derate the arcs.
        paths = clock_pin(arguments.handoff / ("cme_%s.lib" % corner))
        for kind, flat_key, pick, derate in (("min", "earliest", min, block["derate_early"]),
                                             ("max", "latest", max, block["derate_late"])):
            flops, memories = flat["%s flops" % flat_key], flat["%s memories" % flat_key]
            model_value = paths[kind] * derate
            difference = model_value - pick(flops, memories)
            checks.report("%s core_clk %s insertion" % (corner, kind),
                          abs(difference) <= INSERTION_TOLERANCE_PS,
                          "model %.2f x %.2f  flat %.2f  difference %.2f ps (flops %.2f, memories %.2f)"
                          % (paths[kind], derate, pick(flops, memories), difference, flops, memories))

        difference = paths["period"] - flat["period_min core_clk"]
        checks.report("%s core_clk minimum period" % corner, abs(difference) <= PERIOD_TOLERANCE_PS,
                      "model %.2f  flat %.2f  difference %.2f ps"
                      % (paths["period"], flat["period_min core_clk"], difference))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final layout.")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--baseline", type=Path, help="abstract of the layout before a metal-only change")
    parser.add_argument("--changed-layers", default="", help="layers that the change redrew")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    checks = Checks()
    start = time.time()

    missing = [name for name in VIEWS if not (arguments.handoff / name).is_file()]
    if not arguments.def_file.is_file():
        missing.append(str(arguments.def_file))
    if arguments.baseline and not arguments.baseline.is_file():
        missing.append(str(arguments.baseline))
    checks.report("views", not missing, "missing: " + " ".join(missing) if missing
                  else "%d files in %s" % (len(VIEWS), arguments.handoff))

    steps = [("lef", lambda: check_abstract(checks, arguments.handoff / "cme.lef", arguments.def_file)),
             ("timing", lambda: check_timing(checks, arguments, arguments.out))]
    if arguments.baseline:
        steps.insert(1, ("baseline", lambda: compare_abstract(checks, arguments.handoff / "cme.lef", arguments.baseline,
                                                              arguments.changed_layers.split())))
    for name, step in steps:
        if missing:
            checks.report(name, False, "not run, views missing")
            continue
        try:
            step()
        except (Unreadable, OSError, KeyError, ValueError) as error:
            checks.report(name, False, str(error))

    print("%.0f s" % (time.time() - start))
    if checks.failed:
        print("HANDOFF CHECK FAIL: %d items (%s)" % (len(checks.failed), ", ".join(checks.failed)))
        return 1
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
