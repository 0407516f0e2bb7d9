#!/usr/bin/env python3
"""Utilization, cell mix, SLVT share and clock arrivals of each level and of the cluster."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stage_files import same_layout  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("SS", "FF")
SLICES = 8

# folders, plan and bounds of each stepping
STEPPINGS = {
    "a": {"folders": {"slice": "slice", "top": "top"}, "signoff": {"slice": "slice-a", "top": "top-a"},
          "cells": {"slice": 22000, "top": 30000}, "cluster_target": 206000,
          "utilization_target": 44.0, "utilization_bound": None},
    "b": {"folders": {"slice": "b/slice", "top": "b/top"}, "signoff": {"slice": "slice-b", "top": "top-b"},
          "cells": {"slice": 26000, "top": 30000}, "cluster_target": 222000,
          "utilization_target": None, "utilization_bound": 48.0},
    "lp": {"folders": {"slice": "lp/slice", "top": "lp/top"}, "signoff": {"slice": "slice-b-lp", "top": "top-b-lp"},
           "cells": {"slice": 26000, "top": 30000}, "cluster_target": 222000,
           "utilization_target": None, "utilization_bound": 48.0},
}
# ECO 2 adds cells to routed layouts, so utilization stays that of the
# placement that the ECO started from.
for name, start, plan in (("a-eco2", {"slice": "slice", "top": "top"}, "a"),
                          ("b-eco2", {"slice": "b/slice", "top": "b/top"}, "b"),
                          ("lp-eco2", {"slice": "lp/slice", "top": "lp/top"}, "lp")):
    folder = name.split("-")[0]
    signoff = {"a": "a-eco2", "b": "b-eco2", "lp": "b-lp-eco2"}[folder]
    STEPPINGS[name] = dict(STEPPINGS[plan], placed=start,
                           folders={"slice": f"eco2/{folder}/slice", "top": f"eco2/{folder}/top"},
                           signoff={"slice": f"slice-{signoff}", "top": f"top-{signoff}"})
SLVT_BOUND = 25.0
PORT_SKEW_BOUND = 30.0
INTERFACES = {
    "slice": "load {ld_*} result {res_*} table {pt_*} report {st_*}",
    "top": "load {ld_*} result {res_*} register {s_axil_*}",
}

PLACED = ("logic", "repair", "hold", "clock_tree", "flop", "clock_gate")
PHYSICAL = ("tap", "fill", "decap")
LABELS = {"logic": "logic", "repair": "buffers (repair)", "hold": "hold buffers", "clock_tree": "clock tree",
          "flop": "flops", "clock_gate": "clock gates"}


class CannotRun(Exception):
    pass


def read_pending(path, stepping):
    """Items of this check that the pending list holds open: rows keyed own-size-STEPPING:ITEM.

    ITEM is the item's name with '_' for each space. Other rows are sign-off's."""
    prefix = f"own-size-{stepping}:"
    items = {}
    if not os.path.exists(path):
        return items
    for line in open(path):
        words = line.split(None, 1)
        if words and words[0].startswith(prefix):
            items[words[0][len(prefix):]] = words[1].strip() if len(words) > 1 else ""
    return items


class Report:
    """An item that fails and is on the pending list is printed OPEN and fails nothing.
    A listed item that passes, or one that is never checked, fails: its row must go."""

    def __init__(self, pending=None):
        self.failed = 0
        self.open = 0
        self.items = 0
        self.pending = dict(pending or {})
        self.seen = set()

    def item(self, ok, name, figure, bound):
        self.items += 1
        key = name.replace(" ", "_")
        self.seen.add(key)
        if key in self.pending and not ok:
            self.open += 1
            print(f"OPEN  {name}: {figure} (bound: {bound}; pending: {self.pending[key]})")
            return
        if key in self.pending:
            self.failed += 1
            print(f"FAIL  {name}: {figure} (bound: {bound}), passes but is on the pending list: remove its row")
            return
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure} (bound: {bound})")

    def unseen(self):
        for key in sorted(set(self.pending) - self.seen):
            self.failed += 1
            print(f"FAIL  {key}: on the pending list but not an item of this check")

    @staticmethod
    def figure(name, figure, target=None, label="target"):
        print(f"NOTE  {name}: {figure}" + (f" ({label}: {target})" if target else ""))


def session(args, level, environment, name):
    out = os.path.join(args.work, f"{level}_{name}.txt")
    log_path = os.path.join(args.work, f"{level}_{name}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, SIZE_LEVEL=level, SIZE_OUT=out, SIZE_THREADS=args.threads,
                       SLICE_ABSTRACT=args.slice_abstract, **environment)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(args.layout) + ["scripts/size_mix.tcl"], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment, cwd=REPO, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the {level} {name} session did not end in {args.timeout} s, see {log_path}")
        except OSError as error:
            raise CannotRun(f"cannot start the layout tool: {error}")
    if result.returncode != 0 or not os.path.exists(out):
        tail = " | ".join(open(log_path).read().strip().splitlines()[-3:])
        raise CannotRun(f"the {level} {name} session failed (exit {result.returncode}): {tail}")
    return open(out).read().splitlines()


def read_cells(lines, path):
    core, kinds = None, {}
    for line in lines:
        words = line.split()
        if words[:1] == ["CORE"] and len(words) == 2:
            core = float(words[1])
        elif words[:1] == ["KIND"] and len(words) == 5:
            kinds[words[1]] = {"count": int(words[2]), "area": float(words[3]), "slvt": int(words[4])}
        else:
            raise CannotRun(f"{path}: cannot read {line!r}")
    if core is None or not set(PLACED + PHYSICAL + ("macro",)) <= set(kinds):
        raise CannotRun(f"{path}: the core or a cell kind is missing")
    return core, kinds


def spef_for(args, level, corner, database):
    """The sign-off run's SPEF if that run read this layout, else the finish stage's if as new as
    the database."""
    run = os.path.join(args.build, "signoff", args.plan["signoff"][level])
    signoff = os.path.join(run, "parasitics", f"{corner}.spef")
    if os.path.exists(signoff) and same_layout(run, os.path.dirname(database)):
        return signoff
    finish = os.path.join(args.build, args.plan["folders"][level], "final.spef")
    if os.path.exists(finish) and os.path.getmtime(finish) >= os.path.getmtime(database):
        return finish
    return None


def check_level(report, args, level, stage):
    build = os.path.join(args.build, args.plan["folders"][level])
    placed = os.path.join(args.build, args.plan.get("placed", args.plan["folders"])[level], "detail_place.odb")
    database = os.path.join(build, f"{stage}.odb")
    for path in (placed, database):
        if not os.path.exists(path):
            raise CannotRun(f"cannot run without the {level} of stepping {args.stepping}, {path} does not exist")
    print(f"{level}, stepping {args.stepping}: cells as placed from {database}, utilization from {placed}")

    # utilization, on the placed design before the clock tree
    core, kinds = read_cells(session(args, level, {"SIZE_TASK": "cells", "SIZE_DATABASE": placed}, "placed"), placed)
    cell_area = sum(kinds[kind]["area"] for kind in PLACED)
    free = core - kinds["macro"]["area"]
    utilization = 100 * cell_area / free
    figure = f"{utilization:.1f}% ({cell_area:,.1f} um2 of cells over {free:,.1f} um2 of core outside the macros)"
    target = args.plan["utilization_target"] if level == "slice" else None
    bound = args.plan["utilization_bound"] if level == "slice" else None
    if bound:
        report.item(round(utilization, 1) <= bound, f"{level} utilization", f"{figure}, "
                    f"{utilization - bound:+.1f} points from the bound", f"at most {bound:.1f}% at placement")
    elif target:
        report.figure(f"{level} utilization", f"{figure}, {utilization - target:+.1f} points from the target",
                      f"{target:.0f}%")
    else:
        report.figure(f"{level} utilization", figure)

    # cells as placed
    if stage != "detail_place":
        core, kinds = read_cells(session(args, level, {"SIZE_TASK": "cells", "SIZE_DATABASE": database}, "cells"),
                                 database)
    cells = sum(kinds[kind]["count"] for kind in PLACED)
    split = ", ".join(f"{LABELS[kind]} {kinds[kind]['count']:,}" for kind in PLACED)
    target = args.plan["cells"][level]
    report.figure(f"{level} cells", f"{cells:,} ({split}; {kinds['tap']['count']:,} taps excluded), "
                  f"{cells - target:+,} ({100 * (cells - target) / target:+.1f}%) from the plan", f"{target:,}", "plan")
    slvt = sum(kinds[kind]["slvt"] for kind in PLACED)
    share = 100 * slvt / cells if cells else 100.0
    report.item(cells > 0 and share <= SLVT_BOUND, f"{level} SLVT share", f"{share:.1f}% ({slvt:,} of {cells:,} cells)",
                f"at most {SLVT_BOUND:.0f}%")

    # clock arrivals
    if stage != "final":
        report.figure(f"{level} clocks", f"not measured, {stage} has no extracted clock tree")
        if level == "top":
            report.item(False, "top port register skew", f"not measured in {stage}",
                        f"at most {PORT_SKEW_BOUND:.0f} ps at each corner")
        return cells, slvt
    for corner in CORNERS if level == "top" else ():
        view = os.path.join(args.slice_abstract, f"svr_slice_{corner.lower()}.lib")
        if not os.path.exists(view):
            raise CannotRun(f"{view} does not exist, the top's clocks need the slice's timing views")
    for corner in CORNERS:
        spef = spef_for(args, level, corner, database)
        if spef is None:
            raise CannotRun(f"no extracted SPEF of {level} as new as {database}")
        lines = session(args, level, {"SIZE_TASK": "clocks", "SIZE_DATABASE": database, "SIZE_CORNER": corner,
                                      "SIZE_SPEF": spef, "SIZE_INTERFACES": INTERFACES[level]}, f"clocks_{corner}")
        latency, skew, ports = {}, {}, []
        for line in lines:
            words = line.split()
            if words[0] == "LATENCY" and len(words) == 6:
                latency.setdefault(words[1], {})[words[2]] = (int(words[3]), float(words[4]), float(words[5]))
            elif words[0] == "SKEW" and len(words) == 4:
                skew.setdefault(words[1], {})[words[2]] = float(words[3])
            elif words[0] == "PORTS" and len(words) == 6:
                ports.append((words[1], words[2], int(words[3]), float(words[4]), float(words[5])))
            else:
                raise CannotRun(f"{level} clocks at {corner}: cannot read {line!r}")
        if not latency:
            raise CannotRun(f"{level} clocks at {corner}: no register has a clock arrival")
        for clock, groups in sorted(latency.items()):
            parts = [f"insertion {low:.1f} to {high:.1f} ps at {count:,} {kind}"
                     for kind, (count, low, high) in sorted(groups.items())]
            skews = skew.get(clock, {})
            parts += [f"{check} skew {value:.1f} ps" for check, value in sorted(skews.items())]
            report.figure(f"{level} clock {clock} {corner}", ", ".join(parts))
        for interface, clock, count, low, high in ports:
            figure = f"{high - low:.1f} ps over {count:,} flops ({low:.1f} to {high:.1f} ps)"
            if level == "top":
                report.item(count > 0 and high - low <= PORT_SKEW_BOUND,
                            f"top port register skew {interface} {clock} {corner}", figure,
                            f"at most {PORT_SKEW_BOUND:.0f} ps")
            else:
                report.figure(f"{level} port registers {interface} {clock} {corner}", figure)
        if level == "top" and {interface for interface, *_ in ports} != {"load", "result", "register"}:
            report.item(False, f"top port register skew {corner}", "an interface has no port register", "all three")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stepping", choices=sorted(STEPPINGS), default="a")
    parser.add_argument("--slice-stage", default="final")
    parser.add_argument("--top-stage", default="final")
    parser.add_argument("--build", default=os.path.join(REPO, "build"))
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--layout", required=True, help="layout tool command line, script added")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    parser.add_argument("--cluster-target", type=int, help="cells, in place of the stepping's own")
    parser.add_argument("--pending", default=os.path.join(REPO, "tb", "pending"),
                        help="pending list, whose own-size-STEPPING:ITEM rows hold items open")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.build = os.path.abspath(args.build)
    args.plan = STEPPINGS[args.stepping]
    # Make exports A's SLICE_ABSTRACT, so each stepping names its own slice views here.
    args.slice_abstract = os.path.join(args.build, args.plan["folders"]["slice"], "abstract")

    report = Report(read_pending(args.pending, args.stepping))
    try:
        os.makedirs(args.work, exist_ok=True)
        slice_cells, slice_slvt = check_level(report, args, "slice", args.slice_stage)
        top_cells, top_slvt = check_level(report, args, "top", args.top_stage)
        cells = SLICES * slice_cells + top_cells
        slvt = SLICES * slice_slvt + top_slvt
        target = args.cluster_target or args.plan["cluster_target"]
        report.item(cells <= target, "cluster cells", f"{cells:,} ({SLICES} x {slice_cells:,} + {top_cells:,}), "
                    f"{cells - target:+,} ({100 * (cells - target) / target:+.1f}%) from the target",
                    f"at most {target:,}")
        share = 100 * slvt / cells
        report.item(share <= SLVT_BOUND, "cluster SLVT share", f"{share:.1f}% ({slvt:,} of {cells:,} cells)",
                    f"at most {SLVT_BOUND:.0f}%")
        report.unseen()
    except CannotRun as error:
        print(f"ERROR {error}")
        print(f"FAIL  check_size: could not run, {report.items} items checked before")
        return 1
    verdict = "FAIL" if report.failed else "OPEN" if report.open else "PASS"
    print(f"{verdict}  check_size: {report.items - report.failed - report.open} passed, {report.open} open, "
          f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
