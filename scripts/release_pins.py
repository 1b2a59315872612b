#!/usr/bin/env python3
"""Hold the pins of a release against the constraint file.

usage: release_pins.py --write LIST LPF [--release NAME]
       release_pins.py --check LIST LPF

A later release is closed again on the pins of the one before. --write
keeps every LOCATE and IOBUF line of the constraint file, with its spacing
made uniform, in LIST. --check fails when the constraint file's LOCATE and
IOBUF lines are not exactly those of LIST.

Exits 0 when the lines match, 1 when they differ, 2 when a file can't be
read or holds no such line.
"""

import argparse
import sys


def pin_lines(path):
    lines = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words and words[0] in ("LOCATE", "IOBUF"):
            lines.append(" ".join(words))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    parser.add_argument("list")
    parser.add_argument("lpf")
    parser.add_argument("--release", default="")
    args = parser.parse_args()

    try:
        current = pin_lines(args.lpf)
        if args.check:
            kept = [line.strip() for line in open(args.list) if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"release_pins: {error}")
        return 2
    if not current:
        print(f"release_pins: no LOCATE or IOBUF line in {args.lpf}")
        return 2

    if args.write:
        with open(args.list, "w") as out:
            out.write(f"# LOCATE and IOBUF lines of {args.release or args.lpf}, written by scripts/release_pins.py\n")
            out.write("".join(line + "\n" for line in current))
        print(f"release_pins: {len(current)} lines written to {args.list}")
        return 0

    if not kept:
        print(f"release_pins: no pin line in {args.list}")
        return 2
    missing = [line for line in kept if line not in current]
    added = [line for line in current if line not in kept]
    for line in missing:
        print(f"FAIL missing or changed: {line}")
    for line in added:
        print(f"FAIL new: {line}")
    if len(kept) != len(set(kept)) or len(current) != len(set(current)):
        print("FAIL a pin line appears twice")
        return 1
    if missing or added:
        return 1
    print(f"release_pins: {len(current)} LOCATE and IOBUF lines as in {args.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
