#!/usr/bin/env python3
"""Runs each project check on the real design and on bad copies made here, one fault each.

A case is shown when the check exits 1 on the bad copy and prints the line
that names the fault, and the run on the real design does not print it."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "scripts"))

import netlist  # noqa: E402
from stage_files import CannotRun, stage_views  # noqa: E402


def statement(text, instance):
    """Start and end of an instance's statement in a netlist."""
    match = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"run_cases: instance {instance} not found")
    return match.start() + 1, text.index(";", match.start())


def connect(text, instance, pin, net):
    start, end = statement(text, instance)
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"run_cases: {instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def insert_inverter(text, instance):
    """An inverter between a flop's SI and the net that fed it."""
    start, end = statement(text, instance)
    source = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1).strip()
    text = connect(text, instance, "SI", "selftest_link")
    cell = f" wire selftest_link;\n INVx1_ASAP7_75t_L selftest_inverter (.A({source} ), .Y(selftest_link));\n"
    last = text.rindex("endmodule")
    return text[:last] + cell + text[last:]


def chains_of(path, top):
    module = netlist.read_verilog(path)[top]
    return netlist.trace_chains(module, len(module.bits("scan_in")))[0]


class Runner:
    def __init__(self):
        self.shown = 0
        self.missed = 0
        self.real = {}

    def real_run(self, key, command):
        result = subprocess.run(command, capture_output=True, text=True, cwd=REPO)
        self.real[key] = result.stdout + result.stderr
        last = (result.stdout.strip().splitlines() or ["no output"])[-1]
        print(f"real   {key}: exit {result.returncode}, {last}")

    def case(self, key, name, command, evidence):
        result = subprocess.run(command, capture_output=True, text=True, cwd=REPO)
        output = result.stdout + result.stderr
        found = re.search(evidence, output, re.M)
        in_real = re.search(evidence, self.real.get(key, ""), re.M)
        ok = result.returncode == 1 and found is not None and in_real is None
        self.shown += ok
        self.missed += not ok
        if ok:
            detail = output[found.start():].splitlines()[0][:160]
        elif in_real:
            detail = "the real design already gives this"
        else:
            detail = (output.strip().splitlines() or ["no output"])[-1][:160]
        print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode}, {detail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-stage", default="final")
    parser.add_argument("--top-stage", default="final")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    cases = os.path.join(work, "cases")
    os.makedirs(cases)
    build = os.path.join(REPO, "build")
    python = sys.executable
    runner = Runner()
    stages = ["--slice-stage", args.slice_stage, "--top-stage", args.top_stage, "--layout", args.layout]

    # scan shift
    try:
        slice_netlist = stage_views("slice", args.slice_stage, build, work, args.layout, 1800, parasitics=False)[0]
        top_netlist = stage_views("top", args.top_stage, build, work, args.layout, 1800, parasitics=False)[0]
    except CannotRun as error:
        raise SystemExit(f"run_cases: {error}")
    scan = [python, "scripts/check_scan.py", "--simulate", args.simulate]
    runner.real_run("scan slice", scan + ["--level", "slice", "--netlist", slice_netlist,
                                          "--work", os.path.join(work, "real_scan_slice")])
    chains = chains_of(slice_netlist, "svr_slice")
    text = open(slice_netlist).read()
    middle = {index: chain["flops"][len(chain["flops"]) // 2] for index, chain in enumerate(chains)}
    bad_netlists = {
        "broken chain link": (connect(text, middle[0], "SI", "1'b0"), r"^FAIL  chain 0:"),
        "scan enable cut": (connect(text, middle[2], "SE", "1'b0"), r"^FAIL  chain 2:"),
        "inverter in a link": (insert_inverter(text, middle[4]), r"^FAIL  chain 4:"),
        "clock cut": (connect(text, middle[6], "CLK", "1'b0"), r"^FAIL  chain 6:"),
        "truncated netlist": (text[: len(text) * 2 // 5], r"^FAIL  check_scan svr_slice: could not run"),
    }
    for name, (bad, evidence) in bad_netlists.items():
        path = os.path.join(cases, name.replace(" ", "_") + ".v")
        open(path, "w").write(bad)
        runner.case("scan slice", f"scan slice, {name}", scan + [
            "--level", "slice", "--netlist", path, "--work", os.path.join(work, "scan_" + name.replace(" ", "_"))],
            evidence)
    runner.case("scan slice", "scan slice, no simulator", [
        python, "scripts/check_scan.py", "--simulate", "/nonexistent/simulator", "--level", "slice",
        "--netlist", slice_netlist, "--work", os.path.join(work, "scan_no_simulator")],
        r"^FAIL  check_scan svr_slice: could not run")

    runner.real_run("scan top", scan + ["--level", "top", "--netlist", top_netlist, "--block", slice_netlist,
                                        "--work", os.path.join(work, "real_scan_top")])
    top_chains = chains_of(top_netlist, "svr_top")
    flop = top_chains[16]["flops"][len(top_chains[16]["flops"]) // 2]
    path = os.path.join(cases, "top_scan_enable_cut.v")
    open(path, "w").write(connect(open(top_netlist).read(), flop, "SE", "1'b0"))
    runner.case("scan top", "scan top, scan enable cut in chain 16", scan + [
        "--level", "top", "--netlist", path, "--block", slice_netlist,
        "--work", os.path.join(work, "scan_top_enable_cut")], r"^FAIL  chain 16:")

    # unknown outputs after reset
    xprop = [python, "scripts/check_xprop.py", "--simulate", args.simulate]
    runner.real_run("xprop", xprop + ["--work", os.path.join(work, "real_xprop")])
    registers = open(os.path.join(REPO, "rtl", "svr_top_regs.sv")).read()
    forced = registers.replace("assign s_axil_arready = arready_q && reset_n;", "assign s_axil_arready = 1'bx;")
    merge = open(os.path.join(REPO, "rtl", "svr_top_merge.sv")).read()
    lost = re.sub(r"\n\s*first_valid_q <= 1'b0;", "", merge, count=1)
    if forced == registers or lost == merge:
        raise SystemExit("run_cases: the RTL lines that the unknown-output cases change were not found")
    for name, source, bad, evidence in (
            ("X forced on s_axil_arready", "svr_top_regs.sv", forced, r"^unknown s_axil_arready"),
            ("lost reset of res_valid", "svr_top_merge.sv", lost, r"^unknown res_valid"),
            ("missing RTL file", "svr_top_regs.sv", None, r"^FAIL  control outputs known after reset: could not run")):
        path = os.path.join(cases, name.replace(" ", "_") + "_" + source)
        if bad is not None:
            open(path, "w").write(bad)
        runner.case("xprop", f"xprop, {name}", xprop + [
            "--replace", f"rtl/{source}={path}", "--work", os.path.join(work, "xprop_" + name.replace(" ", "_"))],
            evidence)

    # flat timing
    flat = [python, "scripts/check_flat_timing.py", *stages, "--threads", args.threads]
    runner.real_run("flat", flat + ["--work", os.path.join(work, "real_flat")])
    constraints = os.path.join(cases, "constraints")
    shutil.copytree(os.path.join(REPO, "constraints"), constraints)
    shift = os.path.join(constraints, "top_shift.sdc")
    text = open(shift).read()
    if text.count("-period 10000") != 2:
        raise SystemExit("run_cases: top_shift.sdc does not create two 10 ns clocks")
    open(shift, "w").write(text.replace("-period 10000", "-period 1000"))
    runner.case("flat", "flat timing, shift clocks at 1 ns", flat + [
        "--constraints", constraints, "--work", os.path.join(work, "flat_fast_shift")], r"^FAIL  flat setup shift SS:")
    empty = os.path.join(cases, "no_constraints")
    os.makedirs(empty)
    runner.case("flat", "flat timing, no constraints", flat + [
        "--constraints", empty, "--work", os.path.join(work, "flat_no_constraints")],
        r"^FAIL  check_flat_timing: could not run")

    # size and mix
    # The swap works on the placed slice, so both runs take that stage.
    size = [python, "scripts/check_size.py", "--slice-stage", "detail_place", "--top-stage", args.top_stage,
            "--layout", args.layout, "--threads", args.threads]
    runner.real_run("size", size + ["--work", os.path.join(work, "real_size")])
    swapped = os.path.join(cases, "build")
    os.makedirs(os.path.join(swapped, "slice"))
    for name in ("top", "signoff", "slice/abstract"):
        os.symlink(os.path.join(build, name), os.path.join(swapped, name))
    environment = dict(os.environ, SWAP_IN=os.path.join(build, "slice", "detail_place.odb"),
                       SWAP_OUT=os.path.join(swapped, "slice", "detail_place.odb"), SWAP_SHARE="0.6")
    result = subprocess.run(shlex.split(args.layout) + ["tests/own_checks/swap_slvt.tcl"], capture_output=True,
                            text=True, cwd=REPO, env=environment)
    if result.returncode != 0:
        raise SystemExit(f"run_cases: the SLVT swap failed: {result.stdout[-300:]}")
    runner.case("size", "size, SLVT swap in the slice", size + [
        "--build", swapped, "--work", os.path.join(work, "size_slvt")], r"^FAIL  slice SLVT share:")
    # Six buffers ahead of the clock pin of the ld_ready flop, in a copy of the
    # top dated like the original so that its SPEF still counts as new.
    delayed = os.path.join(cases, "delayed")
    os.makedirs(os.path.join(delayed, "top"))
    for name in ("slice", "signoff"):
        os.symlink(os.path.join(build, name), os.path.join(delayed, name))
    for name in ("detail_place.odb", "final.spef"):
        os.symlink(os.path.join(build, "top", name), os.path.join(delayed, "top", name))
    original = os.path.join(build, "top", "final.odb")
    if args.top_stage == "final" and os.path.exists(original):
        environment = dict(os.environ, DELAY_IN=original, DELAY_OUT=os.path.join(delayed, "top", "final.odb"),
                           DELAY_PORT="ld_ready")
        result = subprocess.run(shlex.split(args.layout) + ["tests/own_checks/delay_port_clock.tcl"],
                                capture_output=True, text=True, cwd=REPO, env=environment)
        if result.returncode != 0:
            raise SystemExit(f"run_cases: the clock delay failed: {result.stdout[-300:]}")
        stamp = os.path.getmtime(original)
        os.utime(os.path.join(delayed, "top", "final.odb"), (stamp, stamp))
    runner.case("size", "size, clock of the ld_ready flop delayed", size + [
        "--build", delayed, "--work", os.path.join(work, "size_delayed")], r"^FAIL  top port register skew load clk SS:")
    # A top whose final DEF differs from the layout that the sign-off run read,
    # with no finish-stage SPEF: neither check may take the sign-off run's
    # parasitics for it, however new they are.
    other = os.path.join(cases, "other_layout")
    os.makedirs(os.path.join(other, "top"))
    for name in ("slice", "signoff"):
        os.symlink(os.path.join(build, name), os.path.join(other, name))
    for name in ("detail_place.odb", "final.odb", "final.v"):
        os.symlink(os.path.join(build, "top", name), os.path.join(other, "top", name))
    open(os.path.join(other, "top", "final.def"), "w").write("VERSION 5.8 ;\nDESIGN svr_top ;\nEND DESIGN\n")
    runner.case("size", "size, sign-off run of another layout", size + [
        "--build", other, "--work", os.path.join(work, "size_other_layout")], r"^ERROR no extracted SPEF of top")
    runner.case("flat", "flat timing, sign-off run of another layout", flat + [
        "--build", other, "--signoff", os.path.join(build, "signoff"),
        "--work", os.path.join(work, "flat_other_layout")], r"^ERROR no extracted SPEF of top")
    runner.case("size", "size, no databases", size + [
        "--build", os.path.join(cases, "nothing"), "--work", os.path.join(work, "size_nothing")],
        r"^FAIL  check_size: could not run")
    runner.case("size", "size, cluster target of 1 cell", size + [
        "--cluster-target", "1", "--work", os.path.join(work, "size_cluster")], r"^FAIL  cluster cells:")

    # pending rows of the size check: one on an item that passes, one on no item
    listed = os.path.join(cases, "pending_passing")
    open(listed, "w").write("own-size-a:cluster_cells  deliberate test row on an item that passes\n")
    runner.case("size", "size, a passing item on the pending list", size + [
        "--pending", listed, "--work", os.path.join(work, "size_pending_passing")],
        r"^FAIL  cluster cells: .*passes but is on the pending list")
    unknown = os.path.join(cases, "pending_unknown")
    open(unknown, "w").write("own-size-a:no_such_item  deliberate test row on no item\n")
    runner.case("size", "size, a pending row on no item", size + [
        "--pending", unknown, "--work", os.path.join(work, "size_pending_unknown")],
        r"^FAIL  no_such_item: on the pending list but not an item")

    print(f"own-checks-selftest: {runner.shown} passed, {runner.missed} failed")
    return 1 if runner.missed else 0


if __name__ == "__main__":
    sys.exit(main())
