#!/usr/bin/env bash
# Runs the continuous-integration checks and prints the tally. An argument
# names a step, or several joined by '+' that share build folders and run in
# that order; up to CI_JOBS arguments run side by side.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-4}
results=build/ci/results
rm -rf "$results"
mkdir -p "$results"

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$results/$name"
  else
    echo "FAIL $((SECONDS - start))" >"$results/$name"
  fi
}

run_step() {
  local step=$1
  case $step in
    model) check model python3 -m unittest discover -s model ;;
    cases) check cases make check-cases ;;
    bench-slice) check bench-slice signoff run signoff/slice.toml --only lock,design,bench --out build/ci/signoff-slice ;;
    bench-top) check bench-top signoff run signoff/top.toml --only lock,design,bench --out build/ci/signoff-top ;;
    bench-slice-b) check bench-slice-b make ci-bench-slice-b ;;
    bench-top-b) check bench-top-b make ci-bench-top-b ;;
    bench-top-eco1-a) check bench-top-eco1-a make ci-bench-top-eco1-a ;;
    bench-top-eco1-b) check bench-top-eco1-b make ci-bench-top-eco1-b ;;
    bench-slice-eco1-a) check bench-slice-eco1-a make ci-bench-slice-eco1-a ;;
    bench-slice-eco1-b) check bench-slice-eco1-b make ci-bench-slice-eco1-b ;;
    bench-slice-lp) check bench-slice-lp make ci-bench-slice-lp ;;
    bench-top-lp) check bench-top-lp make ci-bench-top-lp ;;
    bench-slice-eco2-a|bench-slice-eco2-b|bench-slice-eco2-lp|bench-top-eco2-a|bench-top-eco2-b|bench-top-eco2-lp)
      check "$step" make "ci-$step" ;;
    long-batches) check long-batches make check-long-batches ;;
    long-batches-selftest) check long-batches-selftest make check-long-batches-selftest ;;
    short-batch) check short-batch make check-short-batch-a check-short-batch-b check-short-batch-eco1-a check-short-batch-eco1-b ;;
    short-batch-selftest) check short-batch-selftest make check-short-batch-selftest ;;
    bench-random) check bench-random make check-bench-random-eco1-a check-bench-random-eco1-b ;;
    bench-random-selftest) check bench-random-selftest make check-bench-random-selftest ;;
    vector-prefix) check vector-prefix make prove-vector-prefix ;;
    vector-prefix-selftest) check vector-prefix-selftest make prove-vector-prefix-selftest ;;
    issue-progress) check issue-progress make -j2 -Otarget prove-issue-progress ;;
    issue-progress-selftest) check issue-progress-selftest make -j2 -Otarget prove-issue-progress-selftest ;;
    slice-eco1-proofs) check slice-eco1-proofs make -j2 -Otarget prove-slice-eco1 ;;
    slice-eco1-proofs-selftest) check slice-eco1-proofs-selftest make -j2 -Otarget prove-slice-eco1-selftest ;;
    lp-proofs) check lp-proofs make prove-lp ;;
    lp-proofs-selftest) check lp-proofs-selftest make prove-lp-selftest ;;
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
    *) echo "FAIL 0 unknown step" >"$results/$step" ;;
  esac
}

run_chain() {
  local step
  for step in ${1//+/ }; do
    run_step "$step"
  done
}

# Sources are patched once, ahead of the steps that read them.
check sources make sources-b sources-eco1-a sources-eco1-b sources-lp sources-eco2-a sources-eco2-b sources-eco2-lp \
  sources-eco2-bench-only-a sources-eco2-bench-only-b sources-eco2-bench-only-lp

for chain in "$@"; do
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n
  done
  run_chain "$chain" &
done
wait

passed=0
failed=0
failures=()
for chain in sources "$@"; do
  for step in ${chain//+/ }; do
    read -r verdict seconds rest <"$results/$step" 2>/dev/null || { verdict=FAIL; seconds=0; rest="no result"; }
    if [[ $verdict == pass ]]; then
      passed=$((passed + 1))
      echo "== $step: pass ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$step")
      echo "== $step: FAIL ($seconds s) $rest, last lines of build/ci/$step.log:"
      tail -n 30 "build/ci/$step.log" 2>/dev/null | sed 's/^/   | /'
    fi
  done
done

echo
if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
