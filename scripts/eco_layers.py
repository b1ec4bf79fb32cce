#!/usr/bin/env python3
"""Wiring layers that an ECO changed, from the DEF before and after."""

import re
import sys
from collections import Counter


def read_vias(text, lef_vias):
    """Cut layer of every via that the DEF defines, on top of the LEF's."""
    vias = dict(lef_vias)
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if match:
        for entry in match.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            cuts = re.findall(r"\+ RECT (V\d+)", entry)
            if layers:
                vias[name.group(1)] = layers.group(2)
            elif cuts:
                vias[name.group(1)] = cuts[0]
            else:
                sys.exit(f"FAIL: eco_layers: via {name.group(1)} has no cut layer")
    return vias


def read_lef_vias(path):
    """Cut layer of every fixed via of a technology LEF."""
    vias = {}
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                current = words[1]
            elif current and len(words) >= 2 and words[0] == "LAYER" and re.match(r"V\d+$", words[1]):
                vias[current] = words[1]
            elif current and words[:2] == ["END", current]:
                current = None
    return vias


def read_nets(text, vias):
    """Routing of each signal net as a set of (layer, statement) pairs."""
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit("FAIL: eco_layers: no NETS section")
    nets = {}
    for entry in match.group(1).split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            if entry.strip():
                sys.exit(f"FAIL: eco_layers: unparsed net entry: {entry.strip()[:80]}")
            continue
        routing = set()
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
            statement = " ".join(re.split(r" \+ ", " ".join(statement.split()))[0].split())
            if not statement:
                continue
            words = statement.split()
            layer = words[0]
            points = statement.split("RECT")[0].count("(")
            if not re.match(r"M\d+$", layer) or points == 0:
                sys.exit(f"FAIL: eco_layers: unparsed statement in {name.group(1)}: {statement}")
            if "RECT" in statement or points >= 2:
                routing.add((layer, statement))
            if words[-1] != ")":
                if words[-1] not in vias:
                    sys.exit(f"FAIL: eco_layers: unknown via in {name.group(1)}: {statement}")
                routing.add((vias[words[-1]], statement))
        nets[name.group(1)] = routing
    return nets


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_layers.py TECH_LEF BEFORE_DEF AFTER_DEF REPORT")
    lef_vias = read_lef_vias(sys.argv[1])
    print(f"eco_layers: reading {sys.argv[2]} and {sys.argv[3]}")
    with open(sys.argv[2]) as before_file:
        before_text = before_file.read()
    with open(sys.argv[3]) as after_file:
        after_text = after_file.read()
    before = read_nets(before_text, read_vias(before_text, lef_vias))
    after = read_nets(after_text, read_vias(after_text, lef_vias))

    # Count the statements that only one side has, by layer
    removed = Counter()
    added = Counter()
    changed = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, set())
        new = after.get(name, set())
        if old == new:
            continue
        changed.append(name)
        for layer, _ in old - new:
            removed[layer] += 1
        for layer, _ in new - old:
            added[layer] += 1

    layers = sorted(set(removed) | set(added), key=lambda layer: (int(layer[1:]), layer[0]))
    with open(sys.argv[4], "w") as report:
        report.write(f"nets changed {len(changed)} of {len(after)}\n")
        report.write(f"{'layer':8} {'removed':>8} {'added':>8}\n")
        for layer in layers:
            report.write(f"{layer:8} {removed[layer]:8d} {added[layer]:8d}\n")
        report.write("layers touched " + " ".join(layers) + "\n")
        for name in changed:
            report.write(f"changed {name}\n")
    print(f"eco_layers: {len(changed)} nets changed, layers touched: {' '.join(layers)}")


if __name__ == "__main__":
    main()
