#!/usr/bin/env python3
"""Split the top's worst static drop into the shares of its grid layers."""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

# Each step of the path from a bump to a slice's M6 pins, and the layers that
# carry it. "below" is the cell rails and straps under M6 in the spine.
STEPS = [
    ("M9 strap", ["M9"]),
    ("V8", ["V8"]),
    ("M8 strap", ["M8"]),
    ("V7", ["V7"]),
    ("M7 strap", ["M7"]),
    ("V6", ["V6"]),
    ("M6 (slice pins)", ["M6"]),
    ("below M6", ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4", "V5"]),
]
NETS = ["VDD", "VSS"]


def tcl_value(text, name):
    match = re.search(r"^set ::so::%s (.*)$" % name, text, re.M)
    if not match:
        sys.exit("ir_breakdown: no '%s' in the sign-off run's script" % name)
    return match.group(1)


def write_data(ir_folder, path):
    """Copy powers, resistances and feed points of the sign-off run into one Tcl file."""
    feeds = []
    common = None
    for net in NETS:
        script = os.path.join(ir_folder, net + ".tcl")
        if not os.path.exists(script):
            sys.exit("ir_breakdown: missing " + script)
        text = open(script).read()
        feeds.append('%s %s' % (net, tcl_value(text, "sources")))
        if common is None:
            common = (tcl_value(text, "volts"), tcl_value(text, "ohms"), tcl_value(text, "watts"))
    with open(path, "w") as out:
        out.write("# written by scripts/ir_breakdown.py from %s\n" % ir_folder)
        out.write("set supply_volts %s\n" % common[0])
        out.write("set layer_ohms %s\n" % common[1])
        out.write("set cell_watts %s\n" % common[2])
        out.write("set feed_points [dict create %s]\n" % " ".join(feeds))


def worst(voltage_file, net, volts):
    """Largest drop (V) over all cells and over the slices, with the slice's name."""
    cells = 0.0
    slices = (0.0, "")
    with open(voltage_file) as source:
        for row in csv.DictReader(source):
            value = float(row["Voltage"])
            drop = volts - value if net == "VDD" else value
            cells = max(cells, drop)
            if row["Instance"].startswith("u_slice") and drop > slices[0]:
                slices = (drop, row["Instance"])
    return cells, slices


def run_case(args, net, name, layers):
    out = os.path.join(args.work, "%s.%s.csv" % (net, name.replace(" ", "_").replace("(", "").replace(")", "")))
    log = out.replace(".csv", ".log")
    env = dict(os.environ, IR_DATA=args.data, IR_NET=net, IR_IDEAL=" ".join(layers), IR_OUT=out)
    if args.def_file:
        env.update(IR_DEF=args.def_file, IR_LEFS=" ".join(args.lefs))
    else:
        env.update(IR_ODB=args.odb)
    with open(log, "w") as handle:
        result = subprocess.run(args.layout.split() + ["scripts/ir_breakdown.tcl"], env=env,
                                stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    if result.returncode != 0 or not os.path.exists(out):
        sys.exit("ir_breakdown: the %s run with %s ideal failed, see %s" % (net, name, log))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="ir folder of a sign-off run of the top")
    parser.add_argument("--odb", help="the database that run analysed")
    parser.add_argument("--def", dest="def_file", help="or a DEF of the layout, read with --lefs")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout", default="openroad -exit -no_init")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()
    if not args.odb and not args.def_file:
        parser.error("give --odb or --def")
    os.makedirs(args.work, exist_ok=True)
    args.data = os.path.join(args.work, "data.tcl")
    write_data(args.ir, args.data)

    cases = [(net, "base", ()) for net in NETS] + [(net, name, tuple(layers)) for net in NETS for name, layers in STEPS]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {case: pool.submit(run_case, args, *case) for case in cases}
        files = {case[:2]: future.result() for case, future in futures.items()}

    print("%-16s %22s %22s" % ("made ideal", "VDD slice drop (mV)", "VSS slice drop (mV)"))
    base = {}
    for net in NETS:
        base[net] = worst(files[(net, "base")], net, args.volts)
    print("%-16s %15.2f %-6s %15.2f %-6s" % ("nothing", base["VDD"][1][0] * 1e3, base["VDD"][1][1][2:],
                                              base["VSS"][1][0] * 1e3, base["VSS"][1][1][2:]))
    shares = {net: 0.0 for net in NETS}
    for name, layers in STEPS:
        line = "%-16s" % name
        for net in NETS:
            drop = worst(files[(net, name)], net, args.volts)[1][0]
            share = base[net][1][0] - drop
            shares[net] += share
            line += " %10.2f (-%5.2f)     " % (drop * 1e3, share * 1e3)
        print(line)
    print("%-16s %10.2f %21.2f" % ("sum of shares", shares["VDD"] * 1e3, shares["VSS"] * 1e3))
    for net in NETS:
        print("%s worst cell drop %.2f mV (%.2f%%), worst slice %s %.2f mV (%.2f%%)" % (
            net, base[net][0] * 1e3, base[net][0] / args.volts * 100, base[net][1][1],
            base[net][1][0] * 1e3, base[net][1][0] / args.volts * 100))


if __name__ == "__main__":
    main()
