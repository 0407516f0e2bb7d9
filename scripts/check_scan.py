#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist in the simulator."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist  # noqa: E402
from stage_files import CannotRun, stage_views  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# 0011 repeated, with a run of five ones in the middle, so that a chain
# longer or shorter than counted by any amount gives a mismatch
PATTERN = "0011" * 10 + "0111110" + "0011" * 10

KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v"]
MACRO_MODELS = ["fakeram_256x64.sv", "fakeram7_64x256.sv"]


class Report:
    def __init__(self):
        self.failed = 0
        self.items = 0

    def item(self, ok, name, figure, bound):
        self.items += 1
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure} (bound: {bound})")


def cell_models(platform, work):
    """The kit's models, renamed for the L and SL libraries that the netlists use."""
    path = os.path.join(work, "cells.v")
    parts = []
    for name in KIT_MODELS:
        source = os.path.join(platform, "verilog", "stdcell", name)
        try:
            text = open(source).read()
        except OSError as error:
            raise netlist.ReadError(f"cannot read the cell models: {error}")
        # Every register output gets 50 ps, because zero-delay flops behind
        # clock trees of unequal depth would race their neighbours.
        if "_SEQ_" in name:
            text, count = re.subn(r"\bbuf \((QN?), ", r"buf #0.05 (\1, ", text)
            if count == 0:
                raise netlist.ReadError(f"{source}: no register output found")
        for library in ("L", "SL"):
            parts.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{library} ")
                         .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{library}("))
    open(path, "w").write("\n".join(parts))
    return path


def physical_free_copy(source, target):
    """The netlist without taps, fillers and decaps, which have no model."""
    try:
        text = open(source).read()
    except OSError as error:
        raise netlist.ReadError(f"cannot read {source}: {error}")
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);\n", "", text, flags=re.M)
    open(target, "w").write(text)
    return target


