#!/usr/bin/env python3
"""Write a copy of a placed DEF with floorplan faults that the check must find.

    make_bad.py GOOD.def BAD.def

The faults: a south bank in R0 instead of MX, an antenna input on the north
edge, a TopMetal1 strap in the corridor, VDDARRAY! left off VDD, and the
first scan link of chain 0 cut.
"""
import re
import sys
from pathlib import Path


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"make_bad: could not make the fault '{what}'")
    print(f"make_bad: {what}")
    return text


def main(argv):
    good, bad = Path(argv[1]), Path(argv[2])
    text = good.read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    top = int(die.group(4))
    middle = (int(die.group(1)) + int(die.group(3))) // 2

    text = replace_once(text, r"^(\s*- u_bank2\.u_mem\.u_sram RM_\S+ \+ FIXED \( -?\d+ -?\d+ \)) FS ;",
                        r"\1 N ;", "u_bank2 turned to R0")
    text = replace_once(text, r"(?s)(- ant_in_i\[0\] \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))",
                        lambda match: f"{match.group(1)}{middle} {top - 360}{match.group(4)}",
                        "ant_in_i[0] moved to the north edge")
    text = replace_once(text, r"^(\s*- VDD \(.*?)\( \* VDDARRAY! \) ", r"\1", "VDDARRAY! left off VDD")
    text = replace_once(text, r"^(\s*- VDD \(.*?\n\s*\+ ROUTED )",
                        lambda match: f"{match.group(1)}TopMetal1 4000 + SHAPE STRIPE ( {middle} 10000 ) "
                                      f"( {middle} {top - 10000} )\n      NEW ",
                        "TopMetal1 strap in the corridor")
    # the port drives its input buffer, or the first flop's scan input directly
    text = replace_once(text, r"^(\s*- scan_in\[0\] \( PIN scan_in\[0\] \)) \( \S+ (?:A|SCD) \)", r"\1",
                        "first link of chain 0 cut")
    bad.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
