#!/usr/bin/env python3
"""Runs the short-batch bench on a top's RTL from random start contents: batch liveness and pass times."""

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
    "cold-full": (["+series=short", "+full_words"], True),
    "cold-empty": (["+series=short", "+empty_program"], True),
}

SUMMARY = re.compile(r"^SUMMARY (.*)$", re.M)
STALL = re.compile(r"^STALL item (\d+) slice (\d+) rows (\d+) beats (\d+) \((\S+)\): (.*)$", re.M)
LATE = re.compile(r"^LATE .*$", re.M)
BEATS = re.compile(r"^BEATS .*$", re.M)
UNEXPECTED = re.compile(r"^UNEXPECTED .*$", re.M)
WARMUP = re.compile(r"^WARMUP (\d+) whole batches of (\d+) rows, (\d+) results, longest (\d+) cycles, "
                    r"done at edge (\d+), stalled (\d+)$", re.M)
SLICE = re.compile(r"^SLICE (\d+) short (\d+) single-beat (\d+) one-short (\d+) passes (\d+)$", re.M)
LATE_PASS = re.compile(r"^LATE_PASS slice (\d+) words (\d+) cycles (\d+) bound (\d+): (.*)$", re.M)
PASS_FAULT = re.compile(r"^PASS_FAULT (.*)$", re.M)
NEAREST = re.compile(r"^PASS_NEAREST slice (\d+) words (\d+) cycles (\d+) bound (\d+)$", re.M)
START = re.compile(r"^start slice 0 (vector macro 0|bank 0) word 1: ([0-9a-fA-FxXzZ]+)$", re.M)
REGISTERS = re.compile(r"^registers ID ([0-9a-f]{8}) CONFIG ([0-9a-f]{8})$", re.M)


class CannotRun(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "es" if noun.endswith("s") else "s")


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


def source_files(design_path, sources=None, bench=("/models/",)):
    """The design's RTL and the bench files whose paths hold one of the bench strings, read from sources if given."""
    try:
        design = json.load(open(design_path))
        patterns = design["files"] + [name for name in design["bench"]["files"] if any(part in name for part in bench)]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"cannot read the RTL list from {design_path}: {error}")
    if sources:
        folder = sources.rstrip("/") + "/"
        patterns = [re.sub(r"^(.*/)?(?=(rtl|tb)/)", folder, pattern, count=1) for pattern in patterns]
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(REPO, pattern)))
        if not found:
            raise CannotRun(f"{pattern} matches no file (make the patched sources first)")
        files += [path for path in found if path not in files]
    if not any("/models/" in path for path in files):
        raise CannotRun(f"{design_path} names no memory models for the bench")
    return files


def build(simulate, files, top, work, timeout):
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    folders = sorted({os.path.dirname(path) for path in files})
    open(file_list, "w").write("".join(f"-I{folder}\n" for folder in folders) + "\n".join(files) + "\n")
    folder = os.path.join(work, "obj")
    binary = os.path.join(folder, top)
    if os.path.exists(binary):
        os.remove(binary)
    command = shlex.split(simulate) + ["-f", file_list, "--top", top, "--Mdir", folder, "-o", top]
    log_path = os.path.join(work, "build.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the build did not end in {timeout} s, see {log_path}")
        except OSError as error:
            raise CannotRun(f"cannot start the simulator: {error}")
    if result.returncode != 0 or not os.access(binary, os.X_OK):
        tail = " | ".join(open(log_path).read().strip().splitlines()[-3:])
        raise CannotRun(f"the build ended with exit {result.returncode}: {tail}")
    return binary


