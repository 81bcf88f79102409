#!/usr/bin/env python3
"""Metal revision cells of a top's synthesized netlist, traced to the ID register."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

BITS = range(4)
FIRST_ID_BIT = 4
TIE_CELLS = {"high": ("TIEHIx1_ASAP7_75t_R", "H"), "low": ("TIELOx1_ASAP7_75t_R", "L")}


class InputError(Exception):
    pass


def read_lef(paths):
    """Master name to its pin directions and whether it stops a trace.

    Blocks and cells with a clock pin stop it: registers, latches and clock
    gates, besides the macros and slices.
    """
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.S | re.M):
            name, body = match.group(1), match.group(2)
            pins = {}
            clocked = False
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, flags=re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                if re.search(r"USE\s+CLOCK", pin.group(2)) or pin.group(1) in ("CLK", "clk"):
                    clocked = True
            block = re.search(r"^\s*CLASS\s+BLOCK", body, flags=re.M) is not None
            masters[name] = (pins, block or clocked)
    if not masters:
        raise InputError("no macro found in the LEF files")
    return masters


def net_names(value):
    """Nets of one pin connection, a name or a concatenation of names."""
    value = value.strip()
    if value.startswith("{") and value.endswith("}"):
        value = value[1:-1]
    names = []
    for part in value.split(","):
        part = part.strip()
        if not part or re.match(r"^\d+'[bhd]", part):
            continue
        names.append(part.lstrip("\\").strip())
    return names


def read_netlist(path):
    """Instances as name -> (master, {pin: [nets]}), and alias pairs from assigns."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one module, found {len(modules)}")
    instances = {}
    aliases = []
    for statement in modules[0].split(";")[1:]:
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            left, _, right = statement.partition("=")
            left_nets = net_names(left.replace("assign", "", 1))
            right_nets = net_names(right)
            if len(left_nets) == len(right_nets):
                aliases.extend(zip(right_nets, left_nets))
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise InputError(f"{path}: cannot read the statement '{' '.join(words[:4])} ...'")
        master, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = net_names(value)
        instances[name.lstrip("\\")] = (master, pins)
    return instances, aliases


def base_name(instance):
    """The register's name without the suffix that synthesis adds ($_SDFF_...)."""
    return instance.split("$", 1)[0]


class Netlist:
    def __init__(self, instances, aliases, masters):
        self.instances = instances
        self.masters = masters
        self.loads = {}
        self.unknown = set()
        for name, (master, pins) in instances.items():
            directions = masters.get(master, ({}, True))[0]
            if master not in masters:
                self.unknown.add(master)
            for pin, nets in pins.items():
                if directions.get(pin, "INPUT") == "INPUT":
                    for net in nets:
                        self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {}
        for source, target in aliases:
            self.aliases.setdefault(source, []).append(target)

    def outputs(self, name):
        master, pins = self.instances[name]
        directions = self.masters[master][0]
        return [net for pin, nets in pins.items() if directions.get(pin) == "OUTPUT" for net in nets]

    def stops(self, name):
        master = self.instances[name][0]
        return self.masters.get(master, ({}, True))[1]

    def fanout(self, net):
        """Loads of a net, past assigns."""
        seen = {net}
        queue = [net]
        loads = []
        while queue:
            current = queue.pop()
            loads.extend(self.loads.get(current, []))
            for alias in self.aliases.get(current, []):
                if alias not in seen:
                    seen.add(alias)
                    queue.append(alias)
        return loads

    def trace(self, net):
        """Registers reached forward from a net through logic, each with its path."""
        reached = {}
        previous = {net: None}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            for name, pin in self.fanout(current):
                if self.stops(name):
                    reached.setdefault(name, (pin, self.path(previous, current)))
                    continue
                for output in self.outputs(name):
                    if output not in previous:
                        previous[output] = (current, name)
                        queue.append(output)
        return reached

    def path(self, previous, net):
        cells = []
        while previous[net] is not None:
            net, cell = previous[net]
            cells.append(cell)
        return list(reversed(cells))


