#!/usr/bin/env python3
# Path table with a mutated walk reset

import argparse
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "rtl" / "hpic_path_table.sv"

ORIGINAL = """        READY: begin
          if (swap) begin
            state <= COPY;
            current <= !current;
            walk <= '0;
            follow <= '0;
          end
        end"""

# the survivor: the walk is cleared in every ready cycle without a swap instead of at the swap
SURVIVOR = """        READY: begin
          if (swap) begin
            state <= COPY;
            current <= !current;
            follow <= '0;
          end
          if (!swap) begin
            walk <= '0;
          end
        end"""

# a bad input for the proof: the survivor, and the clear after reset skipping every other word
BAD_CLEAR = ("          walk <= walk + 11'd1;\n          if (walk[7:0] == 8'd255) begin",
             "          walk <= walk + 11'd2;\n          if (walk[7:0] == 8'd254) begin")


def main():
    parser = argparse.ArgumentParser(description="write hpic_path_table_mutant from the RTL")
    parser.add_argument("out", type=Path)
    parser.add_argument("--bad", action="store_true", help="write the change that the proof must refute")
    args = parser.parse_args()
    text = SOURCE.read_text()
    if text.count(ORIGINAL) != 1:
        raise SystemExit("walk_mutant: the ready state of the path table is not as expected")
    text = text.replace(ORIGINAL, SURVIVOR)
    if args.bad:
        if text.count(BAD_CLEAR[0]) != 1:
            raise SystemExit("walk_mutant: the clear state of the path table is not as expected")
        text = text.replace(*BAD_CLEAR)
    text = text.replace("module hpic_path_table", "module hpic_path_table_mutant", 1)
    args.out.write_text(text)
    print(f"walk_mutant: wrote the {'bad change' if args.bad else 'survivor'} to {args.out}")


if __name__ == "__main__":
    main()