def simulate(args, binary, case, seed):
    plusargs, random_start = CASES[case]
    word_cycles, extra_cycles = args.pass_bound
    command = [binary] + plusargs + [f"+pass_word_cycles={word_cycles}", f"+pass_extra_cycles={extra_cycles}",
                                     f"+beat_offset={args.beat_offset}", f"{args.seed_option}{seed}"]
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
    run["beats"] = BEATS.findall(text)
    run["warmup"] = WARMUP.findall(text)
    run["slices"] = {int(m[0]): dict(short=int(m[1]), single=int(m[2]), one_short=int(m[3]), passes=int(m[4]))
                     for m in SLICE.findall(text)}
    run["late_passes"] = [dict(slice=int(m[0]), words=int(m[1]), cycles=int(m[2]), bound=int(m[3]), how=m[4])
                          for m in LATE_PASS.findall(text)]
    run["pass_faults"] = PASS_FAULT.findall(text)
    nearest = NEAREST.findall(text)
    run["nearest"] = [int(value) for value in nearest[0]] if nearest else None
    run["start"] = dict(START.findall(text))
    registers = REGISTERS.findall(text)
    run["registers"] = (int(registers[0][0], 16), int(registers[0][1], 16)) if registers else None
    if figures.get("late_passes") != len(run["late_passes"]) or figures.get("pass_faults") != len(run["pass_faults"]) \
            or figures["stalls"] != len(run["stalls"]) or figures["late"] != len(run["late"]) \
            or figures["unexpected"] != len(run["unexpected"]) or len(run["slices"]) != SLICES \
            or figures["beat_faults"] != len(run["beats"]) \
            or len(run["start"]) != 2 or run["registers"] is None:
        run["error"] = "the log does not agree with its summary line"
    elif figures["passes"] != sum(slice["passes"] for slice in run["slices"].values()):
        run["error"] = "the pass monitor's counts disagree"
    elif figures["empty_program"]:
        # The empty program runs no pass, so the run judges the drain alone.
        if figures["passes"]:
            run["error"] = f"the pass monitor counted {figures['passes']} passes under the empty program"
    elif not figures["passes"] or not run["nearest"]:
        run["error"] = f"the pass monitor counted {figures['passes']} passes, so it cannot judge the bound"
    return run


def late_pass_text(late):
    return (f"pass over the bound on slice {late['slice']}: {count(late['words'], 'word')}, {late['cycles']:,} cycles "
            f"against {late['bound']:,} ({late['how']})")


def liveness_faults(run, warmup):
    """Everything that keeps a run from showing every batch and every pass complete within its bound."""
    figures = run["figures"]
    faults = [f"stall at series batch {stall['item']} on slice {stall['slice']} "
              f"({stall['rows']} rows in {stall['beats']} beats)" for stall in run["stalls"]]
    faults += [late_pass_text(late) for late in run["late_passes"]]
    faults += [f"pass monitor: {fault}" for fault in run["pass_faults"]]
    if figures["late"]:
        faults.append(f"{figures['late']} batches later than their bound")
    if figures["unexpected"]:
        faults.append(f"{figures['unexpected']} result batches with none outstanding")
    if figures["beat_faults"]:
        faults.append(f"{figures['beat_faults']} batches with another beat count than R gives: {run['beats'][0]}")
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
        idle = [slice for slice, count in run["slices"].items() if count["passes"] == 0]
        if idle:
            faults.append(f"no pass seen on slices {idle}")
    return faults


def stall_text(run):
    return ", ".join(f"slice {stall['slice']} at batch {stall['item']} ({stall['rows']} rows, "
                     f"{count(stall['beats'], 'beat')})"
                     for stall in run["stalls"]) or "none"


def pass_text(run):
    figures = run["figures"]
    if figures["empty_program"]:
        return "empty program, no pass, every batch's beat count as R gives"
    words = figures["longest_pass_words"]
    slice, near_words, cycles, bound = run["nearest"]
    longest_bound = figures["pass_word_cycles"] * words + figures["pass_extra_cycles"]
    return (f"{figures['passes']} passes ({figures['empty_passes']} empty), longest {figures['longest_pass']:,} "
            f"cycles over {count(words, 'word')} (bound {longest_bound:,}), least margin {bound - cycles} cycles "
            f"(slice {slice}, {cycles} of {bound} over {count(near_words, 'word')})")