def check(netlist, prefix, revision):
    failures = 0

    def verdict(target, ok, detail):
        nonlocal failures
        print(f"check-revision: {'pass' if ok else 'fail'} {target}: {detail}")
        failures += 0 if ok else 1

    # Tie cells
    found = {}
    wrong = []
    for bit in BITS:
        for kind, (master, pin) in TIE_CELLS.items():
            name = f"{prefix}u_revision.u_{kind}_{bit}"
            if name not in netlist.instances:
                continue
            if netlist.instances[name][0] != master:
                wrong.append(f"{name} is {netlist.instances[name][0]}")
                continue
            found[(bit, kind)] = netlist.instances[name][1].get(pin, [])
    verdict("cells", len(found) == 2 * len(BITS) and not wrong,
            f"{len(found)} of {2 * len(BITS)} tie cells of {prefix}u_revision {' '.join(wrong[:3])}")

    # Each bit to its ID register, from the tie cell that the revision wires
    # to it: the tie-high for a 1, the tie-low for a 0
    id_registers = {}
    for name in netlist.instances:
        match = re.fullmatch(re.escape(prefix) + r"u_reg_port\.reg_rdata\[(\d+)\]", base_name(name))
        if match and FIRST_ID_BIT <= int(match.group(1)) < FIRST_ID_BIT + len(BITS):
            id_registers[name] = int(match.group(1))
    if len(id_registers) != len(BITS):
        verdict("id_registers", False, f"{len(id_registers)} of {prefix}u_reg_port.reg_rdata[7:4] found")
    value = []
    for bit in BITS:
        target = FIRST_ID_BIT + bit
        driving = []
        for kind in TIE_CELLS:
            nets = found.get((bit, kind), [])
            if nets and netlist.fanout(nets[0]):
                driving.append((kind, nets[0]))
        if len(driving) != 1:
            verdict(f"bit_{target}", False,
                    f"{len(driving)} of u_high_{bit} and u_low_{bit} drive logic, one expected")
            continue
        kind, net = driving[0]
        expected = "high" if revision >> bit & 1 else "low"
        reached = netlist.trace(net)
        bits = {id_registers[name]: (name, pin, path) for name, (pin, path) in reached.items()
                if name in id_registers}
        if target not in bits:
            verdict(f"bit_{target}", False, f"u_{kind}_{bit} drives {net}, which reaches no "
                    f"{prefix}u_reg_port.reg_rdata[{target}] ({len(reached)} registers reached)")
            continue
        name, pin, path = bits[target]
        others = sorted(other for other in bits if other != target)
        cells = ", ".join(f"{cell} {netlist.instances[cell][0]}" for cell in path)
        verdict(f"bit_{target}", pin == "D" and not others and kind == expected,
                f"u_{kind}_{bit} drives {net}, through {len(path)} cells ({cells}) to {name}/{pin}"
                + (f", also to ID bits {others}" if others else "")
                + ("" if kind == expected else f", u_{expected}_{bit} expected"))
        value.append("1" if kind == "high" else "0")
    if len(value) == len(BITS):
        read = "".join(reversed(value))
        verdict("revision", int(read, 2) == revision,
                f"ID bits [7:4] read {read}, revision {int(read, 2)} ({revision} expected)")
    else:
        verdict("revision", False, f"{len(value)} of {len(BITS)} ID bits traced, revision {revision} expected")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="phuket_afq, or phuket_afq6 with its u_afq. prefix")
    parser.add_argument("--lef", action="append", required=True, help="cell and block LEF, once a file")
    parser.add_argument("--revision", type=int, required=True, choices=range(2 ** len(BITS)),
                        metavar="N", help="the revision that ID bits [7:4] must read")
    parser.add_argument("netlist")
    args = parser.parse_args()
    prefix = "" if args.top == "phuket_afq" else "u_afq."
    try:
        masters = read_lef(args.lef)
        instances, aliases = read_netlist(args.netlist)
    except (InputError, OSError) as error:
        print(f"check-revision: cannot run: {error}")
        return 2
    netlist = Netlist(instances, aliases, masters)
    if netlist.unknown:
        print(f"check-revision: info no LEF for {', '.join(sorted(netlist.unknown)[:5])}, taken as registers")
    failures = check(netlist, prefix, args.revision)
    if failures:
        print(f"check-revision: {failures} targets failed")
        return 1
    print("check-revision: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
