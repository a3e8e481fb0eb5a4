#!/usr/bin/env python3
# ============================================================================
# check_vt.py : SLVT share of the cells in a netlist or DEF
# ============================================================================

import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 35.0
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS")
        end = text.find("\nEND COMPONENTS")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt.py NETLIST.v|LAYOUT.def")
    flavors = Counter()
    for master in masters(sys.argv[1]):
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            flavors[match.group(1)] += 1

    total = sum(flavors.values())
    if total == 0:
        sys.exit(f"vt: FAIL, no kit cells in {sys.argv[1]}")
    for flavor, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"vt: {name:<5} {flavors[flavor]:>7}  {100.0 * flavors[flavor] / total:5.1f}%")

    share = 100.0 * flavors["SL"] / total
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"vt: {verdict}, SLVT {share:.1f}% of {total} cells, limit {SLVT_LIMIT:.0f}%")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
