#!/usr/bin/env python3
"""Holds a placed slice DEF to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION_BOUNDS = (42.0, 47.0)
ASPECT_BOUNDS = (1.4, 1.6)
KEEP_OUT_DEPTH = 1.0
MAX_ROUTING_LAYER = 6
CHAINS = 8
CHAIN_SPREAD = 0.10
BANK_MASTER = "fakeram_256x64"
VECTOR_MASTER = "fakeram7_64x256"

# The registers of svr_reset_sync sample an asynchronous pin and stay plain
# flops, so they are the only ones allowed off the chains.
SYNCHRONIZER = re.compile(r"(^|[./])stage[12]_q\b")

# DEF orientation names of the usual rotations
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class ReadError(Exception):
    pass


# LEF

def read_lef(paths):
    """Returns macros and sites as {name: {class, width, height, pins: {name: {direction, use, rects}}}}."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error}")
        macro = pin = None
        in_port = in_properties = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if key in ("MACRO", "SITE") and macro is None:
                macro = {"class": "SITE" if key == "SITE" else None, "width": None, "height": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                if macro["width"] is None or macro["class"] is None:
                    raise ReadError(f"{path}:{number}: macro {words[1]} has no SIZE or CLASS")
                macro = None
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE" and pin is None:
                try:
                    macro["width"], macro["height"] = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise ReadError(f"{path}:{number}: cannot parse {line.strip()}")
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "PORT":
                in_port = True
            elif pin is not None and in_port and key == "RECT":
                try:
                    pin["rects"].append(tuple(float(w) for w in words[1:5]))
                except ValueError:
                    raise ReadError(f"{path}:{number}: cannot parse {line.strip()}")
            elif pin is not None and key == "END":
                if in_port:
                    in_port = False
                else:
                    pin = None
    return macros


# Liberty

def read_sequential(paths):
    """Returns {cell: {clock, kind}} for flops and clock gates."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error}")
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        if not starts:
            raise ReadError(f"{path}: no cell found")
        for index, match in enumerate(starts):
            body = text[match.end(): starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            name = match.group(1)
            if re.search(r"clock_gating_integrated_cell", body):
                clock = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*clock_gate_clock_pin\s*:\s*true", body)
                cells[name] = {"kind": "gate", "clock": clock.group(1) if clock else "CLK"}
            elif re.search(r"\bff\s*\(", body):
                clocked = re.search(r"clocked_on\s*:\s*\"!?(\w+)\"", body)
                if not clocked:
                    raise ReadError(f"{path}: flop {name} has no clocked_on")
                cells[name] = {"kind": "flop", "clock": clocked.group(1)}
    return cells


# DEF

def transform(rect, orient, width, height, x, y):
    """Places a rectangle given in the cell's own frame."""
    x1, y1, x2, y2 = rect
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "FW":
            qx, qy = py, px
        elif orient == "FE":
            qx, qy = height - py, width - px
        else:
            raise ReadError(f"unknown orientation {orient}")
        corners.append((x + qx, y + qy))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def statements(words, section):
    """Splits a section's words into statements that start with '-'."""
    result = []
    current = None
    for word in words:
        if word == ";":
            if current is None:
                raise ReadError(f"{section}: ';' outside a statement")
            result.append(current)
            current = None
        elif current is None:
            if word != "-":
                raise ReadError(f"{section}: statement starts with {word!r}")
            current = []
        else:
            current.append(word)
    if current is not None:
        raise ReadError(f"{section}: last statement has no ';'")
    return result


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise ValueError("point")
    return int(words[index + 1]), int(words[index + 2])


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "die": None, "units": None}
    skipped = {"VIAS", "SPECIALNETS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
               "FILLS", "STYLES", "SCANCHAINS"}
    sections = {"COMPONENTS", "PINS", "BLOCKAGES", "NETS"}
    simple = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID",
              "HISTORY"}
    lines = text.split("\n")
    index = 0
    found = set()
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        words = line.replace(";", " ; ").split()
        key = words[0]
        if key == "END" and words[1:2] == ["DESIGN"]:
            found.add("END DESIGN")
            break
        if key in skipped or key in sections:
            end = f"END {key}"
            body = []
            while index < len(lines) and lines[index].strip() != end:
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise ReadError(f"{path}: {key} has no {end}")
            index += 1
            if key in sections:
                found.add(key)
                try:
                    count = int(words[1])
                except (IndexError, ValueError):
                    raise ReadError(f"{path}: cannot parse {line}")
                items = statements(" ".join(body).replace(";", " ; ").split(), key)
                if len(items) != count:
                    raise ReadError(f"{path}: {key} announces {count} and holds {len(items)}")
                for item in items:
                    try:
                        READERS[key](design, item)
                    except (ValueError, IndexError):
                        raise ReadError(f"{path}: cannot parse {key} entry {' '.join(item[:12])}")
            continue
        if key in simple:
            continue
        try:
            if key == "UNITS":
                design["units"] = int(words[3])
            elif key == "DIEAREA":
                (x1, y1), (x2, y2) = point(words, 1), point(words, 5)
                design["die"] = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif key == "ROW":
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
            else:
                raise ReadError(f"{path}: unknown statement {line[:60]}")
        except (ValueError, IndexError):
            raise ReadError(f"{path}: cannot parse {line[:60]}")
    for needed in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "END DESIGN"):
        if needed not in found:
            raise ReadError(f"{path}: no {needed}")
    if design["die"] is None or design["units"] is None or not design["rows"]:
        raise ReadError(f"{path}: no DIEAREA, UNITS or ROW")
    return design


