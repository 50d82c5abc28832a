#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)", re.M)
OUTPUT_PINS = {"Y", "QN", "SN", "CON"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
DUALS = {"NAND2": "NOR2", "NOR2": "NAND2", "AND2": "OR2", "OR2": "AND2"}
GATE = re.compile(r"^(NAND2|NOR2|AND2|OR2)(x\w+_ASAP7_75t_\w+)$")


def fail(message):
    sys.exit(f"break_gate: {message}")


# NETLIST
def read_netlist(path):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(path.read_text()):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = dict(CONNECTION.findall(body))
        instances[name] = (cell, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return instances, drivers


# CONE SEARCH
# Breadth first from the register's data pin, so the gate taken is the one nearest the register
# that is not a buffer, inverter or flop.
def pick_gate(instances, drivers, register):
    flops = [name for name in instances if name.lstrip("\\").split("$")[0] == register]
    if len(flops) != 1:
        fail(f"register {register}: {len(flops)} flops match")
    cell, pins, _ = instances[flops[0]]
    if "D" not in pins:
        fail(f"register {register}: cell {cell} has no D pin")
    queue = deque([pins["D"]])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        cell, pins, _ = instances[name]
        if GATE.match(cell):
            return name
        if "DFF" in cell or cell.startswith("SDF") or cell.startswith("fake"):
            continue
        queue.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    fail(f"register {register}: no two-input AND, OR, NAND or NOR gate in its cone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--register", required=True, help="register bit, as the RTL names it")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell LEFs, to check the new cell")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    instances, drivers = read_netlist(arguments.netlist)
    name = pick_gate(instances, drivers, arguments.register)
    cell, _, offset = instances[name]
    kind, rest = GATE.match(cell).groups()
    new_cell = DUALS[kind] + rest
    known = set()
    for lef in arguments.lef:
        known.update(LEF_MACRO.findall(lef.read_text()))
    if new_cell not in known:
        fail(f"{new_cell} is not a cell of the given LEFs")

    text = arguments.netlist.read_text()
    text = text[:offset] + new_cell + text[offset + len(cell):]
    arguments.out.write_text(text)
    print(f"broken: {name} {cell} -> {new_cell}, in the cone of {arguments.register}")


if __name__ == "__main__":
    main()
