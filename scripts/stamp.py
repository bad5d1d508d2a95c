#!/usr/bin/env python3
"""Content stamps for the flow's stages.

    stamp.py check OUTPUT [--note TEXT] INPUT...
    stamp.py write OUTPUT [--note TEXT] INPUT...

check exits 0 when OUTPUT exists and OUTPUT.sha256 holds the digest of the
inputs' contents and the note, 1 otherwise. write stores that digest.
"""
import hashlib
import sys
from pathlib import Path


def digest(note, inputs):
    total = hashlib.sha256()
    total.update(note.encode())
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp: input {name} does not exist")
        part = hashlib.sha256(path.read_bytes()).hexdigest()
        total.update(f"{name} {part}\n".encode())
    return total.hexdigest()


def main(argv):
    if len(argv) < 3 or argv[1] not in ("check", "write"):
        raise SystemExit(__doc__)
    action, output = argv[1], Path(argv[2])
    rest = argv[3:]
    note = ""
    if rest[:1] == ["--note"]:
        note, rest = rest[1], rest[2:]
    stamp = output.with_name(output.name + ".sha256")
    value = digest(note, rest)
    if action == "write":
        stamp.write_text(value + "\n")
        return 0
    if output.exists() and stamp.exists() and stamp.read_text().strip() == value:
        print(f"stamp: {output} is up to date")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