def read_component(design, words):
    name, master = words[0], words[1]
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ValueError(words[index])
        option = words[index + 1]
        if option in ("PLACED", "FIXED", "COVER"):
            component["status"] = option
            component["x"], component["y"] = point(words, index + 2)
            component["orient"] = words[index + 6]
            index += 7
        elif option == "UNPLACED":
            index += 2
        else:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
    design["components"][name] = component


def read_pin(design, words):
    name = words[0]
    pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 1
    while index < len(words):
        if words[index] != "+":
            raise ValueError(words[index])
        option = words[index + 1]
        if option == "NET":
            pin["net"] = words[index + 2]
            index += 3
        elif option == "DIRECTION":
            pin["direction"] = words[index + 2]
            index += 3
        elif option == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif option == "SPECIAL":
            index += 2
        elif option == "PORT":
            port = {"rects": [], "status": None, "x": None, "y": None, "orient": None}
            pin["ports"].append(port)
            index += 2
        elif option == "LAYER":
            if port is None:
                port = {"rects": [], "status": None, "x": None, "y": None, "orient": None}
                pin["ports"].append(port)
            (x1, y1), (x2, y2) = point(words, index + 3), point(words, index + 7)
            port["rects"].append((x1, y1, x2, y2))
            index += 11
        elif option in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise ValueError("placement before shape")
            port["status"] = option
            port["x"], port["y"] = point(words, index + 2)
            port["orient"] = words[index + 6]
            index += 7
        else:
            raise ValueError(option)
    design["pins"][name] = pin


def read_blockage(design, words):
    kind = words[0]
    blockage = {"kind": kind, "soft": False, "rects": []}
    index = 1
    while index < len(words):
        word = words[index]
        if word == "RECT":
            (x1, y1), (x2, y2) = point(words, index + 1), point(words, index + 5)
            blockage["rects"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 9
        elif word == "+":
            option = words[index + 1]
            if option in ("SOFT", "PARTIAL"):
                blockage["soft"] = True
            index += 2
            while index < len(words) and words[index] not in ("+", "RECT"):
                index += 1
        else:
            index += 1
    if not blockage["rects"]:
        raise ValueError("blockage without RECT")
    design["blockages"].append(blockage)


def read_net(design, words):
    name = words[0]
    connections = []
    index = 1
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        if words[index + 3] != ")":
            raise ValueError("connection")
        index += 4
    design["nets"][name] = connections


READERS = {"COMPONENTS": read_component, "PINS": read_pin, "BLOCKAGES": read_blockage, "NETS": read_net}


# flow scripts and SDC

def read_routing_layers(paths):
    settings = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error}")
        for line in text.splitlines():
            if not re.match(r"\s*set_routing_layers\b", line):
                continue
            found = dict(re.findall(r"-(signal|clock)\s+(M\d+-M\d+)", line))
            if "signal" not in found or "clock" not in found:
                raise ReadError(f"{path}: cannot parse {line.strip()}")
            settings.append((path, found["signal"], found["clock"]))
    if not settings:
        raise ReadError("no set_routing_layers in " + " ".join(paths))
    return settings


