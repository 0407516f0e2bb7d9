#!/bin/bash
# Standard-cell area of the slice by part, for stepping A, stepping B and
# optionally an earlier B patch, on synthesized netlists.
#
# Each design is synthesized twice with tools/synth.tcl: once as the flow
# does (flat, the total) and once with the lanes and the sequencer kept as
# modules, which splits the area by part. Flops and clock gates are counted by
# name inside the kept sequencer.
#
# Usage: tools/b_area_parts.sh OUT_DIR [EARLIER_B_PATCH]
# B's sources must be in build/b/src (make sources-b).
set -euo pipefail
out=$(realpath -m "$1")
earlier=${2:-}
repo=$(cd "$(dirname "$0")/.." && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
[ -d "$repo/build/b/src/rtl" ] || { echo "b_area_parts: build/b/src/rtl is missing; run make sources-b" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out"

designs="a:$repo/rtl"
if [ -n "$earlier" ]; then
  mkdir -p "$out/earlier"
  cp -r "$repo/rtl" "$repo/tb" "$out/earlier/"
  patch -d "$out/earlier" -p1 --batch --forward --quiet < "$earlier" \
    || { echo "b_area_parts: $earlier does not apply" >&2; exit 1; }
  designs="$designs earlier:$out/earlier/rtl"
fi
designs="$designs b:$repo/build/b/src/rtl"

sed 's/^read_rtl -top/set_keep_hierarchy svr_slice_lane svr_slice_sequencer\nread_rtl -top/' \
  "$repo/tools/synth.tcl" > "$out/synth_parts.tcl"
cmp -s "$out/synth_parts.tcl" "$repo/tools/synth.tcl" && { echo "b_area_parts: no read_rtl line to keep modules at" >&2; exit 1; }

names=""
for design in $designs; do
  name=${design%%:*}
  rtl=${design#*:}
  sources="$rtl/svr_pkg.sv $(ls "$rtl"/svr_slice*.sv | sort | tr '\n' ' ') $rtl/svr_clock_gate.sv $rtl/svr_reset_sync.sv $rtl/svr_bank_ram.sv $rtl/svr_vector_ram.sv"
  (cd "$repo" && gatesyn tools/synth.tcl slice "$out/$name/flat" $sources) > "$out/$name.flat.log" 2>&1 \
    || { echo "b_area_parts: flat synthesis of $name failed, see $out/$name.flat.log" >&2; exit 1; }
  (cd "$repo" && gatesyn "$out/synth_parts.tcl" slice "$out/$name/parts" $sources) > "$out/$name.parts.log" 2>&1 \
    || { echo "b_area_parts: synthesis of $name by parts failed, see $out/$name.parts.log" >&2; exit 1; }
  names="$names $name"
done

python3 - "$out" "$PLATFORM_DIR" $names <<'PYEOF'
import glob
import re
import sys

out, platform, names = sys.argv[1], sys.argv[2], sys.argv[3:]

# cell areas from the LEF outlines
area = {}
for lef in glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(platform + "/lef/fake*.lef"):
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            area[macro] = float(words[1]) * float(words[3])
if not area:
    sys.exit("b_area_parts: no cell outlines read")

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def modules(path):
    found = {}
    current = None
    for line in open(path):
        match = re.match(r"^module\s+(\S+?)\s*\(", line)
        if match:
            current = match.group(1)
            found[current] = []
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        match = instance.match(line)
        if current and match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            found[current].append((match.group(1), match.group(2).lstrip("\\")))
    return found


def cell_area(cells, macros=False):
    total = 0.0
    for cell, _ in cells:
        if cell.startswith("fakeram") and not macros:
            continue
        if cell in area:
            total += area[cell]
        elif cell.startswith("svr_"):
            continue
        else:
            sys.exit(f"b_area_parts: no outline for {cell}")
    return total


rows = {}
for name in names:
    flat = modules(f"{out}/{name}/flat/svr_slice.v")
    parts = modules(f"{out}/{name}/parts/svr_slice.v")
    if "svr_slice" not in flat or "svr_slice" not in parts:
        sys.exit(f"b_area_parts: no svr_slice module in the netlists of {name}")
    lanes = [cells for module, cells in parts.items() if module.startswith("svr_slice_lane")]
    sequencer = [cells for module, cells in parts.items() if module.startswith("svr_slice_sequencer")]
    if len(lanes) != 8 or len(sequencer) != 1:
        sys.exit(f"b_area_parts: {name} has {len(lanes)} lane and {len(sequencer)} sequencer modules")
    sequencer = sequencer[0]
    code = [c for c in sequencer if re.match(r"(code_q|g_code)", c[1])]
    bits = [c for c in sequencer if re.match(r"(entry_in_list_q|entry_list_q|in_list_q|list_q)\[?", c[1])]
    rest = [c for c in sequencer if c not in code and c not in bits]
    kept = sum(cell_area(cells) for cells in lanes) + cell_area(sequencer)
    rows[name] = {
        "code words, flops and clock gates": cell_area(code),
        "IN-list and list bits": cell_area(bits),
        "sequencer, other logic": cell_area(rest),
        "lanes (8), compares": sum(cell_area(cells) for cells in lanes),
        "rest of the slice": cell_area(parts["svr_slice"]),
        "total, modules kept": kept + cell_area(parts["svr_slice"]),
        "total, flat as the flow builds it": cell_area(flat["svr_slice"]),
        "code-word flops": float(sum(1 for c in code if not c[0].startswith("ICG"))),
    }

labels = list(rows[names[0]])
print("standard-cell area (um2) by part, synthesized netlists")
print(f"{'part':36}" + "".join(f"{name:>12}" for name in names) + "".join(f"{name + '-a':>12}" for name in names[1:]))
for label in labels:
    values = [rows[name][label] for name in names]
    digits = 0 if label == "code-word flops" else 1
    line = f"{label:36}" + "".join(f"{value:12.{digits}f}" for value in values)
    line += "".join(f"{value - values[0]:+12.{digits}f}" for value in values[1:])
    print(line)
PYEOF
