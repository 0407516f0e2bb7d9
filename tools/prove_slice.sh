#!/usr/bin/env bash
# Equivalence of a slice netlist with the RTL: prove_slice.sh NETLIST STAGES WORK RTL..
set -euo pipefail
netlist=$1
stages=$2
work=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
top=svr_slice
: "${GATESYN:=gatesyn}" "${EQCHECK:=eqcheck}" "${PLATFORM_DIR:?}"

for file in "$netlist" "$stages" "$@"; do
  [ -e "$file" ] || { echo "prove_slice: $file is missing"; exit 1; }
done

# eqcheck refuses a path through a symbolic link, so the folder is resolved
# first. It also wants its inputs one folder below where it runs.
mkdir -p "$work"
work=$(realpath "$work")
stages=$(realpath "$stages")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# libraries, LVT first as in synthesis
libs=()
for vt in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
libs+=("$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib" "$PLATFORM_DIR/lib/NLDM/fakeram7_64x256.lib")
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "prove_slice: library $lib is missing"; exit 1; }
done

# reference without scan_out
# The RTL ties scan_out low while the netlist drives it from the chains, so
# the port is left out of both sides and scan_en is held at 0.
$GATESYN ref --top $top $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; echo "prove_slice: reference not written"; exit 1; }

# netlist without scan_out
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
edits = [
    (r"(\(|,)\s*scan_out\s*,", r"\1"),
    (r",\s*scan_out\s*\)", ")"),
    (r"\n\s*output\s*\[7:0\]\s*scan_out\s*;", ""),
    (r"\n\s*assign\s+scan_out\[\d+\]\s*=[^;]*;", ""),
]
counts = []
for pattern, replacement in edits:
    text, count = re.subn(pattern, replacement, text)
    counts.append(count)
if counts[0] + counts[1] != 1 or counts[2] != 1 or counts[3] != 8:
    sys.exit(f"prove_slice: scan_out not found as expected in {source} (edits {counts})")
if re.search(r"\bscan_out\b", text):
    sys.exit(f"prove_slice: {source} still names scan_out")
open(target, "w").write(text)
PYTHON

# job
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@STAGES@|$stages|" \
  "$here/eqcheck_job.yaml" > "$work/job.yaml"

# Only exit 0 is a proof. 1 is a difference, and 2 (no answer) or any
# refusal fails as well.
cd "$work"
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | tail -n 1 | sed 's/^.*\] //'
if [ $status -ne 0 ]; then
  tail -n 20 run.log
  echo "prove_slice: no proof (exit $status), log in $work/run.log"
  exit 1
fi
echo "prove_slice: $netlist equals the RTL"
