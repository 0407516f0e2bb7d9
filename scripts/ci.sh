#!/usr/bin/env bash
# Runs every continuous-integration check, one after another, and prints the tally
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/   | /'
  fi
}

for step in "$@"; do
  case $step in
    model) check model python3 -m unittest discover -s model ;;
    cases) check cases make check-cases ;;
    bench-slice) check bench-slice signoff run signoff/slice.toml --only lock,design,bench --out build/ci/signoff-slice ;;
    bench-top) check bench-top signoff run signoff/top.toml --only lock,design,bench --out build/ci/signoff-top ;;
    bench-slice-b) check bench-slice-b make sources-b ci-bench-slice-b ;;
    bench-top-b) check bench-top-b make sources-b ci-bench-top-b ;;
    bench-top-eco1-a) check bench-top-eco1-a make sources-eco1-a ci-bench-top-eco1-a ;;
    bench-top-eco1-b) check bench-top-eco1-b make sources-eco1-b ci-bench-top-eco1-b ;;
    short-batch) check short-batch make check-short-batch-a check-short-batch-b check-short-batch-eco1-a check-short-batch-eco1-b ;;
    short-batch-selftest) check short-batch-selftest make check-short-batch-selftest ;;
    vector-prefix) check vector-prefix make prove-vector-prefix ;;
    vector-prefix-selftest) check vector-prefix-selftest make prove-vector-prefix-selftest ;;
    issue-progress) check issue-progress make prove-issue-progress ;;
    issue-progress-selftest) check issue-progress-selftest make prove-issue-progress-selftest ;;
    coverage-slice) check coverage-slice signoff run signoff/slice.toml --only coverage --out build/ci/signoff-coverage-slice ;;
    coverage-top) check coverage-top signoff run signoff/top.toml --only coverage --out build/ci/signoff-coverage-top ;;
    mutants-top) check mutants-top signoff run signoff/top.toml --only mutants --out build/ci/signoff-mutants ;;
    mutants-slice) check mutants-slice signoff run signoff/slice.toml --only mutants --out build/ci/signoff-mutants-slice ;;
    flow) check flow make ci-flow ;;
    equivalence) check equivalence make ci-equivalence ;;
    early-slice) check early-slice make ci-early-slice ;;
    early-top) check early-top make ci-early-top ;;
    floorplan) check floorplan make check-floorplan ;;
    floorplan-selftest) check floorplan-selftest make check-floorplan-selftest ;;
    *) echo "unknown step $step"; failed=$((failed + 1)) ;;
  esac
done

echo
if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