def read_clock_ports(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    ports = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", text, re.M)
    if not ports:
        raise ReadError(f"{path}: no create_clock on a port")
    return set(ports)


# checks

class Report:
    def __init__(self):
        self.failed = 0
        self.items = 0

    def item(self, ok, name, figure, bound):
        self.items += 1
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure} (bound: {bound})")


def core_area(design, macros):
    xs, ys, tops, rights = [], [], [], []
    for row in design["rows"]:
        site = macros.get(row["site"])
        height = site["height"] if site else None
        if height is None:
            raise ReadError(f"site {row['site']} not found in the LEF")
        xs.append(row["x"])
        ys.append(row["y"])
        rights.append(row["x"] + row["count"] * row["step"])
        tops.append(row["y"] + round(height * design["units"]))
    return (min(xs), min(ys), max(rights), max(tops))


def placed_box(design, macros, name):
    component = design["components"][name]
    master = macros[component["master"]]
    units = design["units"]
    width, height = round(master["width"] * units), round(master["height"] * units)
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(design, macros, name):
    """Which side of the placed macro holds its signal pins: left, right, bottom, top or mixed."""
    component = design["components"][name]
    master = macros[component["master"]]
    units = design["units"]
    width, height = round(master["width"] * units), round(master["height"] * units)
    box = placed_box(design, macros, name)
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for rect in pin["rects"]:
            scaled = tuple(round(value * units) for value in rect)
            x1, y1, x2, y2 = transform(scaled, component["orient"], width, height, box[0], box[1])
            if x1 == box[0]:
                sides.add("left")
            elif x2 == box[2]:
                sides.add("right")
            elif y1 == box[1]:
                sides.add("bottom")
            elif y2 == box[3]:
                sides.add("top")
            else:
                sides.add("inside")
    return sides.pop() if len(sides) == 1 else "mixed"


def check_area(report, design, macros, core):
    units = design["units"]
    cells = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise ReadError(f"cell {component['master']} of {name} not found in the LEF")
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            box = placed_box(design, macros, name)
            overlap_x = max(0, min(box[2], core[2]) - max(box[0], core[0]))
            overlap_y = max(0, min(box[3], core[3]) - max(box[1], core[1]))
            macro_area += overlap_x * overlap_y / units ** 2
        elif master["class"] in ("CORE WELLTAP", "CORE SPACER") or master["class"].startswith("ENDCAP"):
            continue
        else:
            cells += area
    core_um2 = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    utilization = 100 * cells / (core_um2 - macro_area)
    low, high = UTILIZATION_BOUNDS
    report.item(low <= utilization <= high, "utilization",
                f"{utilization:.1f}% ({cells:.0f} um2 of cells over {core_um2:.0f} um2 core less "
                f"{macro_area:.0f} um2 macros)", f"{low:.0f} to {high:.0f}%")


def check_outline(report, design, core):
    units = design["units"]
    die = design["die"]
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    core_width, core_height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    inside = die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3]
    report.item(inside, "die and core",
                f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um",
                "core inside the die")
    ratio = die_height / die_width
    low, high = ASPECT_BOUNDS
    report.item(low <= ratio <= high, "aspect ratio", f"{ratio:.2f} (depth over width)",
                f"{low} to {high}, the long side deep")


def check_pins(report, design):
    die = design["die"]
    total = 0
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        total += 1
        ok = bool(pin["ports"])
        for port in pin["ports"]:
            if port["status"] not in ("PLACED", "FIXED", "COVER") or not port["rects"]:
                ok = False
                continue
            for rect in port["rects"]:
                x1, y1, x2, y2 = transform(rect, port["orient"], 0, 0, port["x"], port["y"])
                if y1 != die[1] or x1 < die[0] or x2 > die[2]:
                    ok = False
        if not ok:
            wrong.append(name)
    figure = f"{total - len(wrong)} of {total} signal and clock pins"
    if wrong:
        figure += f", off it: {', '.join(wrong[:5])}"
    report.item(total > 0 and not wrong, "pins on the bottom edge", figure, "all")


def macros_of(design, master):
    return sorted(name for name, component in design["components"].items() if component["master"] == master)


def facing(design, macros, left, right):
    """True when the left macro's pins face right and the right one's face left across a gap."""
    left_box, right_box = placed_box(design, macros, left), placed_box(design, macros, right)
    return (pin_edge(design, macros, left) == "right" and pin_edge(design, macros, right) == "left"
            and left_box[2] < right_box[0])


