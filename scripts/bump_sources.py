#!/usr/bin/env python3
"""Feed points of the top's supply mesh under its bump array, for sign-off.

The M9 mesh comes in columns, each a bundle of straps of one net, with VDD
and VSS columns alternating. The bumps form a checkerboard: each rail has
one 16 um pad on every column of its net, in rows RAIL_PITCH apart, and the
other rail's rows lie halfway between, so that each rail's pads are
RAIL_PITCH apart in both directions. A pad must stand on straps of its own
net alone. Each pad feeds every strap under it at points 2 um apart.
"""

import argparse
import re
import sys

PAD_UM = 16.0
RAIL_PITCH_UM = 50.0
LAYER = "M9"
POINT_STEP_UM = 2.0


def straps(section, net, units):
    match = re.search(r"-\s+%s\b(.*?);\s*\n" % net, section, re.S)
    if not match:
        sys.exit(f"bump_sources: no special net {net}")
    pattern = (r"(?:NEW|ROUTED)\s+%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
               r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)" % LAYER)
    found = []
    for width, x0, y0, x1, y1 in re.findall(pattern, match.group(1)):
        if x1 != "*" and x0 != x1:
            sys.exit(f"bump_sources: {net} has a {LAYER} strap that is not vertical")
        found.append((float(x0) / units, float(width) / units, float(y0) / units, float(y1) / units))
    if not found:
        sys.exit(f"bump_sources: {net} has no {LAYER} straps")
    return sorted(found)


def bundles(found):
    """Group straps whose edges lie within 1.5 um of each other into columns."""
    columns = []
    for x, width, low, high in found:
        if columns and x - width / 2 - columns[-1]["right"] <= 1.5:
            columns[-1]["straps"].append((x, width, low, high))
            columns[-1]["right"] = x + width / 2
        else:
            columns.append({"left": x - width / 2, "right": x + width / 2, "straps": [(x, width, low, high)]})
    for column in columns:
        column["centre"] = (column["left"] + column["right"]) / 2
    return columns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("toml")
    parser.add_argument("--pads", help="also write the pads as 'NET x y' lines")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    columns = {net: bundles(straps(section, net, units)) for net in ("VDD", "VSS")}

    # Columns alternate between the nets at half the rail pitch
    every = sorted([(c["centre"], net, c) for net in columns for c in columns[net]], key=lambda item: item[0])
    for (x_a, net_a, _), (x_b, net_b, _) in zip(every, every[1:]):
        if net_a == net_b or abs(x_b - x_a - RAIL_PITCH_UM / 2) > 0.5:
            sys.exit(f"bump_sources: {LAYER} columns at {x_a:.3f} ({net_a}) and {x_b:.3f} ({net_b}) "
                     f"are not alternate nets {RAIL_PITCH_UM / 2:g} um apart")

    # Rows: the checkerboard centred in the die height. An even count gives
    # each rail as many rows, and with as many columns as many pads.
    row_pitch = RAIL_PITCH_UM / 2
    row_count = int((die[3] - die[1] - PAD_UM) // row_pitch) + 1
    row_count -= row_count % 2
    first_row = die[1] + (die[3] - die[1] - (row_count - 1) * row_pitch) / 2

    pads = []
    for row in range(row_count):
        y = first_row + row * row_pitch
        for index, (x, net, column) in enumerate(every):
            if (index + row) % 2:
                continue
            pads.append((net, x, y, column))

    # Each pad on straps of its own net alone
    for net, x, y, column in pads:
        for other_net in columns:
            if other_net == net:
                continue
            for other in columns[other_net]:
                if other["left"] < x + PAD_UM / 2 and other["right"] > x - PAD_UM / 2:
                    sys.exit(f"bump_sources: the {net} pad at ({x:.3f}, {y:.3f}) touches a {other_net} strap")

    # Same-rail spacing
    for net in columns:
        own = [(x, y) for pad_net, x, y, _ in pads if pad_net == net]
        for i, (x_a, y_a) in enumerate(own):
            for x_b, y_b in own[i + 1:]:
                if abs(x_a - x_b) < RAIL_PITCH_UM - 1e-6 and abs(y_a - y_b) < RAIL_PITCH_UM - 1e-6:
                    sys.exit(f"bump_sources: {net} pads at ({x_a:.3f}, {y_a:.3f}) and ({x_b:.3f}, {y_b:.3f}) "
                             f"are closer than {RAIL_PITCH_UM:g} um")

    points = {"VDD": [], "VSS": []}
    for net, x, y, column in pads:
        steps = int(PAD_UM // POINT_STEP_UM)
        for strap_x, width, low, high in column["straps"]:
            for step in range(steps):
                point_y = y - PAD_UM / 2 + POINT_STEP_UM * (step + 0.5)
                if low <= point_y <= high:
                    points[net].append((strap_x, point_y))

    counts = {net: sum(1 for pad in pads if pad[0] == net) for net in columns}
    if counts["VDD"] != counts["VSS"]:
        sys.exit(f"bump_sources: {counts['VDD']} VDD pads against {counts['VSS']} VSS pads")
    lines = [
        f"# Generated by scripts/bump_sources.py from {args.def_file}: do not edit.",
        f"# Bump array: {PAD_UM:g} um pads in a checkerboard over the {LAYER} columns,",
        f"# each rail's pads {RAIL_PITCH_UM:g} um apart in x and y ({counts['VDD']} VDD, {counts['VSS']} VSS),",
        f"# rows from y = {first_row:.3f} um, each pad feeding every strap under it",
        f"# at points {POINT_STEP_UM:g} um apart.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        body = ", ".join(f'["{LAYER}", {px:.3f}, {py:.3f}]' for px, py in sorted(set(points[net])))
        lines.append(f"sources.{net} = [{body}]")
        print(f"bump_sources: {net}: {counts[net]} pads, {len(points[net])} feed points")
    open(args.toml, "w").write("\n".join(lines) + "\n")
    if args.pads:
        with open(args.pads, "w") as handle:
            for net, x, y, _ in pads:
                handle.write(f"{net} {x:.3f} {y:.3f}\n")


if __name__ == "__main__":
    main()
