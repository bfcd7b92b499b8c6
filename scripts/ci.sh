#!/bin/bash
# runs every step of the landing checks, each with its own log, and ends with
# one summary line; a step that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

# CI_STEPS names a subset of the steps, for a partial run by hand
step() {
  local name=$1
  shift
  if [ -n "${CI_STEPS:-}" ] && [[ " $CI_STEPS " != *" $name "* ]]; then
    return
  fi
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

step model_selftest python3 -m model.test_model
step vectors_current python3 -m model.gen --check tests/cases
step function_top signoff run signoff/slice_compounder.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_top_function
step function_engine signoff run signoff/slice_engine.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_engine_function
step engine_place make -s ci-engine
step early_engine signoff run signoff/slice_engine.toml --early build/slice_engine/3_1_global_place.odb --out build/signoff/ci_engine_early
step synth_top make -s synth-top
step early_top signoff run signoff/slice_compounder.toml --early build/slice_compounder/1_synth.v --out build/signoff/ci_top_early
step floorplan_targets make -s check-floorplan
step floorplan_check_fails_on_bad_input make -s check-floorplan-bad

echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
