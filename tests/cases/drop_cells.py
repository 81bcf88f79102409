#!/usr/bin/env python3
"""Copy of a DEF or netlist without the cells (and DEF nets) whose names start with a prefix."""

import re
import sys
from pathlib import Path


def drop_def(text, prefix):
    dropped = 0
    for section in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{section}\s+(\d+)\s*;\n(.*?)^END {section}", text, flags=re.S | re.M)
        if not match:
            sys.exit(f"no {section} section")
        entries = re.findall(r"^\s*-\s.*?;\s*$\n?", match.group(2), flags=re.S | re.M)
        kept = [entry for entry in entries if not entry.split()[1].lstrip("\\").startswith(prefix)]
        dropped += len(entries) - len(kept)
        body = f"{section} {len(kept)} ;\n{''.join(kept)}"
        text = text[:match.start()] + body + text[match.start(2) + len(match.group(2)):]
    return text, dropped


def drop_netlist(text, prefix):
    pattern = rf"^\s*\S+\s+\\?{re.escape(prefix)}\S*\s*\(.*?\);\s*$\n?"
    return re.subn(pattern, "", text, flags=re.S | re.M)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_cells.py PREFIX INPUT OUTPUT")
    prefix, source, target = sys.argv[1:]
    text = Path(source).read_text()
    text, dropped = (drop_def if source.endswith(".def") else drop_netlist)(text, prefix)
    if not dropped:
        sys.exit(f"{source}: nothing named {prefix}*")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"{target}: {dropped} entries named {prefix}* left out")


if __name__ == "__main__":
    main()
