#!/usr/bin/env python3
# ============================================================================
# scan_move.py : a damaged netlist for the scan check, with one flop moved
#                to another place in the chains
# ============================================================================
# Takes FLOP out of its chain, joining its neighbours, and puts it after
# AFTER. With AFTER on a chain of the other clock, the scan check of an ECO
# revision must fail on the result (design review DR-42).

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import scan_chains  # noqa: E402


def find_escaped(cells, name):
    for key in cells:
        if scan_chains.plain(key) == name:
            return key
    sys.exit(f"scan move: no instance {name}")


def chain_start(net, cells, loads):
    """The first load of a chain net that leads to the next scan input."""
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if pin == "SI":
            return name, pin
        if pin == "A" and re.match(r"(BUF|HB|(CK)?INV)", master) and "Y" in pins:
            if len(loads.get(pins["Y"], [])) == 1 and chain_start(pins["Y"], cells, loads):
                return name, pin
    return None


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scan_move.py NETLIST FLOP AFTER OUT")
    netlist, flop, after, out = sys.argv[1:]
    cells, loads, _ = scan_chains.read_netlist(netlist)
    flop = find_escaped(cells, flop)
    after = find_escaped(cells, after)

    flop_out = cells[flop][1]["QN"]
    flop_in = cells[flop][1]["SI"]
    after_out = cells[after][1]["QN"]
    leaving = chain_start(flop_out, cells, loads)
    joining = chain_start(after_out, cells, loads)
    if leaving is None or joining is None:
        sys.exit("scan move: chain path not found")

    # (instance, pin) -> new net
    rewire = {leaving: flop_in, joining: flop_out, (flop, "SI"): after_out}
    text = Path(netlist).read_text()
    for (name, pin), net in rewire.items():
        head = re.escape(name) + r"\s*\("
        match = re.search(r"^\s*\w+\s+" + head, text, re.M)
        if match is None:
            sys.exit(f"scan move: instance {name} not found in the text")
        end = text.index(");", match.end())
        body = text[match.end():end]
        body, count = re.subn(r"\." + pin + r"\s*\((\\\S+\s|[^()\s]+)\s*\)", f".{pin}({net} )", body)
        if count != 1:
            sys.exit(f"scan move: pin {pin} of {name} not found")
        text = text[:match.end()] + body + text[end:]
    Path(out).write_text(text)
    print(f"scan move: {scan_chains.plain(flop)} now follows {scan_chains.plain(after)}")


if __name__ == "__main__":
    main()
