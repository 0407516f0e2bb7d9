#!/usr/bin/env python3
"""Run the survivor proofs of one stepping and print a verdict line for each."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

import mutate

HERE = Path(__file__).resolve().parent

SLICE_RTL = ["svr_clock_gate.sv", "svr_reset_sync.sv", "svr_bank_ram.sv", "svr_vector_ram.sv",
             "svr_slice_loader.sv", "svr_slice_sequencer.sv", "svr_slice_vector_port.sv", "svr_slice_issue.sv",
             "svr_slice_crossbar.sv", "svr_slice_lane.sv", "svr_slice_compactor.sv", "svr_slice_drain.sv",
             "svr_slice.sv"]

# Defines of each stepping. B-LP is stepping B at revision 1 with a clock
# gate in front of every memory (eco/lp-slice.patch).
STEPPING_DEFINES = {"a": [], "b": ["STEPPING_B"], "lp": ["STEPPING_B", "LOW_POWER"]}

MEMORY_WRAPPERS = {"svr_bank_ram.sv", "svr_vector_ram.sv"}

# Each proof names its wrapper, the RTL and formal models it reads, the
# survivor it carries and its bad input: another mutant, or defines that drop
# an assumption or tighten the claim. Clock gates need the sampled-clock model
# (gated, by stepping).
PROOFS = {
    "loader_clamp": dict(top="loader_clamp_miter", rtl=["svr_clock_gate.sv", "svr_slice_loader.sv"],
                         mutant="loader_clamp", bad_mutant="loader_unclamped", gated="ab"),
    "issue_fetch": dict(top="issue_fetch_miter", rtl=["svr_slice_issue.sv"],
                        mutant="issue_fetch", bad=["-D", "BAD"]),
    "sequencer_start": dict(top="sequencer_start_check", rtl=["svr_clock_gate.sv", "svr_slice_sequencer.sv"],
                            bad=["-D", "BAD"], gated="b"),
    "sequencer_report": dict(top="sequencer_report_miter", rtl=["svr_clock_gate.sv", "svr_slice_sequencer.sv"],
                             mutant="sequencer_report", bad=["-D", "BAD"], gated="b"),
    "resets_align": dict(top="resets_align_check", rtl=["svr_reset_sync.sv", "svr_top_resets.sv"],
                         bad=["-D", "BAD"]),
    "sequencer_entry7": dict(top="sequencer_entry7_miter", rtl=["svr_clock_gate.sv", "svr_slice_sequencer.sv"],
                             formal=["entry_runs.sv"], mutant="sequencer_entry7", bad=["-D", "BAD"], gated="b"),
    "slice_quiet": dict(top="slice_quiet_check", rtl=SLICE_RTL, bad=["-D", "BAD"], gated="ab"),
    "top_quiet": dict(top="top_quiet_check",
                      rtl=["svr_clock_gate.sv", "svr_reset_sync.sv", "svr_top_resets.sv", "svr_top_load.sv",
                           "svr_top_program.sv"], bad=["-D", "BAD"], gated="ab"),
    "slice_busy": dict(top="slice_busy_check", rtl=SLICE_RTL, formal=["slice_protocol.sv"],
                       bad=["-D", "BAD"], gated="ab"),
    "reorder_report": dict(top="reorder_report_miter", rtl=["svr_top_reorder.sv"], formal=["sort_cut.sv"],
                           bad=["-D", "BAD"]),
    "reorder_report_one": dict(top="reorder_report_miter", rtl=["svr_top_reorder.sv"], formal=["sort_cut.sv"],
                               defines=["-D", "SOME_SLICES"]),
}

# the copy check for each slice, since slices 2, 3, 6 and 7 take the midpoint bus
for slice_number in range(8):
    PROOFS[f"top_copy_{slice_number}"] = dict(
        top="top_copy_check", rtl=["svr_clock_gate.sv", "svr_reset_sync.sv", "svr_top_resets.sv",
                                   "svr_top_load.sv", "svr_top_program.sv"],
        formal=["entry_runs.sv", "slice_protocol.sv"], defines=["-G", f"SLICE={slice_number}"],
        bad=["-D", "BAD"], gated="ab")

# ECO 1's load error unit exists only in the patched sources, so its proof is
# run by name from its own target, as is the vector word proof below. The
# count's flops start at any value, which puts the wrap from 0xFFFF one batch
# away instead of 65,536.
PROOFS["load_errors_wrap"] = dict(top="load_errors_wrap_check", rtl=["svr_top_load_errors.sv"],
                                  free_start=["u_errors.count_q"], bad_mutant="load_errors_saturate",
                                  bad=["-D", "BAD"], by_name=True)

# The shape of every word written into the vector macros, on the whole slice.
# Its bad inputs are mutants of the two units that write the macros. The slice
# instantiates them, so each copy keeps the module's name and stands in for
# the released file.
PROOFS["vector_prefix"] = dict(top="vector_prefix_check", rtl=SLICE_RTL,
                               bad_mutants=["loader_slots_reversed", "compactor_slots_reversed"],
                               in_place=True, power_up=True, bmc=True, gated="ab", by_name=True)


# Progress and pass time of the changed issue window (ECO 1) for any word the
# macro returns, from power-up after the first reset. Its bad inputs are the
# released unit, which a word with a hole stalls, under the whole claim and
# under the measure or the pass end alone, a pass time one cycle short, and
# mutants of the new slot chain.
PROOFS["issue_progress"] = dict(top="issue_progress_check", rtl=["svr_slice_issue.sv"],
                                bad_variants={"released": dict(released=True),
                                              "released, stall": dict(released=True, defines=["-D", "STALL"]),
                                              "released, hang": dict(released=True, defines=["-D", "HANG"]),
                                              "one cycle short": dict(defines=["-D", "TIGHT"])},
                                bad_mutants=["issue_chain_cut", "issue_first_forced"],
                                in_place=True, power_up=True, bmc=True, by_name=True)

# The load writer's identity words at the pins of vector macro 0, with the
# vector port's other requests free. On B-LP's sources the check without
# LOW_POWER expects B's words, whose bits 14 to 10 are zero, and must fail.
PROOFS["identity_words"] = dict(top="identity_words_check",
                                rtl=["svr_clock_gate.sv", "svr_slice_loader.sv", "svr_vector_ram.sv",
                                     "svr_slice_vector_port.sv"],
                                bad_variants={"bits 14 to 10 zero": dict(steppings=["lp"], without=["LOW_POWER"])},
                                bad_mutants=["loader_slots_reversed", "loader_unclamped"],
                                in_place=True, power_up=True, bmc=True, gated="ab", by_name=True)

def read_open_list():
    listed = {}
    path = HERE / "open.txt"
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, reason = line.partition(" ")
            listed[name] = reason.strip()
    return listed


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            out.write(f"cannot run {command[0]}: {error}\n")
            return -1
    return result.returncode


def prove(name, args, bad, bad_mutant=None, variant=None):
    proof = PROOFS[name]
    top = proof["top"]
    suffix = bad_mutant or (variant.replace(",", "").replace(" ", "_") if variant else None)
    work = args.work / (name + ("_bad" if bad else "") + (f"_{suffix}" if suffix else ""))
    work.mkdir(parents=True, exist_ok=True)

    # A variant can take its sources from the released parts instead.
    shape = proof.get("bad_variants", {}).get(variant, {}) if bad else {}
    rtl = args.rtl
    if shape.get("released"):
        if args.released is None:
            return "ERROR", "the released sources were not given (--released)", 0.0
        rtl = args.released

    # sources, with the mutated copy
    files = [HERE / "cells.sv", rtl / "svr_pkg.sv"] + [rtl / source for source in proof["rtl"]]
    mutant = bad_mutant or (proof.get("bad_mutant") if bad and "bad_mutant" in proof else proof.get("mutant"))
    if mutant:
        target = work / f"{mutant}_mutant.sv"
        in_place = proof.get("in_place", False)
        print(f"  mutant {mutate.write_mutant(rtl, mutant, target, rename=not in_place)}", flush=True)
        if in_place:
            released = rtl / mutate.MUTANTS[mutant][0]
            if released not in files:
                return "ERROR", f"{released.name} is not among the sources", 0.0
            files[files.index(released)] = target
        else:
            files.append(target)
    files += [HERE / model for model in proof.get("formal", [])] + [HERE / f"{top}.sv"]

    options = list(proof.get("defines", []))
    if bad:
        options += proof.get("bad", []) + shape.get("defines", [])
    for define in STEPPING_DEFINES[args.stepping]:
        if define not in shape.get("without", []):
            options += ["-D", define]

    # AIGER from a start of zeros, clock gates as latches on the sampled clock
    script = work / "model.ys"
    lines = [f"read_slang {' '.join(options)} {' '.join(str(f) for f in files)} --top {top}",
             f"prep -top {top}",
             "flatten"]
    # B-LP keeps B's gates and adds one in every memory wrapper.
    sampled = proof.get("gated") in ("ab", args.stepping)
    if args.stepping == "lp":
        sampled = proof.get("gated") in ("ab", "b") or bool(MEMORY_WRAPPERS & set(proof["rtl"]))
    if sampled:
        lines += ["clk2fflogic"]
    lines += ["delete t:fakeram_256x64 t:fakeram7_64x256", "setundef -undriven -anyseq"]

    # A power-up start leaves every flop without an init value free, and
    # write_aiger then gives each such bit an input for its start.
    if not proof.get("power_up"):
        lines += ["setundef -init -zero"]

    # Flops that start at any value lose the zero start on every wire that
    # aliases them, and write_aiger then gives each bit an input for its start.
    for wire in proof.get("free_start", []):
        lines += [f"select -assert-count 1 w:{wire}", f"setattr -unset init w:{wire} %a"]
    lines += ["techmap", "opt -fast", "dffunmap", "aigmap", "setundef -zero", "opt_clean", "stat",
              f"write_aiger -zinit {work}/model.aig"]
    script.write_text("\n".join(lines) + "\n")

    start = time.time()
    status = run(["yosys", "-q", "-l", str(work / "yosys.log"), str(script)], work / "yosys.out", args.timeout)
    if status != 0:
        return "ERROR", "model not written, see " + str(work / "yosys.log"), time.time() - start

    # Both engines run side by side, in the work folder where dprove leaves
    # its unsolved miter, and the first verdict counts: dprove
    # matches the registers of a miter's two copies, and pdr alone proved the
    # slice of one stepping where dprove did not, and the other way round.
    # dprove's interpolation step is left out, because it spent minutes on
    # models that property directed reachability then proved in seconds.
    remaining = max(10, args.timeout - (time.time() - start))
    engines = {"dprove": f"dprove -v -j -T {remaining:.0f}",
               "pdr": f"strash; scleanup; pdr -T {remaining:.0f}"}

    # Bounded model checking finds deep counterexamples from a free start
    # that neither engine above reached in the time.
    if proof.get("bmc"):
        engines["bmc3"] = f"strash; scleanup; bmc3 -T {remaining:.0f}"
    running = {}
    for engine, command in engines.items():
        log = open(work / f"abc_{engine}.log", "w")
        try:
            running[engine] = (subprocess.Popen(["yosys-abc", "-c", f"read_aiger {work}/model.aig; print_stats; {command}"],
                                                stdout=log, stderr=subprocess.STDOUT, cwd=work), log)
        except OSError as error:
            log.write(f"cannot run yosys-abc: {error}\n")
            log.close()
            for process, other in running.values():
                process.kill()
                process.wait()
                other.close()
            return "ERROR", "the prover did not start", time.time() - start

    verdicts = {}
    while running and time.time() - start < args.timeout:
        time.sleep(0.5)
        for engine, (process, log) in list(running.items()):
            if process.poll() is not None:
                log.close()
                del running[engine]
                verdicts[engine] = read_verdict(work / f"abc_{engine}.log")
        if any(verdict[0] in ("PROVED", "FAILED") for verdict in verdicts.values()):
            break
    for process, log in running.values():
        process.kill()
        process.wait()
        log.close()

    spent = time.time() - start
    for engine, (verdict, note) in verdicts.items():
        if verdict in ("PROVED", "FAILED"):
            return verdict, f"{engine} {note}".strip(), spent
    if len(verdicts) == len(engines) and all(verdict == "ERROR" for verdict, _ in verdicts.values()):
        return "ERROR", "the prover did not run", spent
    return "UNDECIDED", f"no verdict after {spent:.0f} s", spent


def read_verdict(path):
    text = path.read_text()
    if "cannot run" in text:
        return "ERROR", ""
    frames = [line.split(" was asserted in ")[1].split(".")[0]
              for line in text.splitlines() if " was asserted in frame" in line]
    verdicts = [line.lower() for line in text.splitlines() if line.startswith(("Networks are", "Property"))]
    if frames or (verdicts and verdicts[-1].startswith(("networks are not equivalent", "property disproved"))):
        return "FAILED", frames[0] if frames else ""
    if verdicts and verdicts[-1].startswith(("networks are equivalent", "property proved")):
        return "PROVED", ""
    return "UNDECIDED", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, required=True)
    parser.add_argument("--released", type=Path, help="released RTL, for bad inputs that take the released unit")
    parser.add_argument("--stepping", choices=sorted(STEPPING_DEFINES), required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=float, default=300, help="seconds for each proof")
    parser.add_argument("--bad", action="store_true", help="run each proof on its bad input, which must fail")
    parser.add_argument("names", nargs="*", default=[name for name in PROOFS if not PROOFS[name].get("by_name")])
    args = parser.parse_args()
    args.rtl = args.rtl.resolve()
    args.released = args.released.resolve() if args.released else None
    args.work = args.work.resolve()

    listed = read_open_list()
    counts = {"proved": 0, "open": 0, "caught": 0, "failed": 0}

    # a stale list fails, so that open.txt names only cases that exist
    for name in [] if args.bad else sorted(set(listed) - set(PROOFS)):
        print(f"{'NO SUCH PROOF':20} {name:40} listed in open.txt", flush=True)
        counts["failed"] += 1

    # a proof with several bad mutants or claims runs once on each
    runs = []
    for name in args.names:
        proof = PROOFS[name]
        if not args.bad:
            runs.append((name, None, None))
        elif "bad_mutants" in proof or "bad_variants" in proof:
            runs += [(name, None, variant) for variant, shape in proof.get("bad_variants", {}).items()
                     if args.stepping in shape.get("steppings", [args.stepping])]
            runs += [(name, mutant, None) for mutant in proof.get("bad_mutants", [])]
        elif "bad" in proof or "bad_mutant" in proof:
            runs.append((name, None, None))

    for name, bad_mutant, variant in runs:
        verdict, note, spent = prove(name, args, args.bad, bad_mutant, variant)
        label = f"{name} stepping {args.stepping}" + (f" bad input ({variant})" if variant else
                                                      " bad input" if args.bad else "")

        # A listed case counts as open only when it fails again. One that is
        # proved fails the run so that the list gets updated, and one left
        # undecided fails like any other proof.
        if args.bad:
            outcome = "caught" if verdict == "FAILED" else "failed"
            shown = "FAILS AS IT SHOULD" if verdict == "FAILED" else f"NOT CAUGHT ({verdict})"
        elif name in listed:
            outcome = "open" if verdict == "FAILED" else "failed"
            shown = {"FAILED": "OPEN", "PROVED": "PROVED BUT LISTED"}.get(verdict, f"{verdict} (LISTED)")
            note = f"{verdict.lower()} {note}, {'expected, ' if verdict == 'FAILED' else ''}listed in open.txt"
        else:
            outcome = "proved" if verdict == "PROVED" else "failed"
            shown = verdict
        counts[outcome] += 1
        print(f"{shown:20} {label:40} {spent:6.1f} s {note}", flush=True)

    if args.bad:
        print(f"{counts['caught']} caught, {counts['failed']} not caught")
    else:
        print(f"{counts['proved']} proved, {counts['open']} open (listed), {counts['failed']} failed")
    sys.exit(1 if counts["failed"] else 0)


if __name__ == "__main__":
    main()