def write_bench(module, chains, path):
    inputs, outputs = [], []
    for name, (direction, msb, lsb) in module.ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        (inputs if direction == "input" else outputs).append((name, width))
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LENGTHS [CHAINS] = '{{{lengths}}};",
        f"  localparam string PATTERN = \"{PATTERN}\";",
        f"  localparam int SHIFTS = {max(len(chain['flops']) for chain in chains) + len(PATTERN)};",
        "",
    ]
    for name, width in inputs:
        lines.append(f"  logic {width}{name} = '0;")
    for name, width in outputs:
        lines.append(f"  wire {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _ in inputs + outputs)
    clocks = [name for name, _ in inputs if name in ("clk", "reg_clk")]
    lines += [
        "",
        f"  {module.name} dut (",
        f"    {connections}",
        "  );",
        "",
        "  int mismatches [CHAINS];",
        "  int unknowns [CHAINS];",
        "",
        "  function automatic logic pattern_bit(int position);",
        "    return position >= 0 && position < PATTERN.len() && PATTERN[position] == \"1\";",
        "  endfunction",
        "",
        "  initial begin",
        "    scan_en = 1'b1;",
        "    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(0);",
        "    for (int shift = 0; shift < SHIFTS; shift++) begin",
        "      #5;",
        *[f"      {clock} = 1'b1;" for clock in clocks],
        "      #5;",
        *[f"      {clock} = 1'b0;" for clock in clocks],
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        automatic int position = shift - LENGTHS[chain] + 1;",
        "        if (position >= 0 && position < PATTERN.len()) begin",
        "          if ($isunknown(scan_out[chain])) unknowns[chain]++;",
        "          else if (scan_out[chain] !== (pattern_bit(position) ^ LENGTHS[chain][0])) mismatches[chain]++;",
        "        end",
        "        scan_in[chain] = pattern_bit(shift + 1);",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"CHAIN %0d shifts %0d mismatches %0d unknown %0d\", chain, LENGTHS[chain],",
        "               mismatches[chain], unknowns[chain]);",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--slice-stage", default="final")
    parser.add_argument("--top-stage", default="final")
    parser.add_argument("--build", default=os.path.join(REPO, "build"))
    parser.add_argument("--netlist", help="netlist of the level, in place of the stage's")
    parser.add_argument("--block", help="netlist of the slice that the top links, in place of the stage's")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--layout", help="layout tool command line, for netlists of stages before the final one")
    parser.add_argument("--simulate", required=True, help="simulator command line, files and top added")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.build = os.path.abspath(args.build)

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    report = Report()
    top = f"svr_{args.level}"
    name = f"check_scan {top}"
    try:
        os.makedirs(args.work, exist_ok=True)
        if args.netlist is None:
            stage = args.slice_stage if args.level == "slice" else args.top_stage
            args.netlist = stage_views(args.level, stage, args.build, args.work, args.layout, args.timeout,
                                       parasitics=False)[0]
        if args.level == "top" and args.block is None:
            args.block = stage_views("slice", args.slice_stage, args.build, args.work, args.layout, args.timeout,
                                     parasitics=False)[0]
        print(f"{top}: {args.netlist}" + (f", slices: {args.block}" if args.level == "top" else ""))
        files = [cell_models(platform, args.work)]
        files += [os.path.join(REPO, "tb", "models", model) for model in MACRO_MODELS]

        # chains, counted from the netlists
        block_chains = {}
        if args.block:
            block = netlist.read_verilog(args.block).get("svr_slice")
            if block is None:
                raise netlist.ReadError(f"{args.block} has no module svr_slice")
            inner, _ = netlist.trace_chains(block, len(block.bits("scan_in")))
            broken = [chain["problem"] for chain in inner if chain["problem"]]
            if broken:
                raise netlist.ReadError(f"svr_slice chains are broken: {broken[0]}")
            block_chains["svr_slice"] = {index: (len(chain["flops"]), chain["inverters"])
                                            for index, chain in enumerate(inner)}
            files.append(physical_free_copy(args.block, os.path.join(args.work, "block.v")))
        module = netlist.read_verilog(args.netlist).get(top)
        if module is None:
            raise netlist.ReadError(f"{args.netlist} has no module {top}")
        if "scan_in" not in module.ports:
            raise netlist.ReadError(f"{top} has no scan_in port")
        files.append(physical_free_copy(args.netlist, os.path.join(args.work, "level.v")))
        chains, _ = netlist.trace_chains(module, len(module.bits("scan_in")), block_chains)

        scan_flops = [name for cell, name, _ in module.instances if netlist.SCAN_FLOP.match(cell)]
        on_chains = {flop for chain in chains for flop in chain["flops"] if "/" not in flop}
        off = [flop for flop in scan_flops if flop not in on_chains]
        report.item(not off and bool(scan_flops), "scan coverage",
                    f"{len(on_chains)} of {len(scan_flops)} scan flops of {top} on a chain"
                    + (f", off: {', '.join(off[:3])}" if off else ""), "every scan flop")
        for index, chain in enumerate(chains):
            if chain["problem"]:
                report.item(False, f"chain {index}", chain["problem"], f"scan_in[{index}] to scan_out[{index}]")
        traced = [chain for chain in chains if not chain["problem"]]
        if not traced:
            raise netlist.ReadError("no chain could be traced")

        # shift simulation of the traced chains
        bench = os.path.join(args.work, "scan_shift_tb.sv")
        write_bench(module, chains, bench)
        files.append(bench)
        file_list = os.path.join(args.work, "files.f")
        open(file_list, "w").write("\n".join(files) + "\n")
        command = shlex.split(args.simulate) + ["-f", file_list, "--top", "scan_shift_tb", "--seed", args.seed]
        log_path = os.path.join(args.work, "simulation.log")
        start = time.time()
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise netlist.ReadError(f"the simulation did not end in {args.timeout} s, see {log_path}")
            except OSError as error:
                raise netlist.ReadError(f"cannot start the simulator: {error}")
        log = open(log_path).read()
        if result.returncode != 0 or "SCAN DONE" not in log:
            tail = " | ".join(log.strip().splitlines()[-3:])
            raise netlist.ReadError(f"the simulation ended with exit {result.returncode}: {tail}")
        print(f"simulated {len(chains)} chains in {time.time() - start:.0f} s, log in {log_path}")

        results = {int(found[0]): tuple(map(int, found[1:]))
                   for found in re.findall(r"^CHAIN (\d+) shifts (\d+) mismatches (\d+) unknown (\d+)$", log, re.M)}
        for index, chain in enumerate(chains):
            if chain["problem"]:
                continue
            if index not in results:
                raise netlist.ReadError(f"the simulation gave no result for chain {index}")
            shifts, mismatches, unknowns = results[index]
            flops = len(chain["flops"])
            inverted = "inverted" if flops % 2 else "not inverted"
            through = f" through {', '.join(block for block, _, _ in chain['blocks'])}" if chain["blocks"] else ""
            report.item(mismatches == 0 and unknowns == 0, f"chain {index}",
                        f"{flops} flops{through}, {chain['inverters']} inverters in links, {inverted}; "
                        f"{mismatches} wrong and {unknowns} unknown of {len(PATTERN)} bits after {shifts} shifts",
                        "pattern out after exactly the flop count, inverted by its parity, no X")
    except (netlist.ReadError, CannotRun) as error:
        print(f"ERROR {error}")
        print(f"FAIL  {name}: could not run, {report.items} items checked before")
        return 1
    print(f"{'PASS' if not report.failed else 'FAIL'}  {name}: {report.items - report.failed} passed, "
          f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
