#!/usr/bin/env python3
"""Prove a changed module equal to the same module at an earlier commit with Yosys.

scripts/prove_equal.py REV TOP FILE [--package FILE ...]

FILE is the module's source as it is now; its text at REV is taken from git.
Both are elaborated with read_slang, matched by equiv_make and proven by
equiv_simple and equiv_induct. The exit status is 0 only when every $equiv
cell is proven.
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
    parser.add_argument("file")
    parser.add_argument("--package", action="append", default=None)
    parser.add_argument("--seq", type=int, default=2)
    args = parser.parse_args()

    packages = args.package if args.package is not None else PACKAGES
    with tempfile.TemporaryDirectory() as work:
        before = os.path.join(work, "before.sv")
        text = subprocess.run(["git", "show", f"{args.rev}:{args.file}"], check=True,
                              capture_output=True, text=True).stdout
        with open(before, "w") as stream:
            stream.write(text)

        script = os.path.join(work, "prove.ys")
        with open(script, "w") as stream:
            for name, source in (("gold", before), ("gate", args.file)):
                stream.write(f"read_slang {' '.join(packages)} {source} --top {args.top}\n")
                stream.write(f"rename {args.top} {name}\ndesign -stash {name}\n")
            stream.write("design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n")
            stream.write("proc\nmemory -nomap\nopt_clean\nasync2sync\n")
            stream.write("equiv_make gold gate equiv\nhierarchy -top equiv\n")
            stream.write(f"equiv_simple -seq {args.seq}\nequiv_induct -seq {args.seq}\nequiv_status -assert\n")

        result = subprocess.run(["yosys", "-p", f"script {script}"], capture_output=True, text=True)
        log = result.stdout + result.stderr
        status = [line.strip() for line in log.splitlines() if "$equiv cells" in line or "unproven" in line]
        print("\n".join(status[-2:]) if status else log[-2000:])
        if result.returncode != 0 or "Equivalence successfully proven" not in log:
            print(f"prove_equal: {args.top} in {args.file} is not proven equal to {args.rev}")
            return 1
        print(f"prove_equal: {args.top} in {args.file} is equal to {args.rev}")
        return 0


if __name__ == "__main__":
    sys.exit(main())
