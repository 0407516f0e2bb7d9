#!/usr/bin/env python3
"""Compares two timing views of one block: the pins, the arcs and the largest change of any table value."""

import argparse
import re
import sys

GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*([^;]*);")
VALUES = re.compile(r"values\s*\(([^;]*)\)\s*;", re.S)


def read_view(path):
    """Maps (pin, related pin, timing type, table) to its numbers, and pin to direction."""
    text = open(path).read()
    arcs = {}
    pins = {}
    stack = []
    attributes = []
    position = 0
    while position < len(text):
        group = GROUP.match(text, position)
        if group:
            stack.append((group.group(1), group.group(2).strip().strip('"')))
            attributes.append({})
            position = group.end()
            continue
        values = VALUES.match(text, position)
        if values:
            numbers = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(1))]
            names = [name for kind, name in stack if kind == "pin"]
            timing = [index for index, (kind, _) in enumerate(stack) if kind == "timing"]
            if names and timing:
                found = attributes[timing[-1]]
                key = (names[-1], found.get("related_pin", ""), found.get("timing_type", ""),
                       found.get("timing_sense", ""), stack[-1][0])
                while key in arcs:
                    key = key + ("again",)
                arcs[key] = numbers
            position = values.end()
            continue
        attribute = ATTRIBUTE.match(text, position)
        if attribute:
            if attributes:
                attributes[-1][attribute.group(1)] = attribute.group(2).strip().strip('"')
            if attribute.group(1) == "direction" and stack and stack[-1][0] == "pin":
                pins[stack[-1][1]] = attribute.group(2).strip()
            position = attribute.end()
            continue
        if text[position] == "}":
            if stack:
                stack.pop()
                attributes.pop()
            position += 1
            continue
        position += 1
    return pins, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before_pins, before = read_view(args.before)
    after_pins, after = read_view(args.after)
    if not before or not after:
        sys.exit("compare_liberty: no timing tables read")
    problems = []
    if before_pins != after_pins:
        problems.append(f"pins differ: {sorted(set(before_pins.items()) ^ set(after_pins.items()))[:10]}")
    if set(before) != set(after):
        problems.append(f"arcs differ: {sorted(set(before) ^ set(after))[:10]}")
    # The view writer picks each table's grid from the block's own slews and
    # loads, so a table whose grid changed is counted, not compared.
    worst = (0.0, None)
    regridded = 0
    for key in set(before) & set(after):
        if len(before[key]) != len(after[key]):
            regridded += 1
            continue
        for old, new in zip(before[key], after[key]):
            if abs(new - old) > worst[0]:
                worst = (abs(new - old), key)
    print(f"{len(before_pins)} pins, {len(before)} tables in both views, {regridded} on another grid; "
          f"largest change {worst[0]:.3f} at {worst[1]}")
    for problem in problems:
        print(f"FAIL  {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
