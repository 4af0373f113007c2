#!/usr/bin/env python3
"""The signal nets whose connections or wires differ between two DEF files of
one design, with the layers and via kinds of each net's wires before and
after, and whether every other section is equal. Used to state which layers
an ECO routes again."""
import argparse
import collections
import re
import sys

SECTION = re.compile(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|VIAS|NONDEFAULTRULES|FILLS) \d+ ;")
SHAPE = re.compile(r"\b(M\d+|VIA\w*|via\w*)\b")


def read(path):
    sections = {}
    nets = {}
    current = None
    name = None
    for line in open(path):
        if current is None:
            match = SECTION.match(line)
            if match:
                current = match.group(1)
                sections[current] = []
            continue
        if line.startswith("END " + current):
            current = None
            continue
        if current == "NETS":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                nets[name] = []
            elif name is None:
                raise SystemExit(f"{path}: unread line in NETS: {line.rstrip()}")
            nets[name].append(stripped)
        else:
            sections[current].append(line)
    if "NETS" not in sections:
        raise SystemExit(f"{path}: no NETS section")
    return sections, nets


def connections(lines):
    text = " ".join(line.strip() for line in lines)
    return text.split("+ USE")[0]


def layers(lines):
    found = collections.Counter()
    for line in lines:
        if "ROUTED" not in line and not line.startswith("NEW"):
            continue
        for match in SHAPE.finditer(line):
            found[match.group(0)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    sections_a, nets_a = read(args.before)
    sections_b, nets_b = read(args.after)
    for section in sorted((set(sections_a) | set(sections_b)) - {"NETS"}):
        state = "equal" if sections_a.get(section) == sections_b.get(section) else "different"
        print(f"section {section}: {state}")
    changed = sorted(name for name in set(nets_a) | set(nets_b) if nets_a.get(name) != nets_b.get(name))
    print(f"nets changed: {len(changed)} of {len(nets_b)}")
    touched = set()
    for name in changed:
        before = layers(nets_a.get(name, []))
        after = layers(nets_b.get(name, []))
        pins_a = connections(nets_a.get(name, []))
        pins_b = connections(nets_b.get(name, []))
        pins = "same connections" if pins_a == pins_b else "connections differ"
        print(f"net {name}: {pins}; before {dict(sorted(before.items()))}; after {dict(sorted(after.items()))}")
        for layer in set(before) | set(after):
            if before[layer] != after[layer]:
                touched.add(layer)
    print("layers or vias whose shape count changed: " + " ".join(sorted(touched)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
