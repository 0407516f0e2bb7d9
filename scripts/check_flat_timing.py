#!/usr/bin/env python3
"""Times the top with the slices' netlists linked in, in both modes at SS and FF."""

import argparse
import os
import re
import shlex
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stage_files import BEFORE_TREE, CORNERS, REPO, CannotRun, run, stage_views  # noqa: E402

MODES = ("func", "shift")


def worst_path(report):
    """Ends of the path with the least slack in a report, which groups its paths by path group."""
    least = None
    for block in open(report).read().split("Startpoint: ")[1:]:
        ends = re.match(r"(\S+).*?^Endpoint: (\S+)", block, re.M | re.S)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
        if not ends or not slack:
            raise CannotRun(f"{report}: cannot read a path")
        if least is None or float(slack.group(1)) < least[0]:
            least = (float(slack.group(1)), ends.group(1), ends.group(2))
    if least is None:
        raise CannotRun(f"{report}: no path")
    return f", worst from {least[1]} to {least[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-stage", default="final")
    parser.add_argument("--top-stage", default="final")
    parser.add_argument("--build", default=os.path.join(REPO, "build"), help="folder of the slice and top builds")
    parser.add_argument("--signoff", default=os.path.join(REPO, "build", "signoff"),
                        help="folder of the sign-off runs, whose parasitics are read")
    parser.add_argument("--stepping", choices=("a", "b"), default="a")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--layout", required=True, help="layout tool command line, script added")
    parser.add_argument("--constraints", default=os.path.join(REPO, "constraints"),
                        help="folder of top_func.sdc and top_shift.sdc")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.build = os.path.abspath(args.build)

    failed = items = 0
    try:
        os.makedirs(args.work, exist_ok=True)
        views = {}
        for level, stage in (("slice", args.slice_stage), ("top", args.top_stage)):
            views[level] = stage_views(level, stage, args.build, args.work, args.layout, args.timeout,
                                       signoff=os.path.join(args.signoff, f"{level}-{args.stepping}"))
        slice_netlist, slice_spefs, slice_origin = views["slice"]
        top_netlist, top_spefs, top_origin = views["top"]
        clocks = "ideal" if args.top_stage in BEFORE_TREE else "propagated"
        print(f"slice {args.slice_stage}: parasitics {slice_origin}")
        print(f"top {args.top_stage}: parasitics {top_origin}")
        print(f"clocks {clocks}" + (", because the top has no clock tree yet" if clocks == "ideal" else ""))

        for mode in MODES:
            for corner in CORNERS:
                out = os.path.join(args.work, f"{mode}_{corner}.txt")
                if os.path.exists(out):
                    os.remove(out)
                environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=out,
                                   FLAT_THREADS=args.threads, FLAT_CLOCKS=clocks,
                                   FLAT_SDC=os.path.join(args.constraints, f"top_{mode}.sdc"),
                                   FLAT_SLICE_NETLIST=slice_netlist, FLAT_SLICE_SPEF=slice_spefs[corner],
                                   FLAT_TOP_NETLIST=top_netlist, FLAT_TOP_SPEF=top_spefs[corner])
                start = time.time()
                log_path = os.path.join(args.work, f"{mode}_{corner}.log")
                run(shlex.split(args.layout) + ["scripts/flat_timing.tcl"], log_path, environment, args.timeout)
                results = {}
                for line in open(out).read().splitlines() if os.path.exists(out) else []:
                    found = re.fullmatch(r"FLAT (\w+) (\w+) (setup|hold) (\S+) (\S+)", line)
                    if not found:
                        raise CannotRun(f"{out}: cannot read {line!r}")
                    results[found.group(3)] = (float(found.group(4)), float(found.group(5)))
                if set(results) != {"setup", "hold"}:
                    raise CannotRun(f"{log_path}: the session gave no setup and hold result")
                unannotated = re.search(r"(\d+) nets have no parasitics", open(log_path).read())
                note = f", {unannotated.group(1)} nets without parasitics" if unannotated else ""
                for check in ("setup", "hold"):
                    wns, tns = results[check]
                    ok = wns >= 0
                    items += 1
                    failed += not ok
                    worst = ""
                    if not ok:
                        worst = worst_path(os.path.join(args.work, f"{mode}_{corner}.{check}.rpt"))
                    print(f"{'PASS' if ok else 'FAIL'}  flat {check} {mode} {corner}: WNS {wns:+.1f} ps, "
                          f"TNS {tns:.1f} ps{worst}{note}, {time.time() - start:.0f} s (bound: WNS >= 0)")
    except CannotRun as error:
        print(f"ERROR {error}")
        print(f"FAIL  check_flat_timing: could not run, {items} items checked before")
        return 1
    print(f"{'PASS' if not failed else 'FAIL'}  check_flat_timing: {items - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
