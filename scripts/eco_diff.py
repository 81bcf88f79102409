#!/usr/bin/env python3
"""Compare a revised layout's DEF with its base: cells, connections and wires by layer."""

import argparse
import re
import sys
from collections import defaultdict


def statements(text, section):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    if not start:
        raise SystemExit(f"eco-diff: fail: no {section} section")
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [part.strip() for part in re.split(r"\n\s*-\s", "\n" + body) if part.strip()]


def read_def(path):
    with open(path) as file:
        text = file.read()
    cells = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        name, master = words[0], words[1]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        cells[name] = (master, place.groups() if place else None)
    nets = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[0]
        parts = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b", entry, maxsplit=1)
        head, routing = parts[0], parts[1] if len(parts) > 1 else ""
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        layers = defaultdict(list)
        layer = None
        for segment in re.split(r"\bNEW\b", routing):
            words = segment.replace(";", " ").split()
            if not words:
                continue
            layer = words[0]
            layers[layer].append(" ".join(words[1:]))
        nets[name] = (pins, {key: sorted(value) for key, value in layers.items()})
    return cells, nets


def wire_length(segments):
    """Length of a layer's wire segments in database units: each ( x y ) point
    after the first extends the path, with * for an unchanged coordinate."""
    total = 0
    for segment in segments:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0])
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def units(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
    raise SystemExit(f"eco-diff: fail: no UNITS in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    base_cells, base_nets = read_def(arguments.base)
    cells, nets = read_def(arguments.revised)

    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    resized = sorted(name for name in cells if name in base_cells and cells[name][0] != base_cells[name][0])
    moved = sorted(name for name in cells if name in base_cells and cells[name][1] != base_cells[name][1])

    rewired = []
    rerouted = []
    layers_changed = defaultdict(set)
    for name in sorted(set(nets) | set(base_nets)):
        old_pins, old_wires = base_nets.get(name, (frozenset(), {}))
        new_pins, new_wires = nets.get(name, (frozenset(), {}))
        if old_pins != new_pins:
            rewired.append((name, sorted(old_pins - new_pins), sorted(new_pins - old_pins)))
        if old_wires != new_wires:
            rerouted.append(name)
            for layer in set(old_wires) | set(new_wires):
                if old_wires.get(layer) != new_wires.get(layer):
                    layers_changed[layer].add(name)

    lines = [
        f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved",
        f"nets: {len(rewired)} with other pins, {len(rerouted)} rerouted",
    ]
    for name in added + removed + resized + moved:
        lines.append(f"  cell {name}")
    for name, lost, gained in rewired:
        lost_text = ", ".join("/".join(pin) for pin in lost) or "none"
        gained_text = ", ".join("/".join(pin) for pin in gained) or "none"
        lines.append(f"  net {name}: lost {lost_text}; gained {gained_text}")
    unit = units(arguments.revised)
    for name in rerouted:
        old_wires = base_nets.get(name, (frozenset(), {}))[1]
        new_wires = nets.get(name, (frozenset(), {}))[1]
        lengths = []
        for layer in sorted(set(old_wires) | set(new_wires)):
            before = wire_length(old_wires.get(layer, [])) / unit
            after = wire_length(new_wires.get(layer, [])) / unit
            if before or after:
                lengths.append(f"{layer} {before:.2f} -> {after:.2f}")
        lines.append(f"  rerouted {name}: wire in um " + (", ".join(lengths) or "vias only"))
    lines.append("layers changed: " + (", ".join(
        f"{layer} ({len(names)} nets)" for layer, names in sorted(layers_changed.items())) or "none"))
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2] + lines[-1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
