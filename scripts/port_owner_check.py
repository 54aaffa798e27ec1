#!/usr/bin/env python3
"""Output ports and partition pins against the unit that owns them.

The owner of each bit is the instance that drives it in the flow's own
read of the sources (1_1_yosys_canonicalize.rtlil). In the synthesized
netlist (1_2_yosys.v) the bit is traced back through buffers and inverters
to its register, and the register's unit must be the owner. Synthesis can
merge equal registers of two units into one, which then drives the other
unit's ports across the die.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
TIE = re.compile(r"^TIE")


def fail(message):
    print(f"FAIL port_owner {message}")
    sys.exit(1)


def rtl_design(results, design):
    rtlil = os.path.join(results, "1_1_yosys_canonicalize.rtlil")
    if not os.path.isfile(rtlil):
        fail(f"no {rtlil}")
    with tempfile.TemporaryDirectory() as scratch:
        out = os.path.join(scratch, "rtl.json")
        command = ["yosys", "-q", "-p", f"read_rtlil {rtlil}; hierarchy -top {design}; proc; write_json {out}"]
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(out):
            fail(f"yosys could not read {rtlil}: {run.stderr.strip()[-400:]}")
        with open(out) as stream:
            return json.load(stream)


# Owner of each output port bit and each partition input pin bit
def owners(design_json, design, partitions):
    modules = design_json["modules"]
    top = modules[design]
    drivers = {}
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, cell["type"])
    inputs = set()
    for port in top["ports"].values():
        if port["direction"] == "input":
            inputs.update(port["bits"])

    def owner(bit):
        if isinstance(bit, str):
            return "constant"
        if bit in drivers:
            name, kind = drivers[bit]
            return design if kind.startswith("$") else name
        if bit in inputs:
            return "input"
        return None

    found = {}
    for name, port in top["ports"].items():
        if port["direction"] != "output":
            continue
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            key = name if width == 1 else f"{name}[{index}]"
            found[key] = owner(bit)
    for name, cell in top["cells"].items():
        if cell["type"] not in partitions:
            continue
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "input":
                continue
            for index, bit in enumerate(bits):
                key = f"{name}/{pin}" if len(bits) == 1 else f"{name}/{pin}[{index}]"
                found[key] = owner(bit)
    return found


def directions_of(design_json):
    directions = {}
    for name, module in design_json["modules"].items():
        directions[name] = {pin: port["direction"] for pin, port in module.get("ports", {}).items()}
    return directions


# Instances of the synthesized netlist: name, type and pin connections, each
# connection as its bits, most significant first
def netlist(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as stream:
        text = stream.read()
    widths = {}
    for declaration in re.finditer(r"^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        msb, lsb, name = declaration.groups()
        widths[name.lstrip("\\")] = (int(msb), int(lsb)) if msb is not None else None

    def bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            found = []
            for element in expression[1:-1].split(","):
                found.extend(bits(element))
            return found
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
        if constant:
            return ["constant"] * int(constant.group(1))
        name = expression.lstrip("\\").strip()
        part = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", name)
        if part and not expression.startswith("\\"):
            base, msb, lsb = part.group(1), int(part.group(2)), int(part.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]
        if widths.get(name):
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    body = text[text.find(");") + 2:]
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            if net.strip():
                connections[pin] = bits(net)
        instances.append((kind, name.lstrip("\\").strip(), connections))
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M):
        for bit_left, bit_right in zip(bits(left), bits(right)):
            assigns[bit_left] = bit_right
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="the level's flow results folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--partition", action="append", default=[], help="hardened partition module")
    parser.add_argument("--netlist", help="synthesized netlist, 1_2_yosys.v of the results by default")
    parser.add_argument("--report", help="table of every port and pin")
    arguments = parser.parse_args()

    design_json = rtl_design(arguments.results, arguments.design)
    owned = owners(design_json, arguments.design, set(arguments.partition))
    unresolved = [key for key, owner in owned.items() if owner is None]
    if unresolved:
        fail(f"no driver in the sources for {len(unresolved)} bits, first {unresolved[:5]}")
    directions = directions_of(design_json)

    instances, assigns = netlist(arguments.netlist or os.path.join(arguments.results, "1_2_yosys.v"))
    driver = {}
    by_name = {}
    for kind, name, connections in instances:
        by_name[name] = (kind, connections)
        pins = directions.get(kind)
        if pins is None:
            fail(f"no port directions for cell {kind}")
        for pin, nets in connections.items():
            if pins.get(pin) == "output":
                for net in nets:
                    if net != "constant":
                        driver[net] = (name, pin)

    def trace(net):
        seen = 0
        while seen < 64:
            seen += 1
            net = assigns.get(net, net)
            if net == "constant":
                return "constant", None, None
            if net not in driver:
                return "input", None, None
            name, pin = driver[net]
            kind, connections = by_name[name]
            if kind in arguments.partition:
                return "partition", name, name.split(".")[0]
            if TIE.match(kind):
                return "constant", name, None
            if REGISTER.match(kind):
                unit = name.split(".")[0] if "." in name else arguments.design
                return "register", name, unit
            if PASS_THROUGH.match(kind) and "A" in connections:
                net = connections["A"][0]
                continue
            return "logic", name, name.split(".")[0] if "." in name else None
        return "loop", None, None

    rows = []
    elsewhere = []
    counts = Counter()
    for key, owner in sorted(owned.items()):
        if "/" in key:
            instance, pin = key.split("/", 1)
            kind, connections = by_name.get(instance, (None, {}))
            if kind is None:
                fail(f"no partition instance {instance} in the netlist")
            index = 0
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                pin, index = match.group(1), int(match.group(2))
            nets = connections.get(pin, [])
            net = nets[len(nets) - 1 - index] if index < len(nets) else None
        else:
            net = key
        if net is None:
            counts["open"] += 1
            rows.append((key, owner, "open", "", ""))
            continue
        kind, name, unit = trace(net)
        if kind == "loop":
            fail(f"{key}: no end to the buffer chain")
        counts[kind] += 1
        verdict = ""
        if unit is not None and owner not in ("constant", "input") and unit != owner:
            verdict = "elsewhere"
            elsewhere.append((key, owner, name, unit))
        rows.append((key, owner, kind, name or "", verdict))

    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("bit\towner\tdriver\tdriving cell\tverdict\n")
            for row in rows:
                stream.write("\t".join(row) + "\n")

    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"port_owner {arguments.design}: {len(rows)} bits ({summary})")
    if counts["open"]:
        fail(f"{counts['open']} bits have no net in the netlist")
    for key, owner, name, unit in elsewhere:
        print(f"ELSEWHERE {key}: owned by {owner}, driven by {name} in {unit}")
    if elsewhere:
        fail(f"{len(elsewhere)} bits are driven from a unit other than their owner")
    print(f"PASS port_owner {arguments.design}: every bit with a register or a named cell behind it is driven from its owner's unit")


if __name__ == "__main__":
    main()
