#!/usr/bin/env python3
"""Write a copy of a placed DEF with floorplan faults that the check must find.

    make_bad.py GOOD.def BAD.def            the partition
    make_bad.py --top GOOD.def BAD.def      the top

The partition's faults: a south bank in R0 instead of MX, an antenna input on
the north edge, a TopMetal1 strap in the corridor, VDDARRAY! left off VDD, the
first scan link of chain 0 cut, the spare group nearest the die's centre
removed, a flop of chain 1 clocked from rst_n, and a flop of chain 1 named as a
spare flop. The top's faults: the spare
group in the middle of the second channel removed, a flop of chain 8 clocked
from pclk, u_part2's scan_out[1] left open, a pclk spare flop on the core
reset, and a revision tie one site off its partner.
"""
import argparse
import re
import sys
from pathlib import Path


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"make_bad: could not make the fault '{what}'")
    print(f"make_bad: {what}")
    return text


def spare_centres(text):
    """Centre of each spare group's cell origins, by group number."""
    origins = {}
    for match in re.finditer(r"^\s*- spare_(\d+)_\S+ \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M):
        origins.setdefault(int(match.group(1)), []).append((int(match.group(2)), int(match.group(3))))
    if not origins:
        raise SystemExit("make_bad: the DEF holds no spare cells")
    return {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for group, points in origins.items()}


def remove_group(text, group, where):
    """Take a spare group's cells, tie nets and its pins on other nets out of the DEF, and fix the section counts."""
    text, cells = re.subn(rf"^\s*- spare_{group}_\S+ sg13g2_\S+ \+ [^;]*;\n", "", text, flags=re.M)
    text, nets = re.subn(rf"^\s*- spare_{group}_(?:low|high)_\d+ [^;]*;\n", "", text, flags=re.M)
    text, pins = re.subn(rf" \( spare_{group}_\S+ \S+ \)", "", text)
    if cells == 0 or nets == 0:
        raise SystemExit(f"make_bad: could not remove spare group {group}")
    for section, removed in (("COMPONENTS", cells), ("NETS", nets)):
        text = re.sub(rf"^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) - removed} ;", text,
                      count=1, flags=re.M)
    print(f"make_bad: spare group {group} {where} removed ({cells} cells, {nets} tie nets, {pins} pins on other nets)")
    return text


def chain_flop(text, port, position):
    """The flop at a position along the chain that starts at a scan input port."""
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) \+ ", text, re.M))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for entry in section.split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
    net_of = {pin: net for net, pins in nets.items() for pin in pins}
    net = net_of[("PIN", port)]
    flops = []
    while len(flops) <= position:
        scan = [pin for pin in nets[net] if pin[1] == "SCD"]
        buffers = [pin for pin in nets[net] if pin[1] == "A" and masters.get(pin[0], "").startswith("sg13g2_buf")]
        if scan:
            flops.append(scan[0][0])
            net = net_of[(scan[0][0], "Q")]
        elif buffers:
            net = net_of[(buffers[0][0], "X")]
        else:
            raise SystemExit(f"make_bad: the chain from {port} ends after {len(flops)} flops")
    return flops[position]


def move_clock(text, flop, port, what):
    """Take a flop's clock pin off its net and put it on the net of a port."""
    text = replace_once(text, rf" \( {re.escape(flop)} CLK \)", "", f"{what}: {flop} CLK taken off its clock")
    return replace_once(text, rf"^(\s*- \S+ \( PIN {re.escape(port)} \))",
                        lambda match: f"{match.group(1)} ( {flop} CLK )", f"{what}: {flop} CLK joined to {port}")


def partition_faults(text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    top = int(die.group(4))
    middle = (int(die.group(1)) + int(die.group(3))) // 2
    centre_y = (int(die.group(2)) + top) // 2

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
    # A flop of chain 1, since chain 0 is cut at its start below
    flop = chain_flop(text, "scan_in[1]", 10)
    text = move_clock(text, flop, "rst_n", "chain 1 on two clocks")
    # the port drives its input buffer, or the first flop's scan input directly
    text = replace_once(text, r"^(\s*- scan_in\[0\] \( PIN scan_in\[0\] \)) \( \S+ (?:A|SCD) \)", r"\1",
                        "first link of chain 0 cut")
    centres = spare_centres(text)
    group = min(centres, key=lambda key: (centres[key][0] - middle) ** 2 + (centres[key][1] - centre_y) ** 2)
    text = remove_group(text, group, "nearest the die's centre")

    # A flop of chain 1 that carries a spare flop's name, so that a spare flop stands on a chain
    flop = chain_flop(text, "scan_in[1]", 20)
    text, count = re.subn(rf"(?<=[ (]){re.escape(flop)}(?= )", "spare_extra_sdfrbp_1_0", text)
    if count < 2:
        raise SystemExit(f"make_bad: could not rename {flop}")
    print(f"make_bad: {flop} of chain 1 renamed spare_extra_sdfrbp_1_0 ({count} places)")
    return text


def top_faults(text):
    # The second channel lies between u_part1 and u_part2
    part1 = re.search(r"^\s*- u_part1 \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
    part2 = re.search(r"^\s*- u_part2 \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not part1 or not part2 or not die:
        raise SystemExit("make_bad: no u_part1, u_part2 or die area in the DEF")
    channel_y = int(part2.group(2)) - 20000
    middle = (int(die.group(1)) + int(die.group(3))) // 2
    centres = spare_centres(text)
    group = min(centres, key=lambda key: (centres[key][0] - middle) ** 2 + (centres[key][1] - channel_y) ** 2)
    text = remove_group(text, group, "in the middle of the second channel")
    flop = chain_flop(text, "scan_in[8]", 10)
    text = move_clock(text, flop, "pclk", "chain 8 on two clocks")
    text = replace_once(text, r" \( u_part2 scan_out\[1\] \)", "", "u_part2 scan_out[1] left open")

    # A pclk spare flop on the core reset: its RESET_B joins the net of the clk flop beside it
    flop = re.search(r"^\s*- (spare_(\d+)_sdfrbp_1_1) ", text, re.M)
    if not flop:
        raise SystemExit("make_bad: no spare flop on pclk")
    text = replace_once(text, rf" \( {flop.group(1)} RESET_B \)", "", f"{flop.group(1)} RESET_B taken off the APB reset")
    text = replace_once(text, rf"^(\s*- \S+ (?:\( \S+ \S+ \) )*\( spare_{flop.group(2)}_sdfrbp_1_0 RESET_B \))",
                        lambda match: f"{match.group(1)} ( {flop.group(1)} RESET_B )",
                        f"{flop.group(1)} RESET_B joined to the core reset")

    # A revision tie one site off its partner
    tie = re.search(r"^(\s*- \S+g_bit\\\[1\\\]\.u_tie_high \S+ \+ \w+ \( )(-?\d+)", text, re.M)
    if not tie:
        raise SystemExit("make_bad: no revision tie of bit 1")
    return replace_once(text, re.escape(tie.group(0)), lambda match: f"{tie.group(1)}{int(tie.group(2)) + 480}",
                        "the high revision tie of bit 1 moved one site off its partner")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good", type=Path)
    parser.add_argument("bad", type=Path)
    parser.add_argument("--top", action="store_true", help="plant the top's faults")
    args = parser.parse_args()
    text = args.good.read_text()
    text = top_faults(text) if args.top else partition_faults(text)
    args.bad.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
