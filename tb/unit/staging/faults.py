#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
COPIED = ["rtl/pkg", "rtl/common", "rtl/staging"]


class ListError(Exception):
    pass


def read_list(path):
    faults = []
    names = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields[:3]):
            raise ListError(f"{path.name} line {number}: expected name, file, original and replacement separated by tabs")
        name, file, original, replacement = fields
        if name in names or name == "unchanged":
            raise ListError(f"{path.name} line {number}: fault name {name} taken")
        if not any(file.startswith(folder + "/") for folder in COPIED):
            raise ListError(f"{path.name} line {number}: {file} is not in {' or '.join(COPIED)}")
        if original == replacement:
            raise ListError(f"{path.name} line {number}: the replacement is the original text")
        names.add(name)
        faults.append((name, file, original, replacement))
    if not faults:
        raise ListError(f"{path.name}: no faults")
    return faults


def sub_make(arguments, log, timeout):
    # the parent make's job server and variables must not reach this one
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    with open(log, "w") as stream:
        process = subprocess.Popen(["make", "--no-print-directory", "-C", str(HERE)] + arguments,
                                   stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the compiler and the simulation are make's children, so the
            # whole process group goes
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise


def first_line(log, prefixes):
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith(prefixes):
            return line.strip()
    return ""


# outcome of one fault, or of the unchanged RTL when fault is None:
# caught, survived, or error (edit, build, crash or time-out)
def run_one(fault, build, seed, timeout):
    name = fault[0] if fault else "unchanged"
    folder = build / name
    shutil.rmtree(folder, ignore_errors=True)
    for source in COPIED:
        shutil.copytree(ROOT / source, folder / source)

    if fault:
        file, original, replacement = fault[1:]
        path = folder / file
        if not path.is_file():
            return name, "error", f"{file} not found"
        text = path.read_text()
        found = text.count(original)
        if found != 1:
            return name, "error", f"original text found {found} times in {file}"
        path.write_text(text.replace(original, replacement))

    variables = [f"ROOT={folder}", f"BUILD={folder}", "CXX_OPT=-O0"]
    build_log = folder / "build.log"
    run_log = folder / "run.log"
    try:
        if sub_make([f"{folder}/staging_tb/Vstaging_tb"] + variables, build_log, timeout) != 0:
            return name, "error", f"build failed, see {build_log}"
        code = sub_make(["staging", f"SEED={seed}"] + variables, run_log, timeout)
    except subprocess.TimeoutExpired:
        return name, "error", f"timed out after {timeout} s"

    failure = first_line(run_log, ("FAIL", "%Error", "%Fatal"))
    if code == 0:
        if not first_line(run_log, ("PASS staging_tb",)):
            return name, "error", f"exit code 0 without PASS, see {run_log}"
        return name, "survived", "PASS staging_tb"
    # a crash or a missing binary is not a testbench failure
    if not failure.startswith("FAIL"):
        tail = [line for line in run_log.read_text(errors="replace").splitlines() if line.strip()][-2:]
        return name, "error", f"exit code {code} without FAIL: {' | '.join(tail)}"
    return name, "caught", failure


def main():
    parser = argparse.ArgumentParser(description="plant each listed fault in a copy of the staging RTL; the staging testbench must fail on every one")
    parser.add_argument("names", nargs="*", help="faults to run, all when none given")
    parser.add_argument("--list", type=Path, default=HERE / "faults.txt")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "staging" / "faults")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 4) // 4))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each build and each run")
    arguments = parser.parse_args()
    if arguments.jobs < 1 or arguments.timeout < 1:
        print("FAIL faults: --jobs and --timeout must be at least 1")
        return 2
    start = time.monotonic()

    try:
        faults = read_list(arguments.list)
    except (ListError, OSError) as problem:
        print(f"FAIL fault list: {problem}")
        return 2
    unknown = set(arguments.names) - {fault[0] for fault in faults}
    if unknown:
        print(f"FAIL fault list: no fault named {', '.join(sorted(unknown))}")
        return 2
    if arguments.names:
        faults = [fault for fault in faults if fault[0] in arguments.names]

    # the unchanged RTL runs beside the faults and must pass, or no catch counts
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(run_one, fault, build, arguments.seed, arguments.timeout) for fault in [None] + faults]
        results = [job.result() for job in jobs]

    width = max(len(name) for name, _, _ in results)
    for index, (name, outcome, detail) in enumerate(results):
        if index == 0:
            outcome = {"caught": "fails", "survived": "passes"}.get(outcome, outcome)
        print(f"{outcome:9} {name:{width}}  {detail}")

    reference = results[0][1]
    counts = {outcome: sum(1 for _, result, _ in results[1:] if result == outcome)
              for outcome in ("caught", "survived", "error")}
    good = reference == "survived" and counts["caught"] == len(faults)
    print(f"{'PASS' if good else 'FAIL'} faults: {counts['caught']} of {len(faults)} caught, "
          f"{counts['survived']} survived, {counts['error']} errors, unchanged RTL "
          f"{'passes' if reference == 'survived' else 'does not pass'}, seed {arguments.seed}, "
          f"{time.monotonic() - start:.0f} s")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
