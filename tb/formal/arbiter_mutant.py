#!/usr/bin/env python3
# Bank arbiters with one lane grant term stuck

import argparse
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "rtl" / "hpic_bank_arbiter.sv"

GRANT = "          lane_grant[bank] = !clear_busy && !read_request[bank];\n"

# survivor: the grant term as the mutated netlist has it, for one bank and one distance
SURVIVORS = {
    "97": "          lane_grant[bank] = ((bank == 1 && distance == 1) ? 1'b1 : !clear_busy) && !read_request[bank];\n",
}

# A bad input for the proof: the readout's request is ignored at the same place,
# so the lane is granted over the readout and its output is lost.
BAD = "          lane_grant[bank] = !clear_busy && ((bank == 1 && distance == 1) ? 1'b1 : !read_request[bank]);\n"

# a clear of four words, so that a short search from reset reaches the traffic
CLEAR = ("      clear_busy <= (clear_address != 8'd255);\n", "      clear_busy <= (clear_address != 8'd3);\n")


def main():
    parser = argparse.ArgumentParser(description="write the arbiter with one stuck grant term, and the RTL copy beside it")
    parser.add_argument("survivor", choices=sorted(SURVIVORS) + ["bad"])
    parser.add_argument("out", type=Path, help="folder for hpic_bank_arbiter.sv and hpic_bank_arbiter_mutant.sv")
    parser.add_argument("--short-clear", action="store_true", help="clear four words in both copies")
    args = parser.parse_args()
    text = SOURCE.read_text()
    for line in (GRANT, CLEAR[0]):
        if text.count(line) != 1:
            raise SystemExit(f"arbiter_mutant: {SOURCE} does not hold {line.strip()!r} exactly once")
    if args.short_clear:
        text = text.replace(*CLEAR)
    change = BAD if args.survivor == "bad" else SURVIVORS[args.survivor]
    mutant = text.replace(GRANT, change).replace("module hpic_bank_arbiter", "module hpic_bank_arbiter_mutant", 1)
    (args.out / "hpic_bank_arbiter.sv").write_text(text)
    (args.out / "hpic_bank_arbiter_mutant.sv").write_text(mutant)
    print(f"arbiter_mutant: wrote survivor {args.survivor}{' with a four-word clear' if args.short_clear else ''} to {args.out}")


if __name__ == "__main__":
    main()
