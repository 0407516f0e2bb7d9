#!/usr/bin/env python3
"""Runs the unknown-output bench on the top level's RTL in the four-state simulator."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULT = re.compile(r"^(PASS|FAIL)  control outputs known after reset: .*$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulate", required=True, help="simulator command line, files and top added")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--design", default=os.path.join(REPO, "designs", "top-a.json"))
    parser.add_argument("--bench", default=os.path.join(REPO, "tests", "xprop", "xprop_tb.sv"))
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="simulate COPY in place of the RTL file SOURCE")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    def cannot_run(reason):
        print(f"ERROR {reason}")
        print("FAIL  control outputs known after reset: could not run")
        return 1

    try:
        design = json.load(open(args.design))
        patterns = design["files"] + ["tb/models/*.sv"]
    except (OSError, ValueError, KeyError) as error:
        return cannot_run(f"cannot read the RTL list from {args.design}: {error}")
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(REPO, pattern)))
        if not found:
            return cannot_run(f"{pattern} matches no file")
        files += [path for path in found if path not in files]
    for replacement in args.replace:
        source, copy = replacement.split("=", 1)
        source = os.path.join(REPO, source)
        if source not in files:
            return cannot_run(f"{source} is not among the RTL files")
        files[files.index(source)] = os.path.abspath(copy)
    files.append(args.bench)

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    open(file_list, "w").write("\n".join(files) + "\n")
    log_path = os.path.join(args.work, "simulation.log")
    command = shlex.split(args.simulate) + ["-f", file_list, "--top", "xprop_tb", "--seed", args.seed]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return cannot_run(f"the simulation did not end in {args.timeout} s, see {log_path}")
        except OSError as error:
            return cannot_run(f"cannot start the simulator: {error}")
    log = open(log_path).read()
    for line in re.findall(r"^unknown .*$", log, re.M):
        print(line)
    found = RESULT.findall(log)
    lines = [match.group(0) for match in RESULT.finditer(log)]
    if not lines:
        tail = " | ".join(log.strip().splitlines()[-3:])
        return cannot_run(f"the simulation ended with exit {result.returncode} and no result: {tail}")
    print(f"simulated in {time.time() - start:.0f} s, log in {log_path}")
    print(lines[-1])
    if found[-1] == "PASS" and result.returncode != 0:
        print(f"FAIL  control outputs known after reset: the simulator exited {result.returncode} after a pass")
        return 1
    return 0 if found[-1] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
