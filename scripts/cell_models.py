#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell simulation models from Liberty
# ============================================================================

import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ICG_MODEL = """
module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
"""


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUTPUT LIBERTY...")
    output = Path(sys.argv[1])
    libraries = sys.argv[2:]

    # Combinational cells and flops
    with tempfile.TemporaryDirectory() as folder:
        netlist = Path(folder) / "cells.v"
        commands = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
        commands.append(f"write_verilog -noattr {netlist}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"cell models: yosys failed\n{result.stderr}")
        models = netlist.read_text()
    written = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", models, re.M))

    # Read_liberty leaves out the clock gates, whose function is a state
    # table, so each one gets a latch model of the same name.
    extra = []
    for path in libraries:
        for name in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", liberty_text(path)):
            if name.startswith("ICG") and name not in written:
                extra.append(ICG_MODEL.format(name=name))
                written.add(name)

    # Well taps have no Liberty view and no pins, and stay in routed netlists
    for flavour in ("L", "R", "SL"):
        name = f"TAPCELL_ASAP7_75t_{flavour}"
        if name not in written:
            extra.append(f"module {name} ();\nendmodule\n")

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(models + "".join(extra))
    print(f"cell models: {len(written)} cells, {len(extra)} clock gates modelled by hand")


if __name__ == "__main__":
    main()
