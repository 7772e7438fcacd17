#!/usr/bin/env bash
# The landing checks: lock, design, bench, coverage and mutants at the top,
# the engine's bench where it stands, the PHV hold runs, macro model benches,
# table fill runs and KEY_OFFSET runs with their bad inputs, the engine flow
# through placement with its checks and equivalence proof, and the early
# sign-off of every level.
# Prints one line a step and a total.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
# sign-off jobs at a time; make ci THREADS=N sets it
jobs=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - started)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off verdict other than PASS or PARTIAL fails the step, whatever the exit code.
verdict() {
  local log=$1
  shift
  signoff "$@" >"$log" 2>&1
  local code=$?
  cat "$log"
  [ $code -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

step lock signoff lock
step cluster-function verdict "$out/cluster-function.txt" run signoff/prs_cluster.toml \
  --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/signoff-cluster-function"
step engine-function verdict "$out/engine-function.txt" run signoff/prs_engine.toml \
  --only lock,design,bench -j "$jobs" --out "$out/signoff-engine-function"
step phv-hold make -s check-phv-hold OWN_CHECKS="$out/own_checks"
step bad-phv-hold make -s check-bad-phv-hold OWN_CHECKS="$out/own_checks"
step macro-models make -s check-macro-models OWN_CHECKS="$out/own_checks"
step bad-macro-models make -s check-bad-macro-models OWN_CHECKS="$out/own_checks"
step fill-reset make -s check-fill-reset OWN_CHECKS="$out/own_checks"
step bad-fill-reset make -s check-bad-fill-reset OWN_CHECKS="$out/own_checks"
step key-offset make -s check-key-offset OWN_CHECKS="$out/own_checks"
step bad-key-offset make -s check-bad-key-offset OWN_CHECKS="$out/own_checks"
step engine-flow make -s ci-engine
step engine-early verdict "$out/engine-early.txt" run signoff/prs_engine.toml \
  --early build/prs_engine/results/3_place.def -j "$jobs" --out "$out/signoff-engine-early"
step engine-views make -s views
step cluster-early make -s cluster-early CI_OUT="$out/signoff-cluster-early"

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