def check_banks(report, design, macros, core):
    banks = macros_of(design, BANK_MASTER)
    middle = (core[1] + core[3]) / 2
    problems = []
    if len(banks) != 8:
        problems.append(f"{len(banks)} banks")
    boxes = {name: placed_box(design, macros, name) for name in banks}
    rows = sorted({box[1] for box in boxes.values()})
    columns = sorted({box[0] for box in boxes.values()})
    if len(rows) != 2 or len(columns) != 4:
        problems.append(f"{len(rows)} rows and {len(columns)} columns")
    # Two rows of banks are deeper than half the core, so the centres decide.
    if any(box[1] + box[3] < 2 * middle for box in boxes.values()):
        problems.append("a bank centre in the near half")
    orients = []
    for column in columns:
        members = [name for name in banks if boxes[name][0] == column]
        names = {ORIENT_NAMES.get(design["components"][name]["orient"], "?") for name in members}
        orients.append(names.pop() if len(names) == 1 else "mixed")
    if orients != ["MY", "R0", "MY", "R0"]:
        problems.append("column orientations wrong")
    if not problems:
        for row in rows:
            members = sorted((boxes[name][0], name) for name in banks if boxes[name][1] == row)
            for pair in (members[0:2], members[2:4]):
                if not facing(design, macros, pair[0][1], pair[1][1]):
                    problems.append(f"{pair[0][1]} and {pair[1][1]} do not face each other")
    figure = (f"{len(banks)} banks, {len(rows)} rows of {len(columns)} columns, "
              f"columns {' '.join(orients)}")
    if problems:
        figure += "; " + "; ".join(problems)
    report.item(not problems, "bank array", figure,
                "8 in two rows of four, centres in the far half, MY R0 MY R0, pins facing the pair's channel")


def check_vectors(report, design, macros, core):
    vectors = macros_of(design, VECTOR_MASTER)
    middle = (core[1] + core[3]) / 2
    problems = []
    orients = []
    if len(vectors) != 2:
        problems.append(f"{len(vectors)} vector macros")
    else:
        left, right = sorted(vectors, key=lambda name: placed_box(design, macros, name)[0])
        orients = [ORIENT_NAMES.get(design["components"][name]["orient"], "?") for name in (left, right)]
        boxes = [placed_box(design, macros, name) for name in vectors]
        banks = [placed_box(design, macros, name) for name in macros_of(design, BANK_MASTER)]
        if any(box[1] + box[3] > 2 * middle for box in boxes):
            problems.append("a vector macro centre in the far half")
        if banks and max(box[3] for box in boxes) > min(box[1] for box in banks):
            problems.append("a vector macro reaches above the lowest bank")
        if orients != ["MY", "R0"]:
            problems.append("orientations wrong")
        elif not facing(design, macros, left, right):
            problems.append("pins do not face each other")
    figure = f"{len(vectors)} vector macros, left and right {' '.join(orients)}"
    if problems:
        figure += "; " + "; ".join(problems)
    report.item(not problems, "vector macros", figure, "2 below the banks, centres in the near half, MY left, R0 right, pins facing")


def check_keep_outs(report, design, macros):
    units = design["units"]
    blocked = [rect for blockage in design["blockages"]
               if blockage["kind"] == "PLACEMENT" and not blockage["soft"] for rect in blockage["rects"]]
    names = macros_of(design, BANK_MASTER) + macros_of(design, VECTOR_MASTER)
    missing = []
    depths = []
    for name in names:
        box = placed_box(design, macros, name)
        side = pin_edge(design, macros, name)
        best = 0
        for x1, y1, x2, y2 in blocked:
            if side in ("left", "right"):
                covers = y1 <= box[1] and y2 >= box[3]
                depth = (box[0] - x1 if x2 >= box[0] else 0) if side == "left" else (x2 - box[2] if x1 <= box[2] else 0)
            elif side in ("bottom", "top"):
                covers = x1 <= box[0] and x2 >= box[2]
                depth = (box[1] - y1 if y2 >= box[1] else 0) if side == "bottom" else (y2 - box[3] if y1 <= box[3] else 0)
            else:
                covers, depth = False, 0
            if covers:
                best = max(best, depth)
        depths.append(best / units)
        if best / units < KEEP_OUT_DEPTH:
            missing.append(name)
    figure = f"{len(names) - len(missing)} of {len(names)} pin edges"
    if depths:
        figure += f", least depth {min(depths):.2f} um"
    if missing:
        figure += f", missing at {', '.join(missing[:4])}"
    report.item(bool(names) and not missing, "keep-outs", figure,
                f"a placement blockage of {KEEP_OUT_DEPTH} um or more along every macro pin edge")


