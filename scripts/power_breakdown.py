#!/usr/bin/env python3
"""Power of one sign-off run by kind and by unit, from its power and activity reports."""

import argparse
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|memory_(clock|hub|repeater|trunk|delay)|register_delay_|launch_delay)")
LEVEL = re.compile(r"^clkbuf_(leaf|\d+)_")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, cell, *values = fields
            rows[name] = (cell, [float(value) for value in values])
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("foreach "):
                break
            found = pattern.match(line.rstrip("\n"))
            if not found:
                fail(f"{path}:{number}: unparsed line")
            name = found.group(1).replace("\\", "")
            activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    """Cell instances with their pin-to-net map, from a flat Verilog netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
    for found in instance.finditer(text):
        master, name, body = found.groups()
        if master in {"module", "input", "output", "wire", "inout", "assign"}:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.strip()
        cells[name.lstrip("\\").strip()] = (master, pins)
    if not cells:
        fail(f"{path}: no cell instances")
    return cells


def unit_of_name(name, level):
    """Unit of a cell whose name keeps the RTL hierarchy, else None."""
    if level == "top":
        found = re.match(r"(u_\w+)", name)
        return found.group(1) if found else None
    if name.startswith("u_crossbar.g_bank"):
        return "bank macros"
    if name.startswith("u_vector.g_macro") and ".u_ram." in name:
        return "vector macros"
    if name.startswith("u_crossbar.read") or name.startswith("u_crossbar.g_half"):
        return "bank read path (stage R)"
    if name.startswith("u_crossbar."):
        return "crossbar (stage X)"
    if name.startswith("g_lane["):
        return "lanes (stage C)"
    found = re.match(r"u_(\w+?)\.", name)
    if found:
        return {
            "issue": "issue window",
            "vector": "vector path",
            "compactor": "compactor",
            "drain": "drain",
            "loader": "loader",
            "sequencer": "sequencer",
        }.get(found.group(1), found.group(1))
    if re.match(r"[a-z]\w*_q(\[|\$|$)", name):
        return "slice reset register"
    return None


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("svr_slice"):
        return "slice"
    if cell.startswith("ICG") or CLOCK_BUFFER.match(name):
        return "clock network"
    if SEQUENTIAL.match(cell):
        return "sequential"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input_buffer", "output", "load_slew", "input")):
        return "port buffers"
    if name.startswith(("rebuffer", "split", "remap", "wire")):
        return "repair buffers"
    return "combinational"


def clock_level(name, cell):
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("memory_", "register_delay_")):
        return "memory branch"
    found = LEVEL.match(name)
    if found:
        return "leaf buffers" if found.group(1) == "leaf" else f"level {found.group(1)}"
    return "other clock cells"


def attribute(cells, level):
    """Unit of every cell: its own name, else the first named cells in its fanout."""
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    units = {name: unit_of_name(name, level) for name in cells}
    for name in cells:
        if units[name] is not None:
            continue
        seen = {name}
        queue = deque([name])
        found = defaultdict(int)
        depth = 0
        while queue and not found and depth < 30:
            for _ in range(len(queue)):
                current = queue.popleft()
                for pin, net in cells[current][1].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        own = unit_of_name(load, level)
                        if own is not None:
                            found[own] += 1
                        else:
                            queue.append(load)
            depth += 1
        units[name] = max(found, key=found.get) if found else "ports and unassigned"
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (power/, activity/, layout/, report.json)")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--stated", type=float, default=None, help="stated macro power in mW that sign-off adds")
    parser.add_argument("--json", help="write the tables as JSON too")
    options = parser.parse_args()

    run = Path(options.run)
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{run}/report.json: no figure {key}")
    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    cells = read_netlist(run / "layout" / "final.v")
    missing = [name for name, (cell, values) in rows.items() if values[3] > 0 and name not in cells]
    if missing:
        fail(f"{len(missing)} powered instances not in the netlist, first {missing[0]}")
    unlisted = [name for name in cells if name not in rows]
    if unlisted:
        fail(f"{len(unlisted)} netlist instances have no power row, first {unlisted[0]}")
    units = attribute(cells, options.level)

    by_kind = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_clock = defaultdict(lambda: [0.0, 0])
    holding = defaultdict(lambda: [0, 0, 0.0])
    for name, (cell, values) in rows.items():
        if values[3] == 0.0 and not cell.startswith("svr_slice"):
            continue
        kind = kind_of(name, cell)
        unit = units.get(name, "ports and unassigned")
        if kind == "clock network":
            unit = "clock tree"
            level = clock_level(name, cell)
            by_clock[level][0] += values[3]
            by_clock[level][1] += 1
        if kind in ("hold buffers", "port buffers", "repair buffers") and options.level == "slice":
            unit = kind
        for index in range(4):
            by_kind[kind][index] += values[index] * 1e3
            by_unit[unit][index] += values[index] * 1e3
        if kind == "sequential":
            clock = activity.get(f"{name}.CLK")
            output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
            if clock is None or output is None:
                fail(f"{name}: no activity on its clock or output pin")
            entry = holding[unit]
            entry[0] += 1
            # A free-running clock pin with an output that changes on fewer
            # than one edge in a hundred: clocked while it holds.
            if clock[0] > 2.0e9 and output[0] < 0.01 * clock[0] / 2:
                entry[1] += 1
                entry[2] += values[3] * 1e3

    stated = 0.0
    if options.level == "slice":
        listed = sum(sum(values[:3]) for values in by_kind.values())
        stated = figures["power_mw"] - listed
        by_kind["stated macro power"] = [0.0, 0.0, 0.0, stated]
        by_unit["stated macro power"] = [0.0, 0.0, 0.0, stated]
        if options.stated is None:
            fail("a slice needs --stated, the macro power that sign-off adds")
        if abs(stated - options.stated) > 0.05:
            fail(f"stated macro power {stated:.2f} mW, expected {options.stated:.2f}")
    else:
        slice_power = figures["macro_power_mw"] - by_kind.get("macro", [0, 0, 0, 0])[3]
        by_kind["slices (their own runs)"] = [0.0, 0.0, 0.0, slice_power]
        by_unit["slices (their own runs)"] = [0.0, 0.0, 0.0, slice_power]
        by_kind.pop("slice", None)
        by_unit.pop("ports and unassigned", None) if by_unit.get("ports and unassigned", [0] * 4)[3] == 0 else None

    total = sum(values[3] for values in by_kind.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"rows add up to {total:.2f} mW against the run's {figures['power_mw']:.2f} mW")

    def table(title, data):
        print(f"{title:34s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
        for key, values in sorted(data.items(), key=lambda item: -item[1][3]):
            print(f"{key:34s} {values[0]:9.3f} {values[1]:9.3f} {values[2]:8.3f} {values[3]:8.3f} {100 * values[3] / total:5.1f}%")
        print(f"{'sum (mW)':34s} {sum(v[0] for v in data.values()):9.3f} {sum(v[1] for v in data.values()):9.3f} "
              f"{sum(v[2] for v in data.values()):8.3f} {sum(v[3] for v in data.values()):8.3f}")
        print()

    print(f"run {run}: power_mw {figures['power_mw']:.3f}, sign-off's groups: clock {figures['clock_power_mw']:.3f}, "
          f"sequential {figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
          f"macro {figures['macro_power_mw']:.3f} mW\n")
    table("kind (mW)", by_kind)
    table("unit (mW)", by_unit)
    print(f"{'clock network by level':34s} {'cells':>6s} {'mW':>8s}")
    for key, (power, count) in sorted(by_clock.items(), key=lambda item: -item[1][0]):
        print(f"{key:34s} {count:6d} {power * 1e3:8.3f}")
    print()
    print(f"{'registers clocked while holding':34s} {'flops':>6s} {'holding':>8s} {'their mW':>9s}")
    for key, (count, held, power) in sorted(holding.items(), key=lambda item: -item[1][2]):
        print(f"{key:34s} {count:6d} {held:8d} {power:9.3f}")
    if options.json:
        Path(options.json).write_text(json.dumps({
            "run": str(run), "power_mw": figures["power_mw"], "kind": by_kind, "unit": by_unit,
            "clock": {key: value[0] * 1e3 for key, value in by_clock.items()},
            "holding": holding}, indent=1))


if __name__ == "__main__":
    main()
