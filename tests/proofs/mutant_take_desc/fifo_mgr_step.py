#!/usr/bin/env python3
# One-step comparison of afq_fifo_mgr with place_desc and place_round free while place_valid is low
"""Usage: fifo_mgr_step.py OUTPUT_FOLDER   (from the repository root)"""

import json
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# Registers that may differ, and the register that must be set for them to matter
MASKED_BY = {
    "write_fifo.q": "write_valid.q",
    "write_address.q": "write_valid.q",
    "write_desc.q": "write_valid.q",
    "written_desc.q": "fetch_forward.q",
}


def escaped(name):
    if name.replace("_", "a").isalnum() and not name[0].isdigit():
        return name
    return "\\" + name + " "


def masked_inputs(ports):
    masks = {}
    for name, port in ports.items():
        if port["direction"] != "input" or not name.endswith(".q"):
            continue
        if name in MASKED_BY:
            masks[name] = MASKED_BY[name]
        elif name.startswith("u_fifo_mem") and (name.endswith(".write_data.q") or name.endswith(".write_addr.q")):
            # The write stage's registers, seen under the names of the macro pins they drive
            masks[name] = "write_valid.q"
    return masks


def output_condition(name, masks):
    if name.endswith(".d") and name[:-2] + ".q" in masks:
        return "gold." + masks[name[:-2] + ".q"][:-2] + ".d"
    if name.startswith("u_fifo_mem"):
        macro, pin = name.split(".", 1)
        if pin in ("write_addr", "write_data"):
            return "gold." + macro + ".write_enable"
        if pin == "read_addr":
            return "gold." + macro + ".read_enable"
    return None


def miter(ports, place_masked):
    masks = masked_inputs(ports)
    free = dict(masks)
    free["place_desc"] = "place_valid"
    free["place_round"] = "place_valid" if place_masked else None

    lines = ["// Two steps of afq_fifo_mgr from one register state", "module fifo_mgr_step_miter ("]
    declarations = []
    for name, port in ports.items():
        if port["direction"] == "input":
            declarations.append("  input logic [%d:0] %s" % (len(port["bits"]) - 1, escaped(name)))
    for name in free:
        declarations.append("  input logic [%d:0] %s" % (len(ports[name]["bits"]) - 1, escaped("other." + name)))
    lines.append(",\n".join(declarations))
    lines.append(");")

    for side in ("gold", "gate"):
        for name, port in ports.items():
            if port["direction"] == "output":
                lines.append("  logic [%d:0] %s;" % (len(port["bits"]) - 1, escaped(side + "." + name)))

    for side in ("gold", "gate"):
        connections = []
        for name, port in ports.items():
            if port["direction"] == "output":
                value = escaped(side + "." + name)
            elif side == "gate" and name in free and free[name] is None:
                value = escaped("other." + name)
            elif side == "gate" and name in free:
                value = "%s ? %s : %s" % (escaped(free[name]), escaped(name), escaped("other." + name))
            else:
                value = escaped(name)
            connections.append("    .%s(%s)" % (escaped(name), value))
        lines.append("  fifo_mgr_step u_%s (\n%s\n  );" % (side, ",\n".join(connections)))

    lines.append("  always_comb begin")
    for name, port in ports.items():
        if port["direction"] != "output":
            continue
        check = "assert (%s == %s);" % (escaped("gate." + name), escaped("gold." + name))
        condition = output_condition(name, masks)
        lines.append("    if (%s) %s" % (escaped(condition), check) if condition else "    " + check)
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    output = Path(sys.argv[1]).resolve()
    output.mkdir(parents=True, exist_ok=True)

    # Step module
    writes = "write_json %s; write_verilog -noattr -norename %s" % (output / "fifo_mgr_step.json",
                                                                     output / "fifo_mgr_step.v")
    subprocess.run(["yosys", "-q", "-l", str(output / "fifo_mgr_step.log"),
                    "-s", str(HERE / "fifo_mgr_step.ys"), "-p", writes], cwd=ROOT, check=True)
    ports = json.loads((output / "fifo_mgr_step.json").read_text())["modules"]["fifo_mgr_step"]["ports"]

    # Miters
    (output / "fifo_mgr_step_miter.sv").write_text(miter(ports, place_masked=True))
    (output / "fifo_mgr_step_unmasked.sv").write_text(miter(ports, place_masked=False))

    # Proof, and the same set-up without the mask on place_round, which must fail
    verdicts = {}
    for task in ("masked", "unmasked"):
        command = ["sby", "-f", "--prefix", str(output / "fifo_mgr_step"), str(HERE / "fifo_mgr_step.sby"), task]
        result = subprocess.run(command, cwd=output, capture_output=True, text=True)
        done = [line for line in result.stdout.splitlines() if "DONE" in line]
        verdicts[task] = result.returncode
        print(done[-1] if done else result.stdout[-2000:])
    sys.exit(0 if verdicts["masked"] == 0 and verdicts["unmasked"] == 2 else 1)


if __name__ == "__main__":
    main()
