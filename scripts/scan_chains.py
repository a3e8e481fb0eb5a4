#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains through a netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 9
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    global DRIVEN_BY
    DRIVEN_BY = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip()] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name.strip(), pin))
            else:
                drivers[net.strip()] = (master, pins)
                DRIVEN_BY[net.strip()] = name.strip()

    # An assign makes the port and its net one
    alias = {}
    for left, right in ASSIGN.findall(text):
        alias[right.strip()] = left.strip()

    # Port buffers and the layout's repairs put buffers, hold buffers and
    # inverter pairs between test_mode and its gates; an odd number of
    # inverters makes the pin test_mode's complement, which does not count
    for master, pins in cells.values():
        if master.startswith("AND2"):
            for pin in ("A", "B"):
                net = pins.get(pin)
                inverted = False
                for _ in range(64):
                    inverts = inversion(drivers[net][0]) if net in drivers else None
                    if inverts is None:
                        break
                    inverted ^= inverts
                    net = drivers[net][1].get("A")
                if net == "test_mode" and not inverted:
                    pins["test_mode_pin"] = pin
    return cells, loads, alias


def inversion(master):
    """Whether a buffer, hold buffer or inverter inverts; None for other cells."""
    if re.match(r"(BUF|HB)", master):
        return False
    if re.match(r"(CK)?INV", master):
        return True
    return None


def passes_through(master, pin, pins):
    """Cells that the chain may cross, and whether they invert."""
    inverts = inversion(master) if pin == "A" else None
    if inverts is not None:
        return inverts
    if master.startswith("AND2") and "test_mode_pin" in pins and pin != pins["test_mode_pin"]:
        return False
    return None


def next_stage(net, port, cells, loads, alias, depth=32):
    """The scan flop or scan port that a net reaches, with the inversion."""
    frontier = [(net, False)]
    found = []
    for _ in range(depth):
        following = []
        for current, inverted in frontier:
            if current == port or alias.get(current) == port:
                found.append(("port", inverted))
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if pin == "SI":
                    found.append((name, inverted))
                    continue
                inverts = passes_through(master, pin, pins)
                if inverts is not None and "Y" in pins:
                    following.append((pins["Y"], inverted ^ inverts))
        if found:
            return found
        frontier = following
    return found


def clock_root(name, cells):
    """The net at the root of a flop's clock, through buffers and clock gates."""
    net = cells[name][1].get("CLK")
    for _ in range(64):
        driver = DRIVEN_BY.get(net)
        if driver is None:
            return net
        master, pins = cells[driver]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif inversion(master) is not None:
            net = pins.get("A")
        else:
            return f"{driver}/{master}"
    return net


def is_spare(name, cells):
    """A spare flop has its scan input tied to a constant."""
    driver = DRIVEN_BY.get(cells[name][1].get("SI"))
    return driver is not None and cells[driver][0].startswith(("TIELO", "TIEHI"))


def reference_order(path, insert):
    """A chain order, with the listed flops of an ECO inserted."""
    order = [line.split(" ", 1) for line in Path(path).read_text().split("\n")[:-1]]
    order = [f"{chain} {plain(name)}" for chain, name in order]
    if insert:
        for line in Path(insert).read_text().splitlines():
            words = line.split("#")[0].split()
            if not words or words[0] != "scan":
                continue
            _, chain, after, new = words
            try:
                where = order.index(f"{chain} {after}")
            except ValueError:
                sys.exit(f"scan: {after} is not on chain {chain} of {path}")
            order.insert(where + 1, f"{chain} {new}")
    return order


def trace(index, cells, loads, alias):
    port_in = f"scan_in[{index}]"
    port_out = f"scan_out[{index}]"
    flops = []
    inverted = False
    net = port_in
    seen = set()
    while True:
        found = next_stage(net, port_out, cells, loads, alias)
        if len(found) != 1:
            where = flops[-1] if flops else port_in
            reached = ", ".join(name for name, _ in found) or "nothing"
            return None, f"chain {index}: after {where} reaches {reached}"
        name, through_inverter = found[0]
        inverted ^= through_inverter
        if name == "port":
            return (flops, inverted), None
        if name in seen:
            return None, f"chain {index}: loops at {name}"
        seen.add(name)
        flops.append(name)
        inverted = not inverted
        net = cells[name][1].get("QN")
        if net is None:
            return None, f"chain {index}: {name} has no QN"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("package")
    parser.add_argument("--order", help="write each chain's flops, one a line")
    parser.add_argument("--reference", help="chain order that this netlist must keep")
    parser.add_argument("--insert", help="ECO list of flops inserted into the reference order")
    options = parser.parse_args()

    cells, loads, alias = read_netlist(options.netlist)
    scan_flops = {name for name, (master, pins) in cells.items() if "SI" in pins}
    spares = {name for name in scan_flops if is_spare(name, cells)}
    scan_flops -= spares
    if spares:
        print(f"scan: {len(spares)} spare flops off the chains, scan input tied")

    lengths = []
    inversions = []
    chained = set()
    order = []
    errors = []
    for index in range(CHAINS):
        result, error = trace(index, cells, loads, alias)
        if error:
            errors.append(error)
            lengths.append(0)
            inversions.append(0)
            continue
        flops, inverted = result
        chained.update(flops)
        order.extend(f"{index} {plain(name)}" for name in flops)
        roots = sorted({clock_root(name, cells) for name in flops})
        if len(roots) > 1:
            odd = [name for name in flops if clock_root(name, cells) != clock_root(flops[0], cells)]
            errors.append(f"chain {index} mixes clocks {', '.join(map(plain, roots))}, "
                          f"such as {plain(odd[0])}")
        lengths.append(len(flops))
        inversions.append(int(inverted))
        print(f"scan chain {index}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")

    missing = len(scan_flops - chained)
    if missing:
        errors.append(f"{missing} of {len(scan_flops)} scan flops on no chain")

    # Layout may size and buffer, but never stitch or order the chains again
    if options.reference:
        reference = reference_order(options.reference, options.insert)
        if reference != order:
            moved = next((k for k, (a, b) in enumerate(zip(reference, order)) if a != b),
                         min(len(reference), len(order)))
            errors.append(f"chain order differs from {options.reference} at flop {moved} "
                          f"({len(order)} against {len(reference)} flops)")
        else:
            print(f"scan: order of {len(order)} flops as in {options.reference}")
    if options.order:
        Path(options.order).write_text("".join(line + "\n" for line in order))

    package = Path(options.package)
    package.parent.mkdir(parents=True, exist_ok=True)
    package.write_text(
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {CHAINS};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n"
        "endpackage\n")

    for error in errors:
        print(f"scan: FAIL, {error}")
    if errors:
        sys.exit(1)
    print(f"scan: {len(chained)} of {len(scan_flops)} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
