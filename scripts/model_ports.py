#!/usr/bin/env python3
# ============================================================================
# model_ports.py : timing model's port times against the port budgets
# ============================================================================
"""Read a Liberty timing model of the router and compare, for each
interface, the worst setup of its inputs and the worst clock-to-output time
of its outputs with the port budget of the specification, Section 8.

The model counts from the clock pin. The budgets count from the mean clock
arrival at the registers, so the clock's insertion delay is taken off the
model's times first: a top level must bring the partners' clock to the
block's registers at that arrival.
"""

import argparse
import re
import sys

# Interface, port prefixes, clock, time inside the block after uncertainty (ps)
BUDGETS = [
    ("X and Y links",  ("xp_", "xm_", "yp_", "ym_"), "clk",  587.0),
    ("Z links",        ("zp_", "zm_"),               "clk",  532.0),
    ("Messaging unit", ("mu0_", "mu1_"),             "clk",  400.0),
    ("APB",            ("apb_",),                    "pclk", 5962.0),
]


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indexes = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = list(zip(variables, indexes))
    return templates


def read_pins(text):
    """Yield (name, direction, [(related, type, kind, template, values)])."""
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        start = match.end()
        depth = 1
        end = start
        while depth and end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
            end += 1
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            part = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', part)
            kind = re.search(r"timing_type\s*:\s*(\w+)", part)
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", part, re.S):
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.group(3))]
                arcs.append((related.group(1) if related else "", kind.group(1) if kind else "",
                             table.group(1), table.group(2), rows))
        yield match.group(1), direction.group(1) if direction else "", arcs


# ----------------------------------------------------------------------------
# Table lookup
# ----------------------------------------------------------------------------
def interpolate(index, value):
    """Index position and weight of value in a sorted index."""
    if len(index) == 1:
        return 0, 0, 0.0
    for position in range(len(index) - 1):
        if value <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            return position, position + 1, (value - low) / (high - low)
    return 0, 0, 0.0


def lookup(template, rows, conditions):
    axes = template
    if len(rows) == 1:
        rows = [rows[0]]
    if len(axes) == 1 or len(rows) == 1:
        variable, index = axes[0] if len(rows) == 1 else axes[0]
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, weight = interpolate(index, conditions[variable])
        return line[low] + weight * (line[high] - line[low])
    (first, index_1), (second, index_2) = axes[0], axes[1]
    i0, i1, wi = interpolate(index_1, conditions[first])
    j0, j1, wj = interpolate(index_2, conditions[second])
    top = rows[i0][j0] + wj * (rows[i0][j1] - rows[i0][j0])
    bottom = rows[i1][j0] + wj * (rows[i1][j1] - rows[i1][j0])
    return top + wi * (bottom - top)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib", help="Liberty timing model")
    parser.add_argument("--insertion-ps", type=float, required=True,
                        help="mean clock arrival at the port registers after the clk pin")
    parser.add_argument("--apb-insertion-ps", type=float, required=True,
                        help="mean pclk arrival at the APB port registers after the pclk pin")
    parser.add_argument("--clock-slew-ps", type=float, default=20.0)
    parser.add_argument("--input-slew-ps", type=float, default=20.0)
    parser.add_argument("--load-ff", type=float, default=10.0)
    args = parser.parse_args()

    text = open(args.lib).read()
    templates = read_templates(text)
    if not templates:
        print(f"model ports: no table template in {args.lib}")
        return 1
    conditions = {
        "related_pin_transition": args.clock_slew_ps,
        "constrained_pin_transition": args.input_slew_ps,
        "input_net_transition": args.clock_slew_ps,
        "total_output_net_capacitance": args.load_ff,
    }

    worst = {name: {"input": None, "output": None, "inputs": 0, "outputs": 0} for name, _, _, _ in BUDGETS}
    unread = []
    for pin, direction, arcs in read_pins(text):
        group = next((entry for entry in BUDGETS if pin.startswith(entry[1])), None)
        if group is None:
            continue
        name, _, clock, _ = group
        for related, kind, table, template, rows in arcs:
            if related != clock or template not in templates:
                continue
            if kind == "setup_rising" and table in ("rise_constraint", "fall_constraint"):
                side = "input"
            elif kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
                side = "output"
            else:
                continue
            try:
                value = lookup(templates[template], rows, conditions)
            except (KeyError, IndexError, ZeroDivisionError):
                unread.append(pin)
                continue
            if worst[name][side] is None or value > worst[name][side][0]:
                worst[name][side] = (value, pin)
            worst[name][side + "s"] += 1

    if unread:
        print(f"model ports: {len(unread)} tables not read, first {unread[0]}")
        return 1

    failed = 0
    print(f"{'Interface':<16} {'Worst input setup':>34} {'Worst clock to output':>34} {'Budget':>8}")
    for name, _, clock, budget in BUDGETS:
        insertion = args.insertion_ps if clock == "clk" else args.apb_insertion_ps
        cells = []
        for side in ("input", "output"):
            if worst[name][side] is None:
                print(f"model ports: no {side} arc of {name} found")
                return 1
            value, pin = worst[name][side]
            at_registers = value + insertion if side == "input" else value - insertion
            ok = at_registers <= budget
            failed += not ok
            cells.append(f"{at_registers:8.1f} ps ({pin}){'' if ok else ' OVER'}")
        print(f"{name:<16} {cells[0]:>34} {cells[1]:>34} {budget:6.0f} ps")
    print(f"model ports: {'all within budget' if not failed else f'{failed} over budget'} "
          f"({args.lib}, insertion {args.insertion_ps:.1f} ps, pclk {args.apb_insertion_ps:.1f} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
