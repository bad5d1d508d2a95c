#!/usr/bin/env python3
# Reset crossing check on hand-written netlists

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# Each case: netlist, exit status, number of violations, and the lines that its output must hold
CASES = [
    ("clean.v", 0, 0,
     ["synchronizer first stage u_count_sync.stage (pclk) takes rst_n from u_core.count$_DFF_PN0_",
      "synchronizer first stage u_request_sync.stage (clk) takes presetn from u_apb.request",
      "synchronizer first stage u_core_state_sync.stage (pclk) takes rst_n from u_core_reset_sync.q",
      "reset roots {presetn, rst_n}: 1 register",
      "PASS"]),
    ("core_into_apb.v", 1, 1,
     ["VIOLATION foreign root: u_apb.status$_DFF_PN0_ (pclk) root rst_n from u_core.count$_DFF_PN0_"]),
    ("apb_into_core.v", 1, 1,
     ["VIOLATION foreign root: u_core.shadow (clk) root presetn from u_apb.setting"]),
    ("logic_before_stage.v", 1, 2,
     ["VIOLATION foreign root: u_request_sync.stage (clk) root presetn from u_apb.request",
      "VIOLATION foreign root: u_request_sync.stage (clk) root presetn from u_apb.enable"]),
    ("stage_fanout.v", 1, 1,
     ["VIOLATION foreign root: u_request_sync.stage (clk) root presetn from u_apb.request"]),
    ("alive_as_data.v", 1, 1,
     ["reset roots {rst_n}: 4 registers",
      "VIOLATION foreign root: u_apb.ready (pclk) root rst_n from u_core_alive_sync.q"]),
    ("reset_as_data.v", 1, 1,
     ["VIOLATION foreign root: u_apb.seen (pclk) root rst_n from rst_n"]),
    ("memory_input.v", 1, 1,
     ["VIOLATION foreign root: u_mem/A_ADDR[0] (clk) root presetn from u_apb.address"]),
    ("foreign_source.v", 1, 1,
     ["VIOLATION foreign-reset source: u_core.capture (clk) root rst_n from u_apb.flag"]),
    ("clock_from_logic.v", 2, 0,
     ["ERROR the clock of u_core.count/CLK passes through u_clock_gate/Y (sg13g2_nand2_1)"]),
    ("clock_from_data.v", 2, 0,
     ["ERROR the clock of u_core.count/CLK comes from port strobe, which is no clock"]),
    ("unknown_cell.v", 2, 0,
     ["ERROR unknown cell sg13g2_dfrbp_4 (u_core.count)"]),
    ("reset_from_data.v", 2, 0,
     ["ERROR the reset of u_core.count/RESET_B comes from port clear_n, which is neither a reset port"]),
    ("loop.v", 2, 0,
     ["ERROR a combinational loop runs through"]),
    ("positional.v", 2, 0,
     ["ERROR", "is connected by position"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="the cell library and the view of RM_IHPSG13_1P_256x64_c2_bm_bist")
    args = parser.parse_args()
    missed = 0
    for netlist, status, count, expected in CASES:
        command = [sys.executable, str(ROOT / "scripts/reset_crossing.py"), "--netlist", str(HERE / netlist),
                   "--liberty"] + args.liberty + ["--black-box", "RM_IHPSG13_*=clk:"]
        result = subprocess.run(command, text=True, capture_output=True)
        output = result.stdout + result.stderr
        violations = [line for line in output.splitlines() if "VIOLATION" in line]
        absent = [line for line in expected if line not in output]
        good = result.returncode == status and len(violations) == count and not absent
        print(f"reset_crossing_bad: {'as expected' if good else 'MISSED'} {netlist}: exit {result.returncode} "
              f"(expected {status}), violations {len(violations)} (expected {count})", flush=True)
        for line in output.splitlines():
            if "VIOLATION" in line or "ERROR" in line or "PASS" in line or "FAIL" in line:
                print(f"    {line}")
        for line in absent:
            print(f"    no line holds: {line}")
        missed += not good
    print(f"reset_crossing_bad: {len(CASES) - missed} of {len(CASES)} cases as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
