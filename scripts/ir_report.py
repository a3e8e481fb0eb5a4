#!/usr/bin/env python3
# ============================================================================
# ir_report.py : worst supply drop of a layout, by place
# ============================================================================

import argparse
import csv
from collections import defaultdict

TILE = 6.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="instance pin voltages of one net, as CSV")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--ground", action="store_true", help="the net is the ground rail")
    parser.add_argument("--watch", default="bank_clock_buf", help="instances to list by name")
    options = parser.parse_args()

    ground = options.ground
    drops = []
    with open(options.voltages) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if ground else options.supply - volts
            drops.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
    drops.sort(reverse=True)
    reference = options.supply

    print(f"drop: worst {1000 * drops[0][0]:.1f} mV ({100 * drops[0][0] / reference:.2f}%) at "
          f"{drops[0][1]} ({drops[0][2]:.1f}, {drops[0][3]:.1f}) um")
    seen = set()
    for drop, name, x, y in drops:
        if len(seen) >= 8:
            break
        if name not in seen:
            seen.add(name)
            print(f"drop: {1000 * drop:5.1f} mV  {name}  ({x:.1f}, {y:.1f})")
    watched = {}
    for drop, name, x, y in drops:
        if options.watch in name and name not in watched:
            watched[name] = (drop, x, y)
    for name, (drop, x, y) in sorted(watched.items()):
        print(f"drop: {1000 * drop:5.1f} mV  {name}  ({x:.1f}, {y:.1f})")

    # Worst drop in each tile, north at the top
    tiles = defaultdict(float)
    for drop, _, x, y in drops:
        key = (int(x // TILE), int(y // TILE))
        tiles[key] = max(tiles[key], drop)
    columns = range(min(k[0] for k in tiles), max(k[0] for k in tiles) + 1)
    rows = range(max(k[1] for k in tiles), min(k[1] for k in tiles) - 1, -1)
    print(f"drop map: worst mV in each {TILE:.0f} um tile, north at the top")
    for j in rows:
        cells = "".join(f"{1000 * tiles[(i, j)]:3.0f}" if (i, j) in tiles else "  ." for i in columns)
        print(f"{j * TILE:6.0f} {cells}")


if __name__ == "__main__":
    main()
