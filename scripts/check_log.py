#!/usr/bin/env python3
"""Fail a stage on log lines that its rules name.

    check_log.py RULES KIND LOG

RULES holds lines of kind, regular expression and reason, separated by tabs.
"""
import re
import sys
from pathlib import Path


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    rules_file, kind, log_file = argv[1], argv[2], Path(argv[3])
    rules = []
    for line in Path(rules_file).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"check_log: unparsed rule: {line}")
        if fields[0] == kind:
            rules.append((re.compile(fields[1]), fields[2]))
    if not rules:
        raise SystemExit(f"check_log: no rules of kind {kind}")
    if not log_file.is_file():
        raise SystemExit(f"check_log: no log {log_file}")

    failures = 0
    for number, line in enumerate(log_file.read_text(errors="replace").splitlines(), 1):
        for pattern, reason in rules:
            if pattern.search(line):
                print(f"check_log: {log_file}:{number}: {reason}: {line.strip()}")
                failures += 1
    if failures:
        print(f"check_log: {log_file} fails with {failures} finding(s)")
        return 1
    print(f"check_log: {log_file} is clean ({len(rules)} rules)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
