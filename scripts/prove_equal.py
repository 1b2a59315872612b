#!/usr/bin/env python3
"""Prove a changed module equal to the same module at an earlier commit with Yosys.

scripts/prove_equal.py REV TOP FILE [FILE ...] [--package FILE ...] [--with FILE ...]
                       [--rename OLD=NEW ...]

Each FILE is a source as it is now; its text at REV is taken from git. Both
sides are elaborated with read_slang, matched by equiv_make and proven by
equiv_simple and equiv_induct. The exit status is 0 only when every $equiv
cell is proven.

With more than one FILE, TOP is a unit made of several modules: the sources
given with --with are read unchanged on both sides, the hierarchy is
flattened and the memories are mapped to registers, so that the proof can
run through them. A wire whose meaning the change alters on purpose, such as
one half of a value that is now carried in two halves, is renamed on the new
side with --rename, so that equiv_make does not pair it with the old wire of
the same name; what depends on it must then be proven through it.
"""
import argparse
import os
import subprocess
import sys
import tempfile

PACKAGES = ["rtl/pkg/splitter_pkg.sv", "rtl/lane/lane_pkg.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rev")
    parser.add_argument("top")
    parser.add_argument("file", nargs="+")
    parser.add_argument("--package", action="append", default=None)
    parser.add_argument("--with", dest="unchanged", action="append", default=[])
    parser.add_argument("--rename", action="append", default=[])
    parser.add_argument("--seq", type=int, default=2)
    args = parser.parse_args()

    packages = args.package if args.package is not None else PACKAGES
    unit = len(args.file) > 1 or args.unchanged
    renames = []
    for pair in args.rename:
        old, sep, new = pair.partition("=")
        if not sep or not old or not new:
            parser.error(f"--rename takes OLD=NEW, not {pair}")
        renames.append((old, new))

    with tempfile.TemporaryDirectory() as work:
        before = []
        for index, name in enumerate(args.file):
            text = subprocess.run(["git", "show", f"{args.rev}:{name}"], check=True,
                                  capture_output=True, text=True).stdout
            path = os.path.join(work, f"before_{index}_{os.path.basename(name)}")
            with open(path, "w") as stream:
                stream.write(text)
            before.append(path)

        script = os.path.join(work, "prove.ys")
        with open(script, "w") as stream:
            for side, sources in (("gold", before), ("gate", args.file)):
                files = " ".join(packages + args.unchanged + sources)
                if unit:
                    stream.write(f"read_slang {files} --top {args.top} --keep-hierarchy\n")
                    stream.write(f"hierarchy -top {args.top}\nproc\nflatten\n")
                else:
                    stream.write(f"read_slang {files} --top {args.top}\n")
                if side == "gate" and renames:
                    stream.write(f"cd {args.top}\n")
                    for old, new in renames:
                        stream.write(f"rename {old} {new}\n")
                    stream.write("cd ..\n")
                stream.write(f"rename {args.top} {side}\ndesign -stash {side}\n")
            stream.write("design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n")
            stream.write("proc\n" + ("memory\n" if unit else "memory -nomap\n") + "opt_clean\nasync2sync\n")
            stream.write("equiv_make gold gate equiv\nhierarchy -top equiv\n")
            stream.write(f"equiv_simple -seq {args.seq}\nequiv_induct -seq {args.seq}\nequiv_status -assert\n")

        result = subprocess.run(["yosys", "-p", f"script {script}"], capture_output=True, text=True)
        log = result.stdout + result.stderr
        status = [line.strip() for line in log.splitlines() if "$equiv cells" in line or "unproven" in line]
        print("\n".join(status[-2:]) if status else log[-2000:])
        changed = " ".join(args.file)
        if result.returncode != 0 or "Equivalence successfully proven" not in log:
            print(f"prove_equal: {args.top} in {changed} is not proven equal to {args.rev}")
            return 1
        print(f"prove_equal: {args.top} in {changed} is equal to {args.rev}")
        return 0


if __name__ == "__main__":
    sys.exit(main())
