#!/usr/bin/env python3
"""Simulation models of the kit's cells, derived from their Liberty at run time."""

import argparse
import subprocess
import sys
from pathlib import Path

# The kit's clock gate has no function in its Liberty, so its model is written here: the enable is
# latched while the clock is low and the test enable holds the gate open.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# the revision cells that the RTL instantiates beside the clock gate
TIE_MODELS = """
module sg13g2_tiehi (L_HI);
  output L_HI;
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (L_LO);
  output L_LO;
  assign L_LO = 1'b0;
endmodule
"""


class ModelError(Exception):
    pass


def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise ModelError(f"{command[0]} failed ({log}):\n" + "\n".join(tail))


def make_models(work, liberty, macro_liberty):
    """Standard cells with their functions, the SRAMs as empty boxes, and the clock gate."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "cells.v"
    macros = work / "macros.v"
    gate = work / "clock_gate.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"], work / "cells.log")
    run(["yosys", "-q", "-p", f"read_liberty -lib {' '.join(str(path) for path in macro_liberty)}; "
         f"write_verilog -noattr -blackboxes {macros}"], work / "macros.log")
    gate.write_text(CLOCK_GATE_MODEL)
    return [cells, macros, gate]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock-gate", help="write only the models of the cells that the RTL instantiates to this file")
    parser.add_argument("--liberty", help="standard cell Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--work", help="folder for all models")
    arguments = parser.parse_args()
    if arguments.clock_gate:
        Path(arguments.clock_gate).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.clock_gate).write_text(CLOCK_GATE_MODEL + TIE_MODELS)
        return 0
    if not (arguments.liberty and arguments.macro_liberty and arguments.work):
        parser.error("--liberty, --macro-liberty and --work are needed")
    for model in make_models(arguments.work, arguments.liberty, arguments.macro_liberty):
        print(model)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ModelError, OSError) as error:
        print(f"cell_models: FAIL {error}")
        sys.exit(1)
