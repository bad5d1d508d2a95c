#!/usr/bin/env python3
# Liberty check case from a built view

import argparse
import csv
import re
from pathlib import Path

PORTS = ("ant_in_sync", "ant_out_valid")


def groups(text, kind):
    """(name, start, end) of each top-level group of the kind in text, braces matched."""
    found = []
    for match in re.finditer(rf'^\s*{kind}\s*\(\s*"?([^")]*)"?\s*\)\s*{{', text, flags=re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                found.append((match.group(1), match.start(), index + 1))
                break
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the liberty_bad case: two pins of a view and their layout timing")
    parser.add_argument("--liberty", default="build/views/hpic_part/hpic_part_fast.lib")
    parser.add_argument("--layout-table", default="build/liberty_check/hpic_part_fast.tsv")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent))
    args = parser.parse_args()
    text = Path(args.liberty).read_text()
    text = re.sub(r"^/\* generated-by: .*\n", "", text, flags=re.M)

    # Keep the library's header, the templates that the chosen pins use and the pins
    cell_name, cell_start, cell_end = groups(text, "cell")[0]
    pins = [(name, start, end) for name, start, end in groups(text[cell_start:cell_end], "pin") if name in PORTS]
    if len(pins) != len(PORTS):
        raise SystemExit(f"make_case: {args.liberty} lacks one of {', '.join(PORTS)}")
    pin_text = "".join(text[cell_start + start:cell_start + end] + "\n" for _, start, end in pins)
    used = set(re.findall(r"\((template_\d+)\)", pin_text))
    header_end = text.index("lu_table_template")
    header = text[:header_end]
    templates = "".join(text[start:end] + "\n" for name, start, end in groups(text, "lu_table_template") if name in used)
    first_pin = re.search(r"^\s*pin\(", text[cell_start:cell_end], flags=re.M).start()
    cell_head = text[cell_start:cell_start + first_pin]
    note = (f"/* Written by tests/cases/liberty_bad/make_case.py from {args.liberty}, with layout.tsv from "
            f"{args.layout_table}. */\n")
    body = note + header + templates + cell_head.rstrip() + "\n" + pin_text + "  }\n}\n"
    out = Path(args.out)
    (out / "good.lib").write_text(body)

    # Keep the layout's rows of the same pins
    with open(args.layout_table) as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t") if row["port"] in PORTS]
    with open(out / "layout.tsv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"make_case: {len(pins)} pins and {len(rows)} layout rows written to {out}")


if __name__ == "__main__":
    main()
