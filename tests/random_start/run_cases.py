#!/usr/bin/env python3
"""Runs the short-batch, random-start bench and long-batch checks on bad inputs, each of which they must fail.

A case is shown when the check exits 1 and prints every line of its evidence."""

import argparse
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOP_ONLY = "build/eco1-top-only/{}/src"
BENCH_ONLY = "build/eco2-bench-only/{}/src"


def short_batch_cases(args):
    check = [sys.executable, "scripts/check_short_batch.py", "--simulate", args.simulate,
             "--seed-option", args.seed_option, "--jobs", str(args.jobs)]
    random = ["--random-start", args.random_start, "--seeds", args.seeds]
    cases = []
    for stepping in "ab":
        name = f"top-{stepping}-eco1 without the slice fix"
        cases.append((f"changed top {stepping.upper()} on the released slice", check + random + [
            "--design", f"designs/top-{stepping}-eco1.json", "--sources", TOP_ONLY.format(stepping), "--name", name,
            "--work", os.path.join(args.work, f"short-batch-top-only-{stepping}")], [
            rf"^FAIL  short batch {name} cold: \d+ of \d+ seeds fail: stalls in [1-9]",
            rf"^FAIL  short batch {name} cold-reset: \d+ of \d+ seeds fail: stalls in [1-9]",
            r"pass over the bound on slice \d: \d+ words?, [\d,]+ cycles against [\d,]+ \(cut by a core reset"]))
    cases.append(("pass bound of S cycles on the changed top A", check + random[:2] + [
        "--seeds", "1-2", "--cases", "warm", "--pass-bound", "1,0", "--design", "designs/top-a-eco1.json",
        "--work", os.path.join(args.work, "short-batch-tight")], [
        r"^FAIL  short batch top-a-eco1 warm: 2 of 2 seeds fail: stalls in 0, late batches in 0, "
        r"passes over the bound in 2",
        r"pass over the bound on slice \d: 64 words, 132 cycles against 64 \(ended"]))
    cases.append(("beat count one more than R gives under the empty program", check + random[:2] + [
        "--seeds", "1-2", "--cases", "cold-empty", "--beat-offset", "1", "--design", "designs/top-a-eco1.json",
        "--work", os.path.join(args.work, "short-batch-beats")], [
        r"^FAIL  short batch top-a-eco1 cold-empty: 2 of 2 seeds fail",
        r"batches with another beat count than R gives: BEATS item \d+ slice \d rows \d+ beats \d+: "
        r"\d+ result beats, \d+ expected"]))
    cases.append(("released top A from zero contents", check + [
        "--random-start", "", "--seeds", args.seeds, "--cases", "cold", "--revision", "0",
        "--design", "designs/top-a.json", "--work", os.path.join(args.work, "short-batch-zero")], [
        r"^FAIL  short batch top-a cold: no stall in \d+ seeds, so the bench cannot show the fault",
        r"^FAIL  short batch top-a random start: start words repeat between seeds or are zero"]))
    return cases


def bench_random_cases(args):
    check = [sys.executable, "scripts/check_bench_random.py", "--simulate", args.simulate,
             "--seed-option", args.seed_option, "--jobs", str(args.jobs)]
    cases = []
    for stepping, failing in (("a", r"test=phase,load_errors=edges,back_to_back seed 1.*row_counts"),
                              ("b", r"test=inlist_reorder,entry_reset,load_errors=row_counts seed 1")):
        name = f"top-{stepping}-eco1 without the slice fix"
        cases.append((f"changed top {stepping.upper()} on the released slice", check + [
            "--random-start", args.random_start, "--seeds", args.seeds, "--design", f"designs/top-{stepping}-eco1.json",
            "--sources", TOP_ONLY.format(stepping), "--name", name,
            "--work", os.path.join(args.work, f"bench-random-top-only-{stepping}")], [
            rf"^FAIL  bench random {name}: \d+ of \d+ runs fail \(.*\): {failing}",
            r"has sent no result beat \d+ cycles after its last load beat, over its bound of \d+ "
            r"for passes of at most \d+ words?"]))
    cases.append(("changed top A from zero contents", check + [
        "--random-start", "", "--seeds", "1-2", "--design", "designs/top-a-eco1.json",
        "--work", os.path.join(args.work, "bench-random-zero")], [
        r"^PASS  bench random top-a-eco1: ",
        r"^FAIL  bench random top-a-eco1 random start: res_data starts at zero"]))
    return cases


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


def long_batch_cases(args):
    """ECO 2's long_batches case on the unmended builds with its bench: every seed must fail on the rows of the
    first long batch, whose last eight beats wrote bank words 0 to 7 over rows 0 to 31."""
    check = [sys.executable, "scripts/check_bench_random.py", "--simulate", args.simulate,
             "--seed-option", args.seed_option, "--jobs", str(args.jobs), "--random-start", args.random_start,
             "--seeds", args.seeds, "--case", "long_batches"]
    rows = r"\(ld_rows 1024 as 264 beats, the last 8 all ones, slice 0, 1024 rows, first beat at edge \d+\) beat 0: " \
        r"expected s0:r0 s0:r1 s0:r2 s0:r3 s0:r4 s0:r5 s0:r6 s0:r7 last 0, seen s0:r32 s0:r33 "
    cases = []
    for build, design in (("a", "top-a-eco2"), ("b", "top-b-eco2"), ("lp", "top-b-lp-eco2")):
        name = f"{design} without the mend"
        cases.append((f"{design}'s bench on the unmended build", check + [
            "--design", f"designs/{design}.json", "--sources", BENCH_ONLY.format(build), "--name", name,
            "--work", os.path.join(args.work, f"long-batches-{build}")], [
            rf"^FAIL  bench random {name}: (\d+) of \1 runs? fail"] + [
            rf"^  \+.* seed {seed}: FAIL, exit \d+: BENCH FAIL at [\d.]+ ns \(clk edge \d+\): batch \d+ {rows}"
            for seed in seed_list(args.seeds)]))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--group", choices=["short-batch", "bench-random", "long-batches"], required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--random-start", required=True)
    parser.add_argument("--seed-option", required=True)
    parser.add_argument("--seeds", default="1-3")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    groups = {"short-batch": short_batch_cases, "bench-random": bench_random_cases, "long-batches": long_batch_cases}
    cases = groups[args.group](args)
    shown = missed = 0
    for name, command, evidence in cases:
        result = subprocess.run(command, capture_output=True, text=True, cwd=REPO)
        output = result.stdout + result.stderr
        found = [re.search(pattern, output, re.M) for pattern in evidence]
        ok = result.returncode == 1 and all(found)
        shown += ok
        missed += not ok
        if ok:
            detail = " | ".join(output[match.start():].splitlines()[0][:200] for match in found)
        else:
            absent = [pattern for pattern, match in zip(evidence, found) if not match]
            detail = f"missing {absent}; last line: " + (output.strip().splitlines() or ["no output"])[-1][:200]
        print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode}, {detail}")
    print(f"{args.group}-selftest: {shown} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
