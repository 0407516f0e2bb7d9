#!/usr/bin/env python3
"""Picture of a top-level DEF with a set of cells marked, drawn by ImageMagick."""
import argparse
import os
import re
import subprocess
import sys
import tempfile


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    if not cells:
        sys.exit(f"eco_image: no placed components in {def_path}")
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--marked", required=True, help="file of instance names to mark")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, cells = components(args.def_path)
    marked = {line.strip().replace("\\", "") for line in open(args.marked) if line.strip()}
    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)

    def box(x, y, master, orient):
        width, tall = sizes.get(master, (0.2, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left = (x - die[0]) * scale
        top = height - (y - die[1] + tall) * scale
        return left, top, left + max(width * scale, 1), top + max(tall * scale, 1)

    blocks, logic, marks = [], [], []
    found = set()
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if name in marked:
            found.add(name)
            marks.append(box(x, y, master, orient))
        elif sizes.get(master, (0, 0))[0] > 20:
            blocks.append((box(x, y, master, orient), name))
        else:
            logic.append(box(x, y, master, orient))
    missing = marked - found
    if missing:
        sys.exit(f"eco_image: {len(missing)} marked cells not in the DEF, such as {sorted(missing)[0]}")

    draw = [f"viewbox 0 0 {args.width} {height}", f"fill white rectangle 0,0 {args.width},{height}",
            "fill #d8d8d8 stroke none"]
    draw += [f"rectangle {l:.1f},{t:.1f} {r:.1f},{b:.1f}" for l, t, r, b in logic]
    draw.append("fill none stroke #4060a0 stroke-width 2")
    draw += [f"rectangle {l:.1f},{t:.1f} {r:.1f},{b:.1f}" for (l, t, r, b), _ in blocks]
    draw.append("fill #e00000 stroke #e00000 stroke-width 1")
    draw += [f"rectangle {l - 1:.1f},{t - 1:.1f} {r + 1:.1f},{b + 1:.1f}" for l, t, r, b in marks]
    # The drawing goes through a scratch file, and the PNG is written without
    # date chunks, so that the same layout gives the same bytes.
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "picture.mvg")
        with open(script, "w") as handle:
            handle.write("\n".join(draw) + "\n")
        subprocess.run(["magick", f"mvg:{script}", "-define", "png:exclude-chunks=date,time", args.out], check=True)
    print(f"eco_image: {len(marks)} marked, {len(logic)} other cells, {len(blocks)} blocks, {args.out}")


if __name__ == "__main__":
    main()
