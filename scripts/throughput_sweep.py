#!/usr/bin/env python3
# ============================================================================
# throughput_sweep.py : out_of_step rates over seeds and variants
# ============================================================================

import pathlib
import re
import sys

RATE = re.compile(r"^out of step: ([0-9.]+) flits in and ([0-9.]+) out per cycle, "
                  r"outputs idle (\d+) of (\d+) cycles, (\d+) of them with a packet waiting")
NAME = re.compile(r"test=out_of_step,seed=(\d+)(,choose_vc)?\.log$")

folder = pathlib.Path(sys.argv[1])
rates = {"alternating": [], "choosing": []}
missing = []

for log in sorted(folder.glob("test=out_of_step,seed=*.log")):
    name = NAME.search(log.name)
    if not name:
        continue
    found = [RATE.match(line) for line in log.read_text().splitlines()]
    found = [match for match in found if match]
    if len(found) != 1:
        missing.append(log.name)
        continue
    variant = "choosing" if name.group(2) else "alternating"
    rates[variant].append((float(found[0].group(1)), float(found[0].group(2)), int(name.group(1))))

# Both variants of every seed must have reported
expected = 2 * 100
reported = sum(len(values) for values in rates.values())
if missing or reported != expected:
    print(f"throughput sweep: {reported} of {expected} runs reported their rate; unread: {missing}")
    sys.exit(1)

for variant, values in rates.items():
    low = [value for value in values if value[0] < 7.9]
    high = [value for value in values if value[0] >= 7.9]
    worst = min(values)
    print(f"{variant:12s} inputs {min(v[0] for v in values):.4f} to {max(v[0] for v in values):.4f}, "
          f"outputs {min(v[1] for v in values):.4f} to {max(v[1] for v in values):.4f}, "
          f"worst seed {worst[2]} ({worst[0]:.4f} in, {worst[1]:.4f} out)")
    for label, group in (("below 7.9", low), ("at 7.9 or more", high)):
        if group:
            print(f"{'':12s} {len(group)} seeds {label}: inputs {min(v[0] for v in group):.4f} "
                  f"to {max(v[0] for v in group):.4f}")
