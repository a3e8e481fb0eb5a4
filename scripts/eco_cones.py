#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of a functional ECO, from two netlists
# ============================================================================
# Reads the netlist of release 1.0 and the resynthesized patched netlist
# (both before scan), and writes the cells, nets and connections that the
# ECO stage copies into a routed database: the fan-in cones of the changed
# registers and of the changed outputs, as they stand in the patched
# netlist. Registers keep their names in both netlists, so a cone ends at a
# register output, a port or a bank output, which the stage finds by name.
#
# The changes file lists, one a line:
#   register PATTERN      registers whose next state changed or that are new
#   output PORT           outputs decoded without a register
#   clock CLOCK REGISTER  an existing register whose clock net the new
#                         registers of that clock join
#   scan CHAIN AFTER NEW  (read by the stage and the scan check only)
#
# Synthesis restructures unchanged logic too, so the cones of unlisted
# registers are not compared here. Sign-off's equivalence check compares the
# ECO's netlist with the patched netlist, register by register, and so
# judges whether the list holds every change.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SCAN_MASTER = "SDFHx1_ASAP7_75t_L"
PREFIX = "eco1_"


def matches(name, pattern):
    """A pattern's only wildcard is *, as in the sign-off command's names."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def plain(name):
    return name.strip().lstrip("\\")


def register_name(instance):
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        if re.search(r"^\s*assign\s", text, re.M):
            sys.exit(f"eco cones: {path} has assign statements, which this script does not read")
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT.findall(text):
            bits = [name] if msb == "" else [f"{name}[{k}]" for k in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.registers = {name: cell for name, cell in self.cells.items() if is_register(cell[0])}
        self.by_register = {register_name(name): name for name in self.registers}

    def leaf(self, net):
        """The leaf that a net is, or None for a net driven by a gate."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            sys.exit(f"eco cones: net {net} has no driver")
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if is_register(master):
            return ("register", register_name(name), pin)
        if master.startswith("fakeregfile") or master.startswith("ICG"):
            return ("cell", name, pin)
        return None

    def cone(self, roots):
        """Gates of the fan-in cones of the root nets, and their leaves."""
        gates, leaves, seen = [], set(), set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name, _ = self.driver[net]
            gates.append(name)
            master, pins = self.cells[name]
            stack.extend(n for p, n in pins.items() if p not in OUTPUT_PINS)
        return gates, leaves


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def data_pins(pins):
    return {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "CLK"}


def read_changes(path):
    registers, outputs, clocks = [], [], {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "register" and len(words) == 2:
            registers.append(words[1])
        elif kind == "output" and len(words) == 2:
            outputs.append(words[1])
        elif kind == "clock" and len(words) == 3:
            clocks[words[1]] = words[2]
        elif kind == "scan" and len(words) == 4:
            pass
        else:
            sys.exit(f"eco cones: {path}:{number}: cannot read '{line}'")
    return registers, outputs, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist of release 1.0, before scan")
    parser.add_argument("--patched", required=True, help="resynthesized patched netlist")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    old = Netlist(options.release)
    new = Netlist(options.patched)
    patterns, outputs, clocks = read_changes(options.changes)

    changed = sorted(reg for reg in new.by_register
                     if any(matches(reg, p) for p in patterns))
    for pattern in patterns:
        if not any(matches(reg, pattern) for reg in new.by_register):
            sys.exit(f"eco cones: register pattern {pattern} matches nothing in the patched netlist")
    removed = sorted(set(old.by_register) - set(new.by_register))
    if removed:
        sys.exit(f"eco cones: {len(removed)} registers of release 1.0 are gone, such as {removed[0]}")
    added = sorted(set(new.by_register) - set(old.by_register))
    unlisted = [reg for reg in added if reg not in changed]
    if unlisted:
        sys.exit(f"eco cones: {len(unlisted)} new registers are not listed, such as {unlisted[0]}")
    for port in outputs:
        if port not in new.outputs:
            sys.exit(f"eco cones: output {port} is not a port of the patched netlist")

    # Cones of the changed registers and outputs
    roots = []
    for reg in changed:
        roots.extend(data_pins(new.cells[new.by_register[reg]][1]).values())
    roots.extend(outputs)
    gates, leaves = new.cone(roots)
    gates.sort()

    lines = [f"# generated by scripts/eco_cones.py from {options.release} and {options.patched}",
             f"# {len(changed)} registers ({len(added)} new), {len(outputs)} outputs, "
             f"{len(gates)} gates, {len(leaves)} leaves"]

    def ref(net):
        leaf = new.leaf(net)
        if leaf is None:
            return f"new {PREFIX}{net}"
        if leaf[0] == "port":
            return f"port {net}"
        if leaf[0] == "register":
            owner = old.by_register.get(leaf[1]) or new.by_register[leaf[1]]
            return f"register {owner} {leaf[2]}"
        return f"cell {leaf[1]} {leaf[2]}"

    for reg in added:
        lines.append(f"register {new.by_register[reg]} {SCAN_MASTER}")
    for name in gates:
        lines.append(f"gate {PREFIX}{name} {new.cells[name][0]}")
    # Output pins of the new gates and registers drive new nets
    for reg in added:
        master, pins = new.cells[new.by_register[reg]]
        clock = pins.get("CLK")
        if clock not in clocks:
            sys.exit(f"eco cones: new register {reg} is clocked by {clock}, which has no clock entry")
        lines.append(f"clock {new.by_register[reg]} {clock}")
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                lines.append(f"pin {new.by_register[reg]} {pin} new {PREFIX}{net}")
    for name in gates:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            lines.append(f"pin {PREFIX}{name} {pin} {ref(net)}")
    for reg in changed:
        name = old.by_register.get(reg, new.by_register[reg])
        for pin, net in data_pins(new.cells[new.by_register[reg]][1]).items():
            lines.append(f"pin {name} {pin} {ref(net)}")
    for port in outputs:
        lines.append(f"output {port} {ref(port)}")

    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"eco cones: {len(changed)} registers ({len(added)} new), {len(outputs)} outputs, "
          f"{len(gates)} gates to copy, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
