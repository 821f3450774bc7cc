"""Simulation models of the kit's cells, built from the slow Liberty files at run time."""

import os
import subprocess

# The kit's clock gate latches its enable while the clock is low
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def build(work, masters, timeout):
    """Write cells.v and clock_gates.v into work; return a fault or an empty string."""
    libraries = os.environ.get("SLOW_LIBS", "").split()
    if not libraries:
        return "SLOW_LIBS is not set"
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    script += f"write_verilog -noattr {work / 'cells.v'}"
    with open(work / "cells.log", "w") as log:
        try:
            result = subprocess.run(["yosys", "-q", "-p", script], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "cell models timed out"
    if result.returncode:
        return f"cell models failed, see {work / 'cells.log'}"
    gates = [CLOCK_GATE.format(name=master) for master in sorted(masters) if master.startswith("ICG")]
    (work / "clock_gates.v").write_text("".join(gates))
    return ""
