#!/usr/bin/env python3
# Bad inputs for the target checks

import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

# Each case: name, command, and the lines that its output must hold
CASES = [
    ("insertion over the limit",
     ["scripts/targets_check.py", "insertion", "--flat", f"{HERE}/insertion_over"],
     ["clk: 1 clock pins over 5.1 ns, the latest 5.320 ns at u_part0/u_lane0.product_reg/CLK"]),
    ("insertion from ideal clocks",
     ["scripts/targets_check.py", "insertion", "--flat", f"{HERE}/insertion_ideal"],
     ["has no propagated clocks at the slow corner"]),
    ("partition clock tree over its skew and insertion targets",
     ["scripts/targets_check.py", "clock_tree", "--slow", f"{HERE}/clock_tree_over/slow", "--fast",
      f"{HERE}/clock_tree_over/fast"],
     ["slow u_part0: register skew 0.250 ns, over 0.2 ns", "u_part0: own insertion 2.700 ns, over 2.5 ns",
      "fast u_part0: register skew 0.110 ns, over 0.09 ns"]),
    ("partition clock tree without its fast corner",
     ["scripts/targets_check.py", "clock_tree", "--slow", f"{HERE}/clock_tree_over/slow", "--fast",
      f"{HERE}/missing/fast"],
     ["cannot read the inputs"]),
    ("channels out of order and too wide",
     ["scripts/targets_check.py", "channels", "--def", f"{HERE}/channels/top.def", "--part-lef",
      f"{HERE}/channels/part.lef"],
     ["the stack is u_part1 u_part0 u_part2 u_part3 from the south",
      "channel u_part2 to u_part3 is 45.00 um, over 40.0 um"]),
    ("channels from a missing layout",
     ["scripts/targets_check.py", "channels", "--def", f"{HERE}/channels/missing.def", "--part-lef",
      f"{HERE}/channels/part.lef"],
     ["cannot read the inputs"]),
    ("utilization off the target",
     ["scripts/targets_check.py", "utilization", "--settings", f"{HERE}/utilization/settings.tcl",
      "--netlist", f"{HERE}/utilization/netlist.v", "--def", f"{HERE}/utilization/floorplan.def",
      "--cell-lef", str(CELL_LEF), "--macro-lef", f"{HERE}/utilization/memory.lef"],
     ["the settings ask for utilization 0.60, the target is 0.53",
      "from the synthesized cells is not 0.53"]),
    ("IR drop of both levels over the total",
     ["scripts/targets_check.py", "ir_share", "--top-report", f"{HERE}/ir_over/top_report.json",
      "--part-report", f"{HERE}/ir_over/part_report.json"],
     ["VDD: the levels drop 3.100% together, over 3.0%"]),
    ("IR drop not measured",
     ["scripts/targets_check.py", "ir_share", "--top-report", f"{HERE}/ir_missing/top_report.json",
      "--part-report", f"{HERE}/ir_missing/part_report.json"],
     ["the ir check was not run"]),
    ("flat timing without its final netlist",
     ["scripts/flat_timing.py", "--top-netlist", f"{HERE}/missing/final.v", "--out", "build/targets/bad_flat"],
     ["cannot read the inputs"]),
]


def main():
    missed = 0
    for name, command, expected in CASES:
        result = subprocess.run([sys.executable] + command, text=True, capture_output=True)
        output = result.stdout + result.stderr
        absent = [line for line in expected if line not in output]
        good = result.returncode != 0 and not absent
        print(f"targets_bad: {'caught' if good else 'MISSED'} {name} (exit {result.returncode})", flush=True)
        for line in output.splitlines():
            if "FAIL" in line:
                print(f"    {line}")
        for line in absent:
            print(f"    no line holds: {line}")
        missed += not good
    print(f"targets_bad: {len(CASES) - missed} of {len(CASES)} bad inputs caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
