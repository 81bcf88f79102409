#!/usr/bin/env python3
"""Copy of a DEF or netlist with one spare flop taken out of its group, or out of its scan chain.

missing: the flop is left out, and the chain runs from its scan input's
driver straight to the next flop (DEF only).
unchained: the flop stays, and the chain passes it by in the same way, so
its scan input is left open.
"""

import argparse
import re
import sys
from pathlib import Path


def nets_section(text):
    match = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS", text, flags=re.S | re.M)
    if not match:
        sys.exit("no NETS section")
    entries = re.findall(r"^\s*-\s.*?;\s*$\n?", match.group(2), flags=re.S | re.M)
    return match, entries


def pin_pattern(inst, pin):
    return re.compile(rf"\(\s*\\?{re.escape(inst)}\s+{pin}\s*\)\s*")


def bypass(text, inst, drop):
    match, entries = nets_section(text)
    scan_in = pin_pattern(inst, "SI")
    scan_out = pin_pattern(inst, "QN")
    source = [index for index, entry in enumerate(entries) if scan_in.search(entry)]
    target = [index for index, entry in enumerate(entries) if scan_out.search(entry)]
    if len(source) != 1 or len(target) != 1:
        sys.exit(f"{inst}: scan input on {len(source)} nets, output on {len(target)}")
    source, target = source[0], target[0]
    connections = entries[target].split("+")[0]
    loads = [load for load in re.findall(r"\([^()]*\)", connections) if not scan_out.match(load)]
    entries[source] = scan_in.sub("", entries[source], count=1)
    head, _, tail = entries[source].partition("(")
    entries[source] = f"{head}{' '.join(loads)} ({tail}"
    if drop:
        entries[target] = ""
    else:
        name = entries[target].split()[1]
        entries[target] = f"- {name} ( {inst} QN ) + USE SIGNAL ;\n"
    kept = [entry for entry in entries if entry]
    body = f"NETS {len(kept)} ;\n{''.join(kept)}"
    text = text[:match.start()] + body + text[match.start(2) + len(match.group(2)):]
    if drop:
        text, removed = drop_component(text, inst)
        if removed != 1:
            sys.exit(f"{inst}: {removed} components removed")
        other = pin_pattern(inst, r"\w+")
        text = other.sub("", text)
    return text


def drop_component(text, inst):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        sys.exit("no COMPONENTS section")
    entries = re.findall(r"^\s*-\s.*?;\s*$\n?", match.group(2), flags=re.S | re.M)
    kept = [entry for entry in entries if entry.split()[1].lstrip("\\") != inst]
    body = f"COMPONENTS {len(kept)} ;\n{''.join(kept)}"
    return text[:match.start()] + body + text[match.start(2) + len(match.group(2)):], len(entries) - len(kept)


def unchain_netlist(text, inst):
    pattern = re.compile(rf"(\\?{re.escape(inst)}\s*\()(.*?)(\);)", flags=re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{inst}: not in the netlist")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    scan_in, scan_out = pins.get("SI", "").strip(), pins.get("QN", "").strip()
    if not scan_in or not scan_out:
        sys.exit(f"{inst}: scan input or output not connected")
    cell = match.group(2).replace(f".SI({pins['SI']})", ".SI()")
    text = text[:match.start(2)] + cell + text[match.end(2):]
    loads = re.compile(rf"\.SI\(\s*{re.escape(scan_out)}\s*\)")
    text, moved = loads.subn(f".SI({scan_in})", text)
    if moved == 0:
        sys.exit(f"{inst}: its output reaches no scan input")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["missing", "unchained"])
    parser.add_argument("flop")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    text = Path(args.source).read_text()
    if args.source.endswith(".v"):
        if args.case != "unchained":
            sys.exit("a netlist takes the unchained case alone")
        text = unchain_netlist(text, args.flop)
    else:
        text = bypass(text, args.flop, args.case == "missing")
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text)
    print(f"{args.target}: {args.flop} {args.case}")


if __name__ == "__main__":
    main()