def check_macro_status(report, design, macros, core):
    names = [name for name, component in design["components"].items()
             if macros[component["master"]]["class"].startswith("BLOCK")]
    wrong = []
    for name in names:
        box = placed_box(design, macros, name) if design["components"][name]["x"] is not None else None
        status = design["components"][name]["status"]
        if status not in ("FIXED", "FIRM") or box is None or not (
                core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
            wrong.append(f"{name} {status}")
    figure = f"{len(names) - len(wrong)} of {len(names)} macros"
    if wrong:
        figure += f", not so: {', '.join(wrong[:4])}"
    report.item(len(names) == 10 and not wrong, "macros placed", figure, "10, FIRM or FIXED, inside the core")


def check_layers(report, settings):
    tops = []
    for path, signal, clock in settings:
        for layers in (signal, clock):
            tops.append(int(layers.split("-")[1][1:]))
    figure = "; ".join(f"{os.path.relpath(path, REPO)} -signal {signal} -clock {clock}"
                       for path, signal, clock in settings)
    report.item(max(tops) <= MAX_ROUTING_LAYER, "routing layers", figure, f"at most M{MAX_ROUTING_LAYER}")


def connections_of(design):
    pin_net = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            else:
                pin_net[(inst, pin)] = net
    return pin_net, port_net


def trace_chains(design, macros, sequential):
    """Follows chain i from scan_in[i] through the SI pins of scan flops."""
    components = design["components"]
    pin_net, port_net = connections_of(design)

    def is_scan_flop(inst):
        master = components[inst]["master"]
        return (sequential.get(master, {}).get("kind") == "flop"
                and "SI" in macros[master]["pins"] and "SE" in macros[master]["pins"])

    chains = []
    problems = []
    on_chain = set()
    for index in range(CHAINS):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        net = port_net.get(start)
        members = []
        reason = None
        if net is None:
            reason = f"{start} has no net"
        while reason is None:
            sinks = [inst for inst, pin in design["nets"][net] if inst != "PIN" and pin == "SI" and is_scan_flop(inst)]
            ports = [pin for inst, pin in design["nets"][net] if inst == "PIN" and pin.startswith("scan_out")]
            if ports and sinks:
                reason = f"net {net} reaches both {ports[0]} and {sinks[0]}"
            elif ports:
                if ports != [end]:
                    reason = f"ends at {', '.join(ports)}"
                break
            elif len(sinks) != 1:
                reason = f"net {net} feeds {len(sinks)} scan inputs and no scan output"
            elif sinks[0] in on_chain:
                reason = f"{sinks[0]} is reached twice"
            else:
                flop = sinks[0]
                members.append(flop)
                on_chain.add(flop)
                outputs = [pin for pin, lef_pin in macros[components[flop]["master"]]["pins"].items()
                           if lef_pin["direction"] == "OUTPUT" and (flop, pin) in pin_net]
                nexts = [pin_net[(flop, pin)] for pin in outputs
                         if any(p == "SI" or i == "PIN" for i, p in design["nets"][pin_net[(flop, pin)]])]
                if len(nexts) != 1:
                    reason = f"{flop} continues on {len(nexts)} nets"
                else:
                    net = nexts[0]
        if reason:
            problems.append(f"chain {index} after {len(members)} flops: {reason}")
        chains.append(members)
    return chains, problems, on_chain


def check_chains(report, design, macros, sequential, clock_ports):
    components = design["components"]
    pin_net, _ = connections_of(design)

    # clock root of a net, through buffers, inverters and clock gates
    roots = {}

    def root_of(net, depth=0):
        if net in roots:
            return roots[net]
        if depth > 50:
            return f"loop at {net}"
        root = f"undriven {net}"
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    root = pin
                continue
            master = macros[components[inst]["master"]]
            if master["pins"].get(pin, {}).get("direction") != "OUTPUT":
                continue
            inputs = [name for name, lef_pin in master["pins"].items()
                      if lef_pin["direction"] == "INPUT" and lef_pin["use"] not in ("POWER", "GROUND")]
            cell = sequential.get(components[inst]["master"])
            if cell and cell["kind"] == "gate":
                source = pin_net.get((inst, cell["clock"]))
            elif len(inputs) == 1 and not cell:
                source = pin_net.get((inst, inputs[0]))
            else:
                source = None
            root = root_of(source, depth + 1) if source else f"{inst}/{pin}"
        roots[net] = root
        return root

    chains, problems, on_chain = trace_chains(design, macros, sequential)
    complete = [index for index in range(CHAINS) if not any(p.startswith(f"chain {index} ") for p in problems)]
    figure = f"{len(complete)} of {CHAINS} chains from scan_in[i] through scan flops to scan_out[i]"
    if problems:
        figure += "; " + "; ".join(problems[:3])
    report.item(len(complete) == CHAINS, "scan chains", figure, f"{CHAINS}, each whole")

    flops = [name for name, component in components.items()
             if sequential.get(component["master"], {}).get("kind") == "flop"]
    exempt = [name for name in flops if SYNCHRONIZER.search(name.replace("\\", ""))]
    off = [name for name in flops if name not in on_chain and name not in exempt]
    figure = f"{len(flops) - len(exempt) - len(off)} of {len(flops) - len(exempt)} flops on a chain, " \
             f"{len(exempt)} synchronizer flops left off"
    if off:
        figure += f"; off the chains: {', '.join(off[:3])}"
    report.item(bool(flops) and not off, "scan coverage", figure, "every flop but the synchronizers")

    mixed = []
    seen = set()
    for index, members in enumerate(chains):
        clocks = set()
        for flop in members:
            net = pin_net.get((flop, sequential[components[flop]["master"]]["clock"]))
            clocks.add(root_of(net) if net else "unconnected")
        seen |= clocks
        if len(clocks) > 1 or not clocks <= clock_ports:
            mixed.append(f"chain {index} on {', '.join(sorted(clocks)[:3])}")
    figure = f"{CHAINS - len(mixed)} of {CHAINS} chains on one clock ({', '.join(sorted(seen)[:4])})"
    if mixed:
        figure = f"{CHAINS - len(mixed)} of {CHAINS} chains on one clock; " + "; ".join(mixed[:3])
    report.item(not mixed and all(chains), "chain clocks", figure, "one clock port of the SDC per chain")

    lengths = [len(members) for members in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report.item(min(lengths) > 0 and spread <= CHAIN_SPREAD, "chain lengths",
                f"{min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%",
                f"within {100 * CHAIN_SPREAD:.0f}% of each other")


def main():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="DEF of the placed slice")
    parser.add_argument("--lef", nargs="+", default=[
        f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef", f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        f"{platform}/lef/{BANK_MASTER}.lef", f"{platform}/lef/{VECTOR_MASTER}.lef"])
    parser.add_argument("--liberty", nargs="+", default=sorted(
        glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib")
        + glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_*.lib")))
    parser.add_argument("--flow-scripts", nargs="+", default=[
        os.path.join(REPO, "flow/slice/setup.tcl"), os.path.join(REPO, "flow/slice/floorplan.tcl")])
    parser.add_argument("--sdc", default=os.path.join(REPO, "constraints/slice_func.sdc"))
    args = parser.parse_args()

    report = Report()
    try:
        if not args.liberty:
            raise ReadError(f"no sequential Liberty files under {platform}")
        macros = read_lef(args.lef)
        sequential = read_sequential(args.liberty)
        settings = read_routing_layers(args.flow_scripts)
        clock_ports = read_clock_ports(args.sdc)
        design = read_def(args.def_file)
        core = core_area(design, macros)
        check_area(report, design, macros, core)
        check_outline(report, design, core)
        check_pins(report, design)
        check_banks(report, design, macros, core)
        check_vectors(report, design, macros, core)
        check_keep_outs(report, design, macros)
        check_macro_status(report, design, macros, core)
        check_layers(report, settings)
        check_chains(report, design, macros, sequential, clock_ports)
    except ReadError as error:
        print(f"ERROR {error}")
        print(f"check_floorplan: {args.def_file} could not be read, {report.items} items checked before")
        return 1
    except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"ERROR unexpected content: {type(error).__name__} {error}")
        print(f"check_floorplan: {args.def_file} could not be checked, {report.items} items checked before")
        return 1
    print(f"check_floorplan: {report.items - report.failed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
