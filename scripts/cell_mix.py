#!/usr/bin/env python3
"""SLVT share and hold-buffer area of one level, from its DEF or netlist."""

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
HOLD_LIMIT_PCT = 10.0

# The timing repair names the buffers it adds for hold hold<n>. The kit's
# delay cells (HB1xp67 to HB4xp67) serve only as hold buffers, so they count
# whatever their name.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\d+xp67_ASAP7_75t_")


class InputError(Exception):
    pass


def read_lef(paths):
    """Master name to (class, area in um2)."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.S | re.M):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, flags=re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
            if not kind or not size:
                raise InputError(f"{path}: macro {name} has no CLASS or SIZE")
            masters[name] = (kind.group(1).split()[0:2], float(size.group(1)) * float(size.group(2)))
    if not masters:
        raise InputError("no macro found in the LEF files")
    return masters


def read_def(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), flags=re.M)
    if len(instances) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS says {section.group(1)}, found {len(instances)}")
    return [(name.replace("\\", ""), master) for name, master in instances]


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one module, found {len(modules)}")
    instances = []
    for statement in modules[0].split(";")[1:]:
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        if len(words) < 2:
            raise InputError(f"{path}: cannot read '{statement.strip()[:60]}'")
        instances.append((words[1].lstrip("\\"), words[0]))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("layout", help="DEF or Verilog netlist of the level")
    arguments = parser.parse_args()
    label = f"cell-mix: {arguments.level}"

    try:
        for path in arguments.lef + [arguments.layout]:
            if not Path(path).is_file():
                raise InputError(f"missing file {path}")
        masters = read_lef(arguments.lef)
        if arguments.layout.endswith(".def"):
            instances = read_def(arguments.layout)
        else:
            instances = read_netlist(arguments.layout)
        unknown = sorted({master for _, master in instances if master not in masters})
        if unknown:
            raise InputError(f"no LEF macro for {', '.join(unknown[:5])}")
    except (InputError, OSError, ValueError) as fault:
        print(f"{label}: cannot run: {fault}")
        return 1

    # Standard cells only: macros, blocks, taps, fillers and decaps aside
    cells = []
    for name, master in instances:
        kind, area = masters[master]
        if kind[0] != "CORE" or (len(kind) > 1 and kind[1] in ("WELLTAP", "SPACER", "ANTENNACELL")):
            continue
        cells.append((name, master, area))
    if not cells:
        print(f"{label}: cannot run: no standard cell in {arguments.layout}")
        return 1

    total_area = sum(area for _, _, area in cells)
    shares = {}
    for _, master, _ in cells:
        flavour = master.rsplit("_", 1)[-1]
        shares[flavour] = shares.get(flavour, 0) + 1
    slvt = shares.get("SL", 0)
    slvt_pct = 100.0 * slvt / len(cells)
    named = [cell for cell in cells if HOLD_NAME.match(cell[0])]
    delay = [cell for cell in cells if DELAY_CELL.match(cell[1]) and not HOLD_NAME.match(cell[0])]
    hold_area = sum(area for _, _, area in named + delay)
    hold_pct = 100.0 * hold_area / total_area

    mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(shares.items()))
    print(f"{label}: info {len(cells)} standard cells, {total_area:.1f} um2 ({mix})")
    slvt_ok = slvt_pct <= SLVT_LIMIT_PCT
    print(f"{label}: {'pass' if slvt_ok else 'fail'} slvt: {slvt} of {len(cells)} cells, "
          f"{slvt_pct:.1f}% (at most {SLVT_LIMIT_PCT:.0f}%)")
    hold_ok = hold_pct < HOLD_LIMIT_PCT
    print(f"{label}: {'pass' if hold_ok else 'fail'} hold buffers: {len(named)} named hold<n> and "
          f"{len(delay)} other delay cells, {hold_area:.1f} um2 of {total_area:.1f} um2, "
          f"{hold_pct:.1f}% (under {HOLD_LIMIT_PCT:.0f}%)")
    return 0 if slvt_ok and hold_ok else 1


if __name__ == "__main__":
    sys.exit(main())