def judge(case, runs, revision):
    """PASS/FAIL line of one case over its seeds, with a line for each seed."""
    lines = []
    broken = [(seed, run) for seed, run in runs.items() if run["error"]]
    for seed, run in broken:
        lines.append(f"  {case} seed {seed}: could not run: {run['error']} ({run['log']})")
    if broken:
        return False, lines, f"{len(broken)} of {len(runs)} runs could not run"
    for seed, run in runs.items():
        config = run["registers"][1]
        if (config >> 16) & 0xF != revision:
            return False, lines, f"seed {seed} reads CONFIG {config:08x}, not revision {revision}"

    # Revision 0 must stall in the cold cases, where the bench shows its fault.
    if revision == 0 and case in ("cold", "cold-reset"):
        stalled = 0
        for seed, run in runs.items():
            stalled += bool(run["stalls"])
            lines.append(f"  {case} seed {seed}: {count(len(run['stalls']), 'stall')}, "
                         f"{count(run['figures']['resets'], 'core reset')} in all: {stall_text(run)}; "
                         f"{count(len(run['late_passes']), 'pass')} over the bound")
        verdict = f"stall reported in {stalled} of {count(len(runs), 'seed')}" if stalled \
            else f"no stall in {count(len(runs), 'seed')}, so the bench cannot show the fault"
        return stalled > 0, lines, verdict

    failed = stalled = late = over = 0
    for seed, run in runs.items():
        figures = run["figures"]
        faults = liveness_faults(run, case.startswith("warm"))
        failed += bool(faults)
        stalled += bool(run["stalls"])
        late += bool(figures["late"])
        over += bool(run["late_passes"])
        short = sum(count["short"] for count in run["slices"].values())
        one_short = sum(count["one_short"] for count in run["slices"].values())
        lines.append(f"  {case} seed {seed}: {figures['results']} of {figures['items']} batches complete "
                     f"({short} short, {one_short} one beat short, {figures['whole']} whole), longest "
                     f"{figures['max_latency']} cycles (whole {figures['max_latency_whole']}, others "
                     f"{figures['max_latency_short']}); {pass_text(run)}"
                     + (f"; {'; '.join(faults)}" if faults else ""))
    seeds = count(len(runs), "seed")
    if not failed:
        return True, lines, f"no stall, late batch or late pass in {seeds}"
    return False, lines, (f"{failed} of {seeds} fail: stalls in {stalled}, late batches in {late}, "
                          f"passes over the bound in {over}")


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


def random_start_arguments(parser):
    """Arguments that the checks from random start contents share."""
    parser.add_argument("--design", required=True)
    parser.add_argument("--sources", help="patched copy (with rtl/ and tb/) to read in place of the design's")
    parser.add_argument("--simulate", required=True, help="build command line, files, top and folder added")
    parser.add_argument("--random-start", required=True, help="run options for random flop and memory contents")
    parser.add_argument("--seed-option", required=True, help="run option that the seed number is appended to")
    parser.add_argument("--name", help="name in the result lines, the design's by default")
    parser.add_argument("--work", required=True, help="scratch folder")


def pass_bound(text):
    word_cycles, _, extra_cycles = text.partition(",")
    return int(word_cycles), int(extra_cycles)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    random_start_arguments(parser)
    parser.add_argument("--seeds", default="1-8")
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--revision", type=int, default=1, help="CONFIG[19:16] that the top must read")
    parser.add_argument("--pass-bound", type=pass_bound, default=(16, 16), metavar="WORD,EXTRA",
                        help="cycles a pass of S words may take: WORD * S + EXTRA")
    parser.add_argument("--beat-offset", type=int, default=0,
                        help="added to the beat count that the empty program expects, for the self-test")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the build and for each run")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    name = args.name or os.path.splitext(os.path.basename(args.design))[0]
    cases = args.cases.split(",")
    unknown = [case for case in cases if case not in CASES]
    if unknown:
        print(f"FAIL  short batch {name}: unknown cases {unknown}")
        return 1
    seeds = seed_list(args.seeds)
    start = time.time()

    try:
        files = source_files(args.design, args.sources) + [BENCH]
        binary = build(args.simulate, files, TOP, args.work, args.timeout)
    except CannotRun as error:
        print(f"ERROR {error}")
        for case in cases:
            print(f"FAIL  short batch {name} {case}: could not run")
        return 1
    print(f"built in {time.time() - start:.0f} s, logs in {args.work}, "
          f"pass bound {args.pass_bound[0]} * S + {args.pass_bound[1]} cycles")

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

    if args.revision == 0 and "cold" in cases and "cold-reset" in cases:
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
