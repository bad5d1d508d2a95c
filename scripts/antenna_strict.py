#!/usr/bin/env python3
"""Antenna check that counts no diode reached only through a higher metal."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck credits a diode wherever the net reaches one, even where only
# a metal above the one being judged joins it. Each edit below drops that
# credit, and each must match the deck exactly once.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


class Unreadable(Exception):
    pass


def say(text):
    print(f"antenna_strict: {text}", flush=True)


def strict_deck(out):
    """Write the stricter copy of the kit's antenna deck into the build folder."""
    decks = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = decks / "antenna.drc"
    if not source.is_file():
        raise Unreadable(f"no antenna deck at {source}")
    text = source.read_text()
    for before, after in EDITS:
        count = text.count(before)
        if count != 1:
            raise Unreadable(f"the kit's antenna deck holds '{before}' {count} times, not once")
        text = text.replace(before, after)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{decks}'", text, flags=re.M)
    if count != 1:
        raise Unreadable(f"the kit's antenna deck sets script_dir {count} times, not once")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def count_markers(report):
    """Markers by rule from a KLayout report database."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Unreadable(f"{report} has no categories or items section")
    counts = {category.findtext("name"): 0 for category in categories.iter("category")}
    for item in items.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = out / "antenna_strict.lyrdb"
    report.unlink(missing_ok=True)
    try:
        if not Path(args.gds).is_file():
            raise Unreadable(f"cannot read {args.gds}")
        deck = strict_deck(out)

        # Run the deck on the whole merged layout
        say(f"running {deck} on {args.gds} ({args.top})")
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}"]
        with open(out / "antenna_strict.log", "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                raise Unreadable(f"the deck did not end within {args.timeout} s")
        if status != 0:
            raise Unreadable(f"the deck ended with status {status}; see {out / 'antenna_strict.log'}")
        counts = count_markers(report)
    except Unreadable as error:
        say(f"FAIL {error}")
        return 2

    # Judge every rule
    if not counts:
        say(f"FAIL {report} lists no rule")
        return 2
    broken = {name: count for name, count in counts.items() if count}
    say(f"{len(counts)} rules read, {sum(broken.values())} markers")
    for name, count in sorted(broken.items()):
        say(f"  {name}: {count} markers")
    if broken:
        say(f"FAIL {args.top}: antenna markers in {len(broken)} rules")
        return 1
    say(f"PASS {args.top}: no antenna marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
