#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced for the shift simulation."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_SUFFIX = "_ASAP7_75t_R"


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    # Escaped names end at white space and keep every character but the
    # leading backslash.
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_netlist(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        body = match.group(1)
        statements = body.split(";")
        header = tokens_of(statements[0])
        module = Module(header[0].lstrip("\\"))
        for statement in statements[1:]:
            words = tokens_of(statement)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                parse_declaration(module, words)
            elif words[0] == "assign":
                raise NetlistError(f"{path}: assign statements are not handled ({' '.join(words[:6])})")
            else:
                parse_instance(module, words, path)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def parse_declaration(module, words):
    kind = words[0]
    position = 1
    bus = None
    if position < len(words) and words[position] == "[":
        msb, lsb = int(words[position + 1]), int(words[position + 3])
        bus = (msb, lsb)
        position += 5
    for word in words[position:]:
        if word == ",":
            continue
        name = word.lstrip("\\")
        if bus:
            module.ranges[name] = bus
        if kind != "wire":
            module.ports[name] = kind


def parse_expression(words, module):
    """Bits of a port connection, most significant first."""
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'", word):
            width = int(word.split("'")[0])
            bits.extend(["constant"] * width)
            position += 1
            continue
        name = word.lstrip("\\")
        if position + 1 < len(words) and words[position + 1] == "[":
            if words[position + 3] == ":":
                msb, lsb = int(words[position + 2]), int(words[position + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                position += 6
            else:
                bits.append(f"{name}[{words[position + 2]}]")
                position += 4
            continue
        bits.extend(module.bits(name))
        position += 1
    return bits


def parse_instance(module, words, path):
    if len(words) < 3 or words[2] != "(":
        raise NetlistError(f"{path}: cannot read statement '{' '.join(words[:8])}'")
    cell, name = words[0].lstrip("\\"), words[1].lstrip("\\")
    pins = {}
    position = 3
    while position < len(words):
        if words[position] == ".":
            pin = words[position + 1]
            depth = 0
            start = position + 3
            end = start
            while end < len(words):
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = parse_expression(words[start:end], module)
            position = end + 1
        else:
            position += 1
    module.instances.append((cell, name, pins))


# A chain runs from scan_in[k] to scan_out[k] through buffers, inverters,
# scan flops (SI to QN, so each one inverts), lockup latches and, at the top,
# the same chain of a slice instance. Every scan flop must lie on one chain.
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def loads(self, module):
        table = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    table.setdefault(bit, []).append((cell, name, pin, offset, len(bits)))
        return table

    def trace(self, module_name, count):
        """Chains of a module: list of (flops, inversions, flop names) for k in 0..count-1."""
        key = (module_name, count)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        loads = self.loads(module)
        outputs = {bit: port for port, kind in module.ports.items() if kind == "output" for bit in module.bits(port)}
        instances = {name: (cell, pins) for cell, name, pins in module.instances}
        result = []
        for chain in range(count):
            net = f"scan_in[{chain}]"
            length = 0
            inversions = 0
            flops = []
            visited = set()
            while True:
                step = self.next_element(module, net, loads, outputs, instances)
                if step is None:
                    raise NetlistError(f"{module_name} chain {chain}: ends after {length} flops at net {net}")
                kind, detail, net_after, inverting, flop_count, names = step
                if detail in visited:
                    raise NetlistError(f"{module_name} chain {chain}: loops at {detail}")
                visited.add(detail)
                length += flop_count
                inversions += inverting
                flops.extend(names)
                if kind == "port":
                    if detail != f"scan_out[{chain}]":
                        raise NetlistError(f"{module_name} chain {chain}: ends at {detail}")
                    break
                net = net_after
            result.append((length, inversions % 2, flops))
        self.chains[key] = result
        return result

    def next_element(self, module, net, loads, outputs, instances):
        """The next chain element behind a net, looking through buffers and inverters."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs and current.startswith("scan_out"):
                found.append(("port", current, None, inversions, 0, []))
            for cell, name, pin, offset, width in loads.get(current, []):
                pins = instances[name][1]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, pins["QN"][0], inversions + 1, 1, [f"{module.name}.{name}"]))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", name, pins["Q"][0], inversions, 0, []))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    frontier.append((pins["Y"][0], inversions + (1 if INVERTER.match(cell) else 0)))
                elif cell in self.modules and pin == "scan_in":
                    block = self.modules[cell]
                    chain = int(re.search(r"\[(\d+)\]$", block.bits("scan_in")[offset]).group(1))
                    length, inverted, names = self.trace(cell, width)[chain]
                    out_bits = pins.get("scan_out")
                    if not out_bits or len(out_bits) != width:
                        raise NetlistError(f"{name}: scan_out is not connected bit for bit")
                    out_net = out_bits[block.bits("scan_out").index(f"scan_out[{chain}]")]
                    prefixed = [f"{name}/{flop}" for flop in names]
                    found.append(("block", f"{name}.scan_in[{chain}]", out_net,
                                  inversions + inverted, length, prefixed))
        if len(found) > 1:
            raise NetlistError(f"{module.name}: net {net} feeds {len(found)} chain elements "
                               f"({', '.join(item[1] for item in found[:4])})")
        return found[0] if found else None

    def scan_flops(self, module_name):
        names = []
        for cell, name, pins in self.modules[module_name].instances:
            if SCAN_FLOP.match(cell):
                names.append(f"{module_name}.{name}")
            elif cell in self.modules:
                names.extend(f"{name}/{flop}" for flop in self.scan_flops(cell))
        return names


def write_models(platform, folder, used_cells):
    """Run-time copies of the kit's cell models for every threshold voltage in use."""
    sources = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise NetlistError(f"no cell models in {platform}/verilog/stdcell")
    text = "\n".join(path.read_text() for path in sources)
    primitives = {}
    for block in re.findall(r"^primitive\b.*?^endprimitive\b", text, flags=re.S | re.M):
        primitives.setdefault(re.match(r"primitive\s+(\w+)", block).group(1), block)
    cells = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    defined = set(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", cells, flags=re.M))
    suffixes = sorted({cell.rsplit("_", 1)[1] for cell in used_cells if "_ASAP7_75t_" in cell})
    parts = list(primitives.values())
    for suffix in suffixes:
        parts.append(cells.replace(KIT_SUFFIX, f"_ASAP7_75t_{suffix}"))
    # Physical cells have no function, so empty modules stand for them.
    for cell in sorted(used_cells):
        if PHYSICAL.match(cell):
            parts.append(f"module {cell};\nendmodule\n")
    missing = sorted(cell for cell in used_cells
                     if "_ASAP7_75t_" in cell and not PHYSICAL.match(cell) and cell.split("_ASAP7_75t_")[0] not in defined)
    if missing:
        raise NetlistError(f"no model for {', '.join(missing[:5])}")
    path = folder / "cells.v"
    path.write_text("\n".join(parts))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    label = f"scan-shift {arguments.top}"
    try:
        for path in arguments.netlist + arguments.model + [arguments.bench]:
            if not Path(path).is_file():
                raise NetlistError(f"missing file {path}")
        modules = {}
        for path in arguments.netlist:
            modules.update(parse_netlist(path))
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
        models = write_models(Path(arguments.platform), folder, used)

        tracer = Tracer(modules)
        chains = tracer.trace(arguments.top, arguments.chains)
        on_chain = [flop for _, _, flops in chains for flop in flops]
        every = tracer.scan_flops(arguments.top)
        repeated = len(on_chain) - len(set(on_chain))
        left_out = sorted(set(every) - set(on_chain))
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as fault:
        print(f"{label}: cannot run: {fault}")
        return 1

    plusargs = []
    for index, (length, inverted, _) in enumerate(chains):
        print(f"{label}: chain {index} traced: {length} scan flops, {'inverting' if inverted else 'not inverting'}")
        plusargs += [f"+length{index}={length}", f"+invert{index}={inverted}"]
    arguments_file = folder / "simulation.f"
    lines = [f"+define+SCAN_DUT={arguments.top}", f"+define+SCAN_CHAINS={arguments.chains}", str(models.resolve())]
    lines += [str(Path(path).resolve()) for path in arguments.model + arguments.netlist]
    lines += [str(Path(arguments.bench).resolve())] + plusargs
    arguments_file.write_text("\n".join(lines) + "\n")

    covered = len(every) - len(left_out)
    ok = not left_out and repeated == 0 and len(every) > 0
    print(f"{label}: {'pass' if ok else 'fail'} chain cover: {covered} of {len(every)} scan flops on the "
          f"{arguments.chains} chains, {repeated} on two" + (f", left out: {', '.join(left_out[:3])}" if left_out else ""))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
