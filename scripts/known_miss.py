#!/usr/bin/env python3
# ============================================================================
# known_miss.py : known-miss runs against their listed errors
# ============================================================================

import re
import sys
from collections import Counter

BENCH_ERROR = re.compile(r"^ERROR cycle \d+: (.*)$")
SUMMARY = re.compile(r"^run (\S+): (\d+) packets, (\d+) errors$")
ANY_ERROR = re.compile(r"error|fatal|assert", re.IGNORECASE)


def read_list(path):
    runs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("[") and line.endswith("]"):
                runs.append((line[1:-1].split(), []))
            elif runs:
                runs[-1][1].append(line)
            else:
                sys.exit(f"{path}:{number}: message before the first run")
    if not runs:
        sys.exit(f"{path}: no run listed")
    for plusargs, messages in runs:
        if not messages:
            sys.exit(f"{path}: run {' '.join(plusargs)} lists no error")
    return runs


def log_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs) + ".log"


def check_run(plusargs, expected, log_dir):
    name = log_name(plusargs)
    try:
        with open(f"{log_dir}/{name}") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        return [f"no log ({error.strerror})"]

    faults = []
    found = []
    summaries = []
    other = []
    for line in lines:
        match = BENCH_ERROR.match(line)
        if match:
            found.append(match.group(1))
            continue
        match = SUMMARY.match(line)
        if match:
            summaries.append(match)
            continue
        if ANY_ERROR.search(line):
            other.append(line)

    if "BENCH PASS" in lines:
        faults.append("passes now, so its row comes out of signoff/pending and its list out of the known misses")
    if "BENCH FAIL" not in lines:
        faults.append("ends without BENCH FAIL")
    if len(summaries) != 1:
        faults.append(f"{len(summaries)} summary lines, one expected")
    else:
        count = int(summaries[0].group(3))
        test = summaries[0].group(1)
        if count != len(found):
            faults.append(f"summary counts {count} errors, the log shows {len(found)}")
        closing = f"{count} errors in run {test}"
        unexplained = [line for line in other if closing not in line]
        if len(other) - len(unexplained) != 1:
            faults.append(f"{len(other) - len(unexplained)} closing error lines, one expected")
        for line in unexplained:
            faults.append(f"unlisted: {line}")

    missing = Counter(expected) - Counter(found)
    extra = Counter(found) - Counter(expected)
    for message in sorted(missing.elements()):
        faults.append(f"listed but not printed: {message}")
    for message in sorted(extra.elements()):
        faults.append(f"printed but not listed: {message}")
    return faults


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "runs":
        for plusargs, _ in read_list(sys.argv[2]):
            print(",".join(plusargs))
        return 0
    if len(sys.argv) != 4 or sys.argv[1] != "check":
        sys.exit("usage: known_miss.py runs LIST | known_miss.py check LIST LOG_DIR")

    failed = 0
    for plusargs, expected in read_list(sys.argv[2]):
        label = " ".join(plusargs)
        faults = check_run(plusargs, expected, sys.argv[3])
        if faults:
            failed += 1
            print(f"known miss {label}: not as listed")
            for fault in faults:
                print(f"  {fault}")
        else:
            print(f"known miss {label}: fails as listed, {len(expected)} error{'' if len(expected) == 1 else 's'}")
            for message in expected:
                print(f"  {message}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
