#!/bin/bash
# Design trials of stepping B's slice, judged at placement.
#
# Each trial applies one patch from tools/b_trials/ to a copy of B's sources
# (release 1.1, build/b/src) and takes the slice through synthesis, scan
# swap, placement, scan stitch and electrical repair in a folder of its own,
# with the committed flow. It prints the cells and utilization at placement
# and the setup slack there, before the clock tree. Only the slice's sources
# change, so the top's distributor is not patched to match.
#
#   taken             release 1.1 as it stands
#   bounds_two        codes 0 and 1 as the two bounds, with their equalities
#                     beside the range compare, two codes a lane by XNOR
#   bitwise_compare   the same with the range compare written out bit by bit
#   pass_register     code 1 in the high bound and a pass register for it
#   list_in_sign_bit  the list bit held in the entry's signed bit
#   key_compare       the codes compared with the compare key, not the value
#
# Usage: tools/b_design_trials.sh OUT_DIR [TRIAL..]; run make sources-b first.
set -euo pipefail
out=$(realpath -m "$1")
shift
trials=${*:-taken bounds_two bitwise_compare pass_register list_in_sign_bit key_compare}
repo=$(cd "$(dirname "$0")/.." && pwd)
sources=$repo/build/b/src
[ -d "$sources/rtl" ] || { echo "b_design_trials: $sources/rtl is missing; run make sources-b" >&2; exit 1; }
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"

printf '%-18s %12s %12s %12s\n' trial "cells um2" utilization "setup ps"
for trial in $trials; do
  work=$out/$trial
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$sources/rtl" "$work/rtl"
  if [ "$trial" != taken ]; then
    patch -d "$work" -p1 --batch --forward --quiet < "$repo/tools/b_trials/$trial.patch" \
      || { echo "b_design_trials: $trial.patch does not apply" >&2; exit 1; }
  fi
  (cd "$repo" && make --no-print-directory place-slice RTL_DIR="$work/rtl" SLICE_BUILD="$work/slice") > "$work/make.log" 2>&1 \
    || { echo "b_design_trials: $trial failed, see $work/make.log" >&2; exit 1; }
  summary=$work/slice/reports/detail_place.summary.rpt
  cells=$(sed -n 's/.*standard cells \([0-9.]*\) um2 without taps.*/\1/p' "$summary")
  utilization=$(sed -n 's/^utilization \([0-9.]*%\).*/\1/p' "$summary")
  setup=$(sed -n 's/^setup wns \([-0-9.]*\) ps.*/\1/p' "$summary")
  [ -n "$cells" ] && [ -n "$utilization" ] && [ -n "$setup" ] \
    || { echo "b_design_trials: $summary lacks a figure" >&2; exit 1; }
  printf '%-18s %12s %12s %12s\n' "$trial" "$cells" "$utilization" "$setup"
done
