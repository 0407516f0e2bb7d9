#!/usr/bin/env python3
"""Runs the main testbench's malformed-batch runs on a top's RTL from random flop and memory contents."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

from check_short_batch import REPO, CannotRun, build, count, random_start_arguments, seed_list, source_files

PASS_LINE = re.compile(r"^BENCH PASS$", re.M)
FAIL_LINE = re.compile(r"^(BENCH FAIL .*|%Error.*|.*[Aa]ssertion failed.*)$", re.M)
START = re.compile(r"^ECO 1: res_data at start ([0-9a-fA-F]+)$", re.M)
TIMED = re.compile(r"ECO 1: (\d+) malformed batches timed, nearest the bound (.*) with (\d+) of (\d+) cycles$", re.M)


def load_error_cases(plusargs):
    """The cases that a run line's +load_errors list names."""
    for word in plusargs.split():
        if word.startswith("+load_errors="):
            return word[len("+load_errors="):].split(",")
    return []


def design_runs(design_path, selection, case=None):
    try:
        design = json.load(open(design_path))
        plusargs = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
        top = design["bench"]["top"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise CannotRun(f"cannot read the bench runs from {design_path}: {error}")
    runs = [line for line in plusargs if selection == "all" or "+load_errors=" in line]
    if case:
        runs = [line for line in runs if case in load_error_cases(line)]
    if not runs:
        raise CannotRun(f"{design_path} has no bench run with +load_errors" + (f" naming {case}" if case else ""))
    return top, period, runs


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate(args, binary, plusargs, seed, period):
    command = [binary] + plusargs.split() + [f"{args.seed_option}{seed}"] + shlex.split(args.random_start) \
        + [f"+period_ns={period}"]
    log_path = os.path.join(args.work, f"{run_name(plusargs)}.seed{seed}.log")
    start = time.time()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=REPO)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = f"a time-out after {args.timeout} s"
        except OSError as error:
            code = f"no start ({error})"
    text = open(log_path).read()
    run = {"log": log_path, "seconds": time.time() - start, "start": START.findall(text), "timed": TIMED.findall(text)}
    failures = FAIL_LINE.findall(text)
    passes = PASS_LINE.findall(text)
    if code != 0 or failures or len(passes) != 1:
        tail = failures[0] if failures else " | ".join(text.strip().splitlines()[-2:])
        run["error"] = f"exit {code}: {tail}"
    elif len(run["start"]) != 1:
        run["error"] = f"{len(run['start'])} lines of res_data at start, one expected"
    elif args.case and not re.search(rf"\] load_errors case {re.escape(args.case)}$", text, re.M):
        run["error"] = f"the bench passed without running the case {args.case}"
    else:
        run["error"] = None
    return run


def judge_start(runs):
    """Every run of a seed starts from the same flops, seeds differ, and none starts from zeros."""
    by_seed = {}
    for (_, seed), run in runs.items():
        by_seed.setdefault(seed, set()).update(run["start"])
    if any(len(values) != 1 for values in by_seed.values()):
        return False, "the runs of one seed start from different res_data, or did not print it"
    values = [next(iter(values)) for values in by_seed.values()]
    if any(set(value) <= {"0"} for value in values):
        return False, "res_data starts at zero, so the runs did not start from random contents"
    if len(by_seed) > 1 and len(set(values)) != len(values):
        return False, "two seeds start from the same res_data"
    return True, f"res_data before the first reset differs in each of {count(len(values), 'seed')} and is never zero"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    random_start_arguments(parser)
    parser.add_argument("--runs", choices=["load_errors", "all"], default="load_errors",
                        help="the design's bench runs with +load_errors, or all of them")
    parser.add_argument("--case", help="only the runs whose +load_errors list names this case")
    parser.add_argument("--seeds", default="1-3")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the build and for each run")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    name = args.name or os.path.splitext(os.path.basename(args.design))[0]
    seeds = seed_list(args.seeds)
    start = time.time()

    try:
        top, period, selected = design_runs(args.design, args.runs, args.case)
        files = source_files(args.design, args.sources, bench=("",))
        binary = build(args.simulate, files, top, args.work, args.timeout)
    except CannotRun as error:
        print(f"ERROR {error}")
        print(f"FAIL  bench random {name}: could not run")
        return 1
    print(f"built in {time.time() - start:.0f} s, logs in {args.work}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {(plusargs, seed): pool.submit(simulate, args, binary, plusargs, seed, period)
                for seed in seeds for plusargs in selected}
    runs = {key: job.result() for key, job in jobs.items()}

    failed = []
    for (plusargs, seed), run in runs.items():
        verdict = f"FAIL, {run['error']}" if run["error"] else "pass"
        timed = run["timed"][0] if run["timed"] else None
        detail = f"; {timed[0]} malformed batches timed, nearest the bound {timed[2]} of {timed[3]} cycles" \
            if timed else ""
        print(f"  {plusargs} seed {seed}: {verdict} ({run['seconds']:.1f} s{detail})")
        if run["error"]:
            failed.append(f"{run_name(plusargs)} seed {seed}")

    start_ok, start_verdict = judge_start(runs)
    print(f"{len(runs)} runs in {time.time() - start:.0f} s")
    scope = f"{count(len(selected), 'plusargs line')} by seeds {args.seeds}"
    if failed:
        print(f"FAIL  bench random {name}: {len(failed)} of {count(len(runs), 'run')} fail ({scope}): "
              f"{', '.join(failed)}")
    else:
        print(f"PASS  bench random {name}: {len(runs)} of {count(len(runs), 'run')} pass ({scope})")
    print(f"{'PASS' if start_ok else 'FAIL'}  bench random {name} random start: {start_verdict}")
    return 1 if failed or not start_ok else 0


if __name__ == "__main__":
    sys.exit(main())
