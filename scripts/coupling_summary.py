#!/usr/bin/env python3
"""Table of the crosstalk bound against the grounded figures, from the sessions' results."""

import re
import sys
from pathlib import Path

RUNS = (("slow", "func"), ("slow", "shift"), ("fast", "func"), ("fast", "shift"))

# What the bound must leave at every level, from the specification's Timing
# section: a third of the largest grounded-to-bound step, rounded up.
MARGIN_PS = {"setup": 10.0, "hold": 5.0}
LINE = re.compile(r"^coupling-bound: (\S+) (slow|fast) (func|shift) coupling x([012]): (setup|hold) WNS (-?[0-9.]+) ps,"
                  r" TNS (-?[0-9.]+) ps, (\d+) failing endpoints$")


def read(folder, level, corner, mode, factor):
    path = folder / f"{level}_{corner}_{mode}_x{factor}.txt"
    if not path.is_file():
        sys.exit(f"coupling-summary: missing {path}")
    for line in path.read_text().splitlines():
        match = LINE.match(line)
        if match and match.group(1) == level:
            return match.group(5), float(match.group(6)), int(match.group(8))
    sys.exit(f"coupling-summary: no slack line in {path}")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: coupling_summary.py FOLDER LEVEL...")
    folder = Path(sys.argv[1])
    levels = sys.argv[2:]
    print(f"{'level':<11} {'corner':<6} {'mode':<6} {'check':<6} {'grounded':>9} {'bound':>9} {'step':>7}  failing")
    thin = []
    for level in levels:
        for corner, mode in RUNS:
            bound = 2 if corner == "slow" else 0
            side, grounded, _ = read(folder, level, corner, mode, 1)
            _, limited, failing = read(folder, level, corner, mode, bound)
            print(f"{level:<11} {corner:<6} {mode:<6} {side:<6} {grounded:9.1f} {limited:9.1f} {grounded - limited:7.1f}  {failing}")
            if limited < MARGIN_PS[side]:
                thin.append(f"{level} {corner} {mode} {side} {limited:.1f} ps under the bound, "
                            f"below the margin of {MARGIN_PS[side]:g} ps")
    for line in thin:
        print(f"coupling-bound: fail margin: {line}")
    if thin:
        sys.exit(1)


if __name__ == "__main__":
    main()
