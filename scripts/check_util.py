#!/usr/bin/env python3
# ============================================================================
# check_util.py : core utilization of a placed DEF
# ============================================================================

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")

# The outline is snapped to whole rows and sites, which moves the figure by
# less than a tenth of a point.
TOLERANCE = 0.25


def lef_sizes(paths):
    sizes = {}
    site_height = None
    for path in paths:
        name = None
        kind = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                elif words[:1] == ["SIZE"] and name:
                    width, height = float(words[1]), float(words[3])
                    if kind == "MACRO":
                        sizes[name] = (width, height)
                    elif site_height is None:
                        site_height = height
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                    name = None
    return sizes, site_height


def def_contents(path):
    units = 1000.0
    rows = []
    components = []
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count = int(words[3]), int(words[4]), int(words[7])
                step = int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1), match.group(2)))
    return units, rows, components


def cell_area(components, sizes, skip):
    total = 0.0
    for _, master in components:
        if skip.match(master):
            continue
        if master not in sizes:
            sys.exit(f"utilization: no LEF size for {master}")
        width, height = sizes[master]
        total += width * height
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--frozen", help="DEF of the frozen scan-inserted netlist")
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    sizes, site_height = lef_sizes(options.lef)
    units, rows, components = def_contents(options.def_file)
    if not rows or site_height is None:
        sys.exit(f"utilization: FAIL, {options.def_file} has no rows")
    frozen = components
    if options.frozen:
        frozen = def_contents(options.frozen)[2]

    # Core area from the rows, which are cut around the banks
    x_min = min(row[0] for row in rows) / units
    x_max = max(row[2] for row in rows) / units
    y_min = min(row[1] for row in rows) / units
    y_max = max(row[1] for row in rows) / units + site_height
    core = (x_max - x_min) * (y_max - y_min)

    plan = 100.0 * cell_area(frozen, sizes, PHYSICAL) / core
    placed = 100.0 * cell_area(components, sizes, FILL) / core

    print(f"utilization: core {x_max - x_min:.2f} x {y_max - y_min:.2f} um, {core:.0f} um2")
    print(f"utilization: plan {plan:.2f}% (frozen netlist, {len(frozen)} instances)")
    print(f"utilization: with taps and buffers {placed:.2f}% ({len(components)} instances)")
    if abs(plan - options.target) > TOLERANCE:
        print(f"utilization: FAIL, {plan:.2f}% is not {options.target:.1f}% +/- {TOLERANCE}")
        sys.exit(1)
    print(f"utilization: PASS, {plan:.2f}% against {options.target:.1f}% +/- {TOLERANCE}")


if __name__ == "__main__":
    main()
