#!/usr/bin/env python3
"""Nets whose capacitance is most coupling, from a SPEF file and the routed DEF."""

import argparse
import re
import sys


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key == "*D_NET":
                section = "net"
                net = names.get(fields[1], fields[1])
                nets[net] = {"total": float(fields[2]), "coupling": 0.0}
                continue
            if key in ("*CONN", "*RES", "*END"):
                section = key
                continue
            if key == "*CAP":
                section = "cap"
                continue
            if section == "cap":
                if len(fields) == 4:
                    nets[net]["coupling"] += float(fields[3])
                elif len(fields) != 3:
                    sys.exit(f"coupling-nets: cannot read '{line.strip()}' in {path}")
    if not nets:
        sys.exit(f"coupling-nets: no nets in {path}")
    return nets, spef_unit(path)


def spef_unit(path):
    with open(path) as spef:
        for line in spef:
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                scale = {"PF": 1e3, "FF": 1.0}.get(match.group(2).upper())
                if scale is None:
                    sys.exit(f"coupling-nets: unknown capacitance unit in {path}")
                return float(match.group(1)) * scale
    sys.exit(f"coupling-nets: no *C_UNIT in {path}")


def read_def_wires(path):
    """Routed length of each net by layer, in um."""
    units = None
    lengths = {}
    in_nets = False
    net = None
    with open(path) as layout:
        text = layout.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        sys.exit(f"coupling-nets: no UNITS in {path}")
    units = float(match.group(1))
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"coupling-nets: no NETS section in {path}")
    body = text[start.end():end.start()]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        net = statement.split()[1]
        layers = {}
        for piece in re.split(r"\+\s*ROUTED|\bNEW\b|\+\s*FIXED|\+\s*COVER", statement)[1:]:
            tokens = piece.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    layers[layer] = layers.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
        lengths[net.replace("\\", "")] = layers
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--min-cap", type=float, default=5.0, help="least total capacitance, fF")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    nets, scale = read_spef(args.spef)
    wires = read_def_wires(args.layout)
    rows = []
    for name, net in nets.items():
        total = net["total"] * scale
        coupling = net["coupling"] * scale
        if total < args.min_cap or total <= 0:
            continue
        rows.append((coupling / total, name, total, coupling))
    if not rows:
        sys.exit(f"coupling-nets: no net of {args.min_cap} fF or more")
    rows.sort(reverse=True)
    total_coupling = sum(net["coupling"] for net in nets.values()) * scale
    total_cap = sum(net["total"] for net in nets.values()) * scale
    print(f"coupling-nets: {args.label} {len(nets)} nets, coupling {total_coupling:.0f} fF of {total_cap:.0f} fF "
          f"({100 * total_coupling / total_cap:.1f}%), {len(rows)} nets of {args.min_cap:g} fF or more")
    print(f"{'share':>6} {'total fF':>9} {'coupling fF':>11} {'length um':>9}  {'layers (um)':<40} net")
    for share, name, total, coupling in rows[:args.count]:
        layers = wires.get(name)
        if layers is None:
            sys.exit(f"coupling-nets: net {name} has no routed wire in {args.layout}")
        length = sum(layers.values())
        spread = " ".join(f"{layer}:{value:.0f}" for layer, value in sorted(layers.items()) if value >= 0.5)
        print(f"{100 * share:5.1f}% {total:9.2f} {coupling:11.2f} {length:9.1f}  {spread:<40} {name}")


if __name__ == "__main__":
    main()
