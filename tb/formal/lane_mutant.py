#!/usr/bin/env python3
# Lane with its step counter out of reset

import argparse
from pathlib import Path

# the survivor: the step keeps loading on the clock through a reset
ORIGINAL = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 2'd0;
    end else if (take) begin
      busy <= 1'b1;
      step <= 2'd0;
    end else if (busy) begin
      busy <= (step != 2'd3);
      step <= step + 2'd1;
    end
  end
"""

MUTANT = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (busy) begin
      busy <= (step != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      step <= 2'd0;
    end else if (busy) begin
      step <= step + 2'd1;
    end
  end
"""

# a bad input for the proof: the take also keeps the old step
BAD = ("    if (take) begin\n      step <= 2'd0;\n    end else if (busy) begin",
       "    if (take) begin\n      step <= step;\n    end else if (busy) begin")


def main():
    parser = argparse.ArgumentParser(description="write the lane with the step counter out of reset")
    parser.add_argument("source", type=Path, help="the lane, with its clock gates as enables")
    parser.add_argument("out", type=Path)
    parser.add_argument("--bad", action="store_true", help="write the change that the proof must refute")
    args = parser.parse_args()
    text = args.source.read_text()
    if text.count(ORIGINAL) != 1:
        raise SystemExit(f"lane_mutant: {args.source} does not hold the step counter as expected")
    text = text.replace(ORIGINAL, MUTANT)
    if args.bad:
        text = text.replace(*BAD)
    text = text.replace("module hpic_lane", "module hpic_lane_mutant", 1)
    args.out.write_text(text)
    print(f"lane_mutant: wrote the lane without the step reset{' and with the bad change' if args.bad else ''} to {args.out}")


if __name__ == "__main__":
    main()
