#!/bin/bash
# Area trials of stepping B's slice, judged at placement.
#
# B's slice fills 49.1% of A's frozen core at placement against its 48%
# bound. Each trial takes B's sources through synthesis, scan swap, placement,
# scan stitch and electrical repair in a scratch copy of the flow, changed as
# named below, and prints the utilization as the size check defines it (cell
# area without taps over the core outside the macros) and the setup slack at
# placement. None of them is part of the flow.
#
#   base      the flow as committed (49.1% on release 1.0's sources)
#   high      synthesis at effort high (gatesyn: synthesize -effort high)
#   plain     the 256 code-word flops left out of the scan swap, as plain flops
#   merge     synthesis free to merge equal and constant registers
#             (without set_register_policy keep and set_keep_registers)
#   combined  plain and merge together
#
# Usage: tools/b_area_trials.sh OUT_DIR [TRIAL..]; B's sources must be in
# build/b/src (make sources-b). Each trial takes about two minutes.
set -euo pipefail
out=$(realpath -m "$1")
shift
trials=${*:-base high plain merge combined}
repo=$(cd "$(dirname "$0")/.." && pwd)
rtl=$repo/build/b/src/rtl
[ -d "$rtl" ] || { echo "b_area_trials: $rtl is missing; run make sources-b" >&2; exit 1; }
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"

for trial in $trials; do
  work=$out/$trial
  rm -rf "$work"
  mkdir -p "$work/flow"
  # scratch copy of the flow, without the build folder
  (cd "$repo" && tar cf - Makefile flow tools constraints scripts signoff) | (cd "$work/flow" && tar xf -)
  synth=$work/flow/tools/synth.tcl
  swap=$work/flow/flow/slice/scan_swap.tcl
  case $trial in
    base) ;;
    high) sed -i 's/^synthesize -stages/synthesize -effort high -stages/' "$synth" ;;
    plain) sed -i 's/^  if {\[string match \$synchronizer \$name\]} {/  if {[string match $synchronizer $name] || [string match {u_sequencer.code_q*} $name]} {/' "$swap" ;;
    merge) sed -i '/^set_register_policy keep$/d; /^set_keep_registers$/d' "$synth" ;;
    combined)
      sed -i 's/^  if {\[string match \$synchronizer \$name\]} {/  if {[string match $synchronizer $name] || [string match {u_sequencer.code_q*} $name]} {/' "$swap"
      sed -i '/^set_register_policy keep$/d; /^set_keep_registers$/d' "$synth" ;;
    *) echo "b_area_trials: unknown trial $trial" >&2; exit 1 ;;
  esac
  if cmp -s "$synth" "$repo/tools/synth.tcl" && cmp -s "$swap" "$repo/flow/slice/scan_swap.tcl" && [ "$trial" != base ]; then
    echo "b_area_trials: trial $trial changed nothing" >&2
    exit 1
  fi
  (cd "$work/flow" && make --no-print-directory place-slice RTL_DIR="$rtl" SLICE_BUILD="$work/slice") > "$work/make.log" 2>&1 \
    || { echo "b_area_trials: $trial failed, see $work/make.log" >&2; exit 1; }
  (cd "$work/flow" && SIZE_TASK=cells SIZE_DATABASE="$work/slice/detail_place.odb" SIZE_OUT="$work/placed.txt" SIZE_THREADS=4 \
    laypnr -exit scripts/size_mix.tcl) > "$work/size.log" 2>&1 \
    || { echo "b_area_trials: the cell count of $trial failed, see $work/size.log" >&2; exit 1; }
  python3 - "$trial" "$work/placed.txt" "$work/slice/reports/detail_place.summary.rpt" <<'EOF'
import re
import sys

trial, placed, summary = sys.argv[1:]
core, kinds = None, {}
for line in open(placed):
    words = line.split()
    if words[0] == "CORE":
        core = float(words[1])
    elif words[0] == "KIND":
        kinds[words[1]] = (int(words[2]), float(words[3]))
    else:
        sys.exit(f"b_area_trials: cannot read {line!r} in {placed}")
kept = ("logic", "repair", "hold", "clock_tree", "flop", "clock_gate")
if core is None or any(kind not in kinds for kind in kept + ("macro",)):
    sys.exit(f"b_area_trials: {placed} lacks the core or a cell kind")
cells = sum(kinds[kind][0] for kind in kept)
area = sum(kinds[kind][1] for kind in kept)
slack = re.search(r"setup wns (\S+) ps", open(summary).read())
if not slack:
    sys.exit(f"b_area_trials: no setup slack in {summary}")
print(f"{trial}: utilization {100 * area / (core - kinds['macro'][1]):.2f}%, {cells} cells, {area:.1f} um2 "
      f"(flops {kinds['flop'][1]:.1f}, logic {kinds['logic'][1]:.1f}, repair {kinds['repair'][1]:.1f}), "
      f"setup {float(slack.group(1)):+.1f} ps at placement")
EOF
done
