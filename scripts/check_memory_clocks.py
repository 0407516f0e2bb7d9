#!/usr/bin/env python3
"""Each memory's clock pin against its enable, on a sign-off run's workload activity."""

import argparse
import re
import sys
from pathlib import Path

# A memory pin rises on every enabled edge and on no other, so its rising
# edges per second equal the clock rate times the share of cycles with the
# enable high. The share comes from the enable's time high, which is the
# share of cycles, since the enable changes just after an edge.
MEMORY = re.compile(r"^(.*\.u_macro)\.(clk|ce_in)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run")
    parser.add_argument("--clock-mhz", type=float, default=1125.0)
    parser.add_argument("--memories", type=int, default=10, help="memories the run must hold")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent of the clock rate")
    args = parser.parse_args()

    path = Path(args.activity)
    if not path.exists():
        print(f"FAIL  memory clocks: {path} does not exist")
        return 1
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("foreach "):
            break
        found = pattern.match(line)
        if not found:
            print(f"FAIL  memory clocks: {path}:{number}: unparsed line")
            return 1
        name = found.group(1).replace("\\", "")
        memory = MEMORY.match(name)
        if memory:
            pins.setdefault(memory.group(1), {})[memory.group(2)] = (float(found.group(2)), float(found.group(3)))

    clock = args.clock_mhz * 1e6
    failed = 0
    if len(pins) != args.memories:
        print(f"FAIL  memory clocks: {len(pins)} memories in the activity, expected {args.memories}")
        failed += 1
    for memory, pin in sorted(pins.items()):
        if "clk" not in pin or "ce_in" not in pin:
            print(f"FAIL  {memory}: no activity on clk or ce_in")
            failed += 1
            continue
        edges = pin["clk"][0] / 2
        enabled = pin["ce_in"][1] * clock
        error = 100 * (edges - enabled) / clock
        ok = abs(error) <= args.tolerance
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {memory}: {edges / 1e6:.1f} M clock edges/s, enable high in "
              f"{100 * pin['ce_in'][1]:.1f}% of cycles ({enabled / 1e6:.1f} M/s), {error:+.2f}% of the clock "
              f"(bound: within {args.tolerance:.1f}%)")
    print(f"{'PASS' if not failed else 'FAIL'}  memory clocks: {len(pins) - failed if len(pins) >= failed else 0} "
          f"of {len(pins)} memories clocked on their enabled cycles only")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
