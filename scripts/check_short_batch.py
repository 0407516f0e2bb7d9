#!/usr/bin/env python3
"""Runs the short-batch liveness bench on an ECO 1 top's RTL from random start contents."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPO, "tests", "short_batch", "short_batch_tb.sv")
TOP = "short_batch_tb"
SLICES = 8
WARMUP_BATCHES = 8

# case: (plusargs, random start)
CASES = {
    "cold": (["+series=short"], True),
    "cold-reset": (["+series=short", "+reset_before_series"], True),
    "one-short": (["+series=one_short", "+rounds=6"], True),
    "warm": (["+series=short", "+warmup"], True),
    "warm-reset": (["+series=short", "+warmup", "+reset_before_series"], True),
    "cold-zero": (["+series=short"], False),
}

SUMMARY = re.compile(r"^SUMMARY (.*)$", re.M)
STALL = re.compile(r"^STALL item (\d+) slice (\d+) rows (\d+) beats (\d+) \((\S+)\): (.*)$", re.M)
LATE = re.compile(r"^LATE .*$", re.M)
UNEXPECTED = re.compile(r"^UNEXPECTED .*$", re.M)
WARMUP = re.compile(r"^WARMUP (\d+) whole batches of (\d+) rows, (\d+) results, longest (\d+) cycles, "
                    r"done at edge (\d+), stalled (\d+)$", re.M)
SLICE = re.compile(r"^SLICE (\d+) short (\d+) single-beat (\d+) one-short (\d+)$", re.M)
START = re.compile(r"^start slice 0 (vector macro 0|bank 0) word 1: ([0-9a-fA-FxXzZ]+)$", re.M)
REGISTERS = re.compile(r"^registers ID ([0-9a-f]{8}) CONFIG ([0-9a-f]{8})$", re.M)


class CannotRun(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


def source_files(design_path):
    try:
        design = json.load(open(design_path))
        patterns = design["files"] + [name for name in design["bench"]["files"] if "/models/" in name]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"cannot read the RTL list from {design_path}: {error}")
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(REPO, pattern)))
        if not found:
            raise CannotRun(f"{pattern} matches no file (make the patched sources first)")
        files += [path for path in found if path not in files]
    if not any("/models/" in path for path in files):
        raise CannotRun(f"{design_path} names no memory models for the bench")
    return files + [BENCH]


def build(args):
    files = source_files(args.design)
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    open(file_list, "w").write("\n".join(files) + "\n")
    folder = os.path.join(args.work, "obj")
    binary = os.path.join(folder, TOP)
    if os.path.exists(binary):
        os.remove(binary)
    command = shlex.split(args.simulate) + ["-f", file_list, "--top", TOP, "--Mdir", folder, "-o", TOP]
    log_path = os.path.join(args.work, "build.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the build did not end in {args.timeout} s, see {log_path}")
        except OSError as error:
            raise CannotRun(f"cannot start the simulator: {error}")
    if result.returncode != 0 or not os.access(binary, os.X_OK):
        tail = " | ".join(open(log_path).read().strip().splitlines()[-3:])
        raise CannotRun(f"the build ended with exit {result.returncode}: {tail}")
    return binary


def simulate(args, binary, case, seed):
    plusargs, random_start = CASES[case]
    command = [binary] + plusargs + [f"{args.seed_option}{seed}"]
    if random_start:
        command += shlex.split(args.random_start)
    log_path = os.path.join(args.work, f"{case}-seed{seed}.log")
    with open(log_path, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = f"a time-out after {args.timeout} s"
        except OSError as error:
            code = f"no start ({error})"
    return parse(open(log_path).read(), code, log_path)


def parse(text, code, log_path):
    run = {"log": log_path, "error": None}
    summary = SUMMARY.findall(text)
    if code != 0 or len(summary) != 1:
        tail = " | ".join(text.strip().splitlines()[-2:])
        run["error"] = f"exit {code}, {len(summary)} summaries: {tail}"
        return run
    figures = {}
    for field in summary[0].split():
        name, _, value = field.partition("=")
        figures[name] = value if name == "series" else int(value)
    run["figures"] = figures
    run["stalls"] = [dict(item=int(m[0]), slice=int(m[1]), rows=int(m[2]), beats=int(m[3]), kind=m[4], why=m[5])
                     for m in STALL.findall(text)]
    run["late"] = LATE.findall(text)
    run["unexpected"] = UNEXPECTED.findall(text)
    run["warmup"] = WARMUP.findall(text)
    run["slices"] = {int(m[0]): dict(short=int(m[1]), single=int(m[2]), one_short=int(m[3]))
                     for m in SLICE.findall(text)}
    run["start"] = dict(START.findall(text))
    registers = REGISTERS.findall(text)
    run["registers"] = (int(registers[0][0], 16), int(registers[0][1], 16)) if registers else None
    if figures["stalls"] != len(run["stalls"]) or figures["late"] != len(run["late"]) \
            or figures["unexpected"] != len(run["unexpected"]) or len(run["slices"]) != SLICES \
            or len(run["start"]) != 2 or run["registers"] is None:
        run["error"] = "the log does not agree with its summary line"
    return run


def liveness_faults(run, warmup):
    """Everything that keeps a run from showing every batch complete within the bound."""
    figures = run["figures"]
    faults = [f"stall at series batch {stall['item']} on slice {stall['slice']} "
              f"({stall['rows']} rows in {stall['beats']} beats)" for stall in run["stalls"]]
    if figures["late"]:
        faults.append(f"{figures['late']} batches later than {figures['bound']} cycles")
    if figures["unexpected"]:
        faults.append(f"{figures['unexpected']} result batches with none outstanding")
    if not (figures["items"] == figures["sent"] == figures["results"]):
        faults.append(f"{figures['items']} batches in the series, {figures['sent']} sent, "
                      f"{figures['results']} results")
    if figures["dropped"]:
        faults.append(f"{figures['dropped']} batches dropped by a core reset")
    if warmup:
        if len(run["warmup"]) != 1 or int(run["warmup"][0][2]) != WARMUP_BATCHES or run["warmup"][0][5] != "0":
            faults.append(f"warm-up did not give {WARMUP_BATCHES} results")
        bare = [slice for slice, count in run["slices"].items() if count["single"] == 0]
        if bare:
            faults.append(f"no single-beat batch on slices {bare}")
    return faults


def stall_text(run):
    return ", ".join(f"slice {stall['slice']} at batch {stall['item']} ({stall['rows']} rows, "
                     f"{count(stall['beats'], 'beat')})"
                     for stall in run["stalls"]) or "none"


def judge(case, runs, revision):
    """PASS/FAIL line of one case over its seeds, with a line for each seed."""
    lines = []
    broken = [(seed, run) for seed, run in runs.items() if run["error"]]
    for seed, run in broken:
        lines.append(f"  seed {seed}: could not run: {run['error']} ({run['log']})")
    if broken:
        return False, lines, f"{len(broken)} of {len(runs)} runs could not run"
    for seed, run in runs.items():
        config = run["registers"][1]
        if (config >> 16) & 0xF != revision:
            return False, lines, f"seed {seed} reads CONFIG {config:08x}, not revision {revision}"

    if case in ("warm", "warm-reset", "one-short", "cold-zero"):
        failed = 0
        for seed, run in runs.items():
            figures = run["figures"]
            faults = liveness_faults(run, case.startswith("warm"))
            failed += bool(faults)
            short = sum(count["short"] for count in run["slices"].values())
            one_short = sum(count["one_short"] for count in run["slices"].values())
            lines.append(f"  seed {seed}: {figures['results']} of {figures['items']} batches complete "
                         f"({short} short, {one_short} one beat short, {figures['whole']} whole), longest "
                         f"{figures['max_latency']} cycles (whole {figures['max_latency_whole']}, others "
                         f"{figures['max_latency_short']}), bound {figures['bound']}"
                         + (f"; {'; '.join(faults)}" if faults else ""))
        verdict = f"no stall or late batch in {count(len(runs), 'seed')}" if not failed \
            else f"{failed} of {count(len(runs), 'seed')} stall or miss the bound"
        return failed == 0, lines, verdict

    # cold cases: the judge of the warm cases must find a stall in at least one seed
    stalled = 0
    for seed, run in runs.items():
        faults = liveness_faults(run, False)
        stalled += any(fault.startswith("stall") for fault in faults)
        lines.append(f"  seed {seed}: {count(len(run['stalls']), 'stall')}, "
                     f"{count(run['figures']['resets'], 'core reset')} in all: {stall_text(run)}")
    verdict = f"stall reported in {stalled} of {count(len(runs), 'seed')}" if stalled \
        else f"no stall in {count(len(runs), 'seed')}, so the bench cannot show the fault"
    return stalled > 0, lines, verdict


def judge_start(runs):
    """Start words must agree between the cases of a seed, differ between seeds and be zero without random start."""
    by_seed = {}
    zero = []
    for (case, seed), run in runs.items():
        if run["error"]:
            continue
        words = tuple(sorted(run["start"].items()))
        if CASES[case][1]:
            by_seed.setdefault(seed, set()).add(words)
        else:
            zero.append(words)
    lines = [f"  seed {seed}: " + ", ".join(f"{macro} word 1 {value[:16]}.." for macro, value in sorted(words)[0])
             for seed, words in sorted(by_seed.items())]
    if len(by_seed) < 2:
        return False, lines, f"{len(by_seed)} seeds ran from random contents, two are needed to compare"
    if any(len(words) != 1 for words in by_seed.values()):
        return False, lines, "the cases of one seed start from different contents"
    starts = [next(iter(words)) for words in by_seed.values()]
    values = [value for words in starts for _, value in words]
    if len(set(starts)) != len(starts) or any(set(value) <= {"0"} for value in values):
        return False, lines, "start words repeat between seeds or are zero"
    if any(not set(value) <= {"0"} for words in zero for _, value in words):
        return False, lines, "a run without random start does not start from zeros"
    return True, lines, (f"slice 0's vector and bank words differ in each of {len(starts)} seeds"
                         + (" and are zero without random start" if zero else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--simulate", required=True, help="build command line, files, top and folder added")
    parser.add_argument("--random-start", required=True, help="run options for random flop and memory contents")
    parser.add_argument("--seed-option", required=True, help="run option that the seed number is appended to")
    parser.add_argument("--seeds", default="1-8")
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--revision", type=int, default=1, help="CONFIG[19:16] that the top must read")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the build and for each run")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    name = os.path.splitext(os.path.basename(args.design))[0]
    cases = args.cases.split(",")
    unknown = [case for case in cases if case not in CASES]
    if unknown:
        print(f"FAIL  short batch {name}: unknown cases {unknown}")
        return 1
    seeds = seed_list(args.seeds)
    start = time.time()

    try:
        binary = build(args)
    except CannotRun as error:
        print(f"ERROR {error}")
        for case in cases:
            print(f"FAIL  short batch {name} {case}: could not run")
        return 1
    print(f"built in {time.time() - start:.0f} s, logs in {args.work}")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for case in cases:
            for seed in (seeds if CASES[case][1] else seeds[:1]):
                jobs[case, seed] = pool.submit(simulate, args, binary, case, seed)
    runs = {key: job.result() for key, job in jobs.items()}

    status = 0
    results = []
    for case in cases:
        case_runs = {seed: run for (run_case, seed), run in runs.items() if run_case == case}
        passed, lines, verdict = judge(case, case_runs, args.revision)
        results.append((passed, case, verdict))
        for line in lines:
            print(line)
        status |= not passed

    if "cold" in cases and "cold-reset" in cases:
        same = [seed for seed in seeds
                if not runs["cold", seed]["error"] and not runs["cold-reset", seed]["error"]
                and stall_text(runs["cold", seed]) == stall_text(runs["cold-reset", seed])]
        print(f"  cold-reset stalls at the same slices and batches as cold in {len(same)} of "
              f"{count(len(seeds), 'seed')}")

    passed, lines, verdict = judge_start(runs)
    for line in lines:
        print(line)
    results.append((passed, "random start", verdict))
    status |= not passed

    print(f"{len(runs)} runs in {time.time() - start:.0f} s")
    for passed, case, verdict in results:
        print(f"{'PASS' if passed else 'FAIL'}  short batch {name} {case}: {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
