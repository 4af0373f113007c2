#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

CELL = re.compile(r"^\s+([A-Za-z][\w$]*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


class Failure(Exception):
    pass


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', block).group(1)
            area = re.search(r"\barea\s*:\s*([\d.]+)", block)
            outputs = set()
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', block):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", block[pin.end():])
                if direction and direction.group(1) == "output":
                    outputs.add(pin.group(1))
            cells[name] = {
                "area": float(area.group(1)) if area else 0.0,
                "flop": re.search(r"\bff\s*\(", block) is not None,
                "outputs": outputs,
            }
    return cells


def read_macro_footprints(paths):
    footprints = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                footprints[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return footprints


def read_totals(path):
    totals = {}
    for line in open(path):
        match = re.match(r"(cells|registers|area) ([\d.]+)$", line.strip())
        if match and match.group(1) not in totals:
            totals[match.group(1)] = float(match.group(2))
    missing = {"cells", "registers", "area"} - set(totals)
    if missing:
        raise Failure(f"{path}: no {', '.join(sorted(missing))} line")
    return totals


def plain(name):
    return name[1:] if name.startswith("\\") else name


def module_body(text):
    return text.split(");", 1)[1]


# each leaf cell of the hierarchy, by its flat name, with the path of the module it sits in
def read_hierarchy(path):
    modules = {}
    for text in re.split(r"^module\s+", open(path).read(), flags=re.M)[1:]:
        name = re.match(r"(\S+?)\s*\(", text).group(1)
        modules[name] = [(master, plain(instance)) for master, instance, _ in CELL.findall(module_body(text))]
    tops = set(modules) - {master for cells in modules.values() for master, _ in cells}
    if len(tops) != 1:
        raise Failure(f"{path}: expected one top module, found {sorted(tops)}")
    top = tops.pop()

    homes = {}
    instances = {"": top}

    def walk(module, prefix):
        for master, instance in modules[module]:
            if master in modules:
                instances[prefix + instance] = master
                walk(master, prefix + instance + ".")
            else:
                homes[prefix + instance] = prefix[:-1]

    walk(top, "")
    return top, instances, homes


def nets_of(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [net.strip() for net in connection[1:-1].split(",")]
    return [connection] if connection else []


def read_netlist(path, library):
    cells = []
    for master, name, body in CELL.findall(module_body(open(path).read())):
        if master not in library:
            raise Failure(f"{path}: cell {plain(name)} has master {master}, which no Liberty file holds")
        inputs = []
        outputs = []
        for pin, connection in CONNECTION.findall(body):
            side = outputs if pin in library[master]["outputs"] else inputs
            side.extend(net for net in nets_of(connection) if not re.match(r"\d+'[bh]", net))
        cells.append({"master": master, "name": plain(name), "inputs": inputs, "outputs": outputs})
    return cells


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def module_name(master):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", master)


def main():
    parser = argparse.ArgumentParser(description="Cells, flip-flops and area of cme by unit, from a synthesis with the hierarchy kept.")
    parser.add_argument("--hierarchy", required=True, help="netlist with the modules kept")
    parser.add_argument("--netlist", required=True, help="the same netlist written flat, with cell names that begin with their module path")
    parser.add_argument("--log", required=True, help="synthesis log with the cells, registers and area lines")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros, for their footprint")
    parser.add_argument("--split", nargs="*", default=[], help="instances of the top whose own instances are rows")
    parser.add_argument("--unscanned", nargs="*", default=[], help="rows whose flip-flops keep their cell at the scan swap")
    parser.add_argument("--flat", help="flat netlist of the main flow, compared cell by cell type")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    footprints = read_macro_footprints(args.lef)
    totals = read_totals(args.log)
    top, instances, homes = read_hierarchy(args.hierarchy)
    cells = read_netlist(args.netlist, library)

    # rows are the instances of the top or of a split instance, and each of these containers has a row of its own
    containers = [""] + args.split
    for name in args.split:
        if name not in instances:
            raise Failure(f"{args.hierarchy}: no instance {name} to split")

    def parent(path):
        return max((other for other in instances if path.startswith(other + ".")), key=len, default="")

    rows = [path for path in instances if path and path not in containers and parent(path) in containers]

    def row_of(home):
        for row in rows:
            if home == row or home.startswith(row + "."):
                return row
        return None

    # every cell of the flat netlist must sit in the hierarchy, and the other way round
    unassigned = [cell["name"] for cell in cells if cell["name"] not in homes]
    if unassigned:
        raise Failure(f"{len(unassigned)} cells of {args.netlist} are in no module of {args.hierarchy}, such as {unassigned[0]}")
    if len(cells) != len(homes):
        raise Failure(f"{args.netlist} has {len(cells)} cells, {args.hierarchy} has {len(homes)}")

    # A cell that synthesis left in a container, such as an inverter on a unit's output, joins the
    # row that drives all of its inputs. Cells that read more than one row stay as the container's glue.
    driver = {}
    for index, cell in enumerate(cells):
        for net in cell["outputs"]:
            driver[net] = index
    assigned = [row_of(homes[cell["name"]]) for cell in cells]
    in_container = [index for index in range(len(cells)) if assigned[index] is None]
    placed_by_synthesis = collections.Counter(homes[cells[index]["name"]] for index in in_container)
    changed = True
    while changed:
        changed = False
        for index in in_container:
            if assigned[index] is not None:
                continue
            sources = {driver[net] for net in cells[index]["inputs"] if net in driver}
            source_rows = {assigned[source] for source in sources}
            container = homes[cells[index]["name"]]
            if len(source_rows) == 1 and None not in source_rows:
                candidate = source_rows.pop()
                if not container or candidate.startswith(container + "."):
                    assigned[index] = candidate
                    changed = True
    for index in in_container:
        if assigned[index] is None:
            assigned[index] = homes[cells[index]["name"]] or top

    # sizes by row
    scan_twin = {}
    sizes = collections.OrderedDict()
    for name in sorted(rows, key=natural) + args.split + [top]:
        sizes[name] = collections.Counter()
    unknown = [name for name in args.unscanned if name not in sizes]
    if unknown:
        raise Failure(f"no row {unknown[0]} among the rows")
    for index, cell in enumerate(cells):
        size = sizes[assigned[index]]
        master = cell["master"]
        area = library[master]["area"]
        size["liberty_area"] += area
        if master in footprints:
            size["macros"] += 1
            size["macro_area"] += footprints[master]
            continue
        size["cells"] += 1
        size["area"] += area
        size["scan_area"] += area
        if library[master]["flop"]:
            size["flops"] += 1
            if assigned[index] in args.unscanned:
                continue
            flop = FLOP.match(master)
            twin = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}" if flop else None
            if twin not in library:
                raise Failure(f"flip-flop {cell['name']} ({master}) has no scan cell")
            scan_twin[master] = twin
            size["scan_area"] += library[twin]["area"] - area

    total = collections.Counter()
    for size in sizes.values():
        total.update(size)

    # the rows must add up to the totals that synthesis reports
    all_cells = total["cells"] + total["macros"]
    if all_cells != totals["cells"]:
        raise Failure(f"rows hold {all_cells} cells, {args.log} reports {totals['cells']:.0f}")
    if total["flops"] != totals["registers"]:
        raise Failure(f"rows hold {total['flops']} flip-flops, {args.log} reports {totals['registers']:.0f}")
    if abs(total["liberty_area"] - totals["area"]) > 0.01:
        raise Failure(f"rows hold {total['liberty_area']:.3f} um2, {args.log} reports {totals['area']:.3f}")

    # table
    header = ["instance", "module", "cells", "flip-flops", "area (um2)", "with scan (um2)", "macros", "macro area (um2)"]
    lines = []
    for name, size in sizes.items():
        module = "glue" if name == top else module_name(instances[name])
        label = f"{name} (own logic)" if name in args.split else name
        lines.append([label, module, f"{size['cells']:,}", f"{size['flops']:,}", f"{size['area']:,.1f}",
                      f"{size['scan_area']:,.1f}", f"{size['macros']}" if size["macros"] else "",
                      f"{size['macro_area']:,.1f}" if size["macros"] else ""])
    lines.append(["total", "", f"{total['cells']:,}", f"{total['flops']:,}", f"{total['area']:,.1f}",
                  f"{total['scan_area']:,.1f}", f"{total['macros']}", f"{total['macro_area']:,.1f}"])
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    separator = " ".join("-" * width for width in widths)

    def format_line(line):
        return " ".join(text.ljust(width) if column < 2 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(line, widths))).rstrip()

    table = [rule, format_line(header), rule] + [format_line(line) for line in lines[:-1]] + [separator, format_line(lines[-1]), rule]
    with open(args.out, "w") as file:
        file.write("\n".join(table) + "\n")
    print("\n".join(table))

    print()
    for container in containers:
        name = container or top
        placed = placed_by_synthesis[container]
        left = sizes[name]["cells"]
        print(f"{name}: {placed:,} cells at its own level, {placed - left:,} of them join the row that drives them, {left:,} stay")
    print(f"scan cells: {', '.join(f'{flop} to {twin}' for flop, twin in sorted(scan_twin.items()))}")
    print(f"rows match {args.log}: {totals['cells']:,.0f} cells, {totals['registers']:,.0f} flip-flops, {totals['area']:,.3f} um2 with the macros' Liberty area")

    if args.flat:
        kept = collections.Counter(cell["master"] for cell in cells)
        flat = collections.Counter(master for master, _, _ in CELL.findall(module_body(open(args.flat).read())))
        if not flat:
            raise Failure(f"{args.flat}: no cells")
        nested = [master for master in flat if master not in library]
        if nested:
            raise Failure(f"{args.flat}: {nested[0]} is no library cell, so the netlist is not flat")
        differences = sorted(set(kept) | set(flat))
        differences = [master for master in differences if kept[master] != flat[master]]
        print(f"{args.flat}: {sum(flat.values()):,} cells of {len(flat)} types, "
              f"against {sum(kept.values()):,} of {len(kept)} types with the modules kept")
        for master in differences:
            print(f"  {master}: flat {flat[master]}, kept {kept[master]}")
        if not differences:
            print("  every cell type has the same count in both")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as failure:
        print(f"unit_size: {failure}", file=sys.stderr)
        sys.exit(1)
