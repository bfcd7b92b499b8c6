#!/bin/bash
# runs every step of the landing checks, each with its own log, and ends with
# one summary line; a step that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status
started=$SECONDS

# every step in the order of the summary
steps=(model_selftest vectors_current floorplan_check_fails_on_bad_input
  held_reset_fails_on_bad_input held_core_reset_fails_on_bad_input power_on_states row_extent_fails_on_bad_input
  signoff_b1_fails_without_a0 synth_top early_top function_top function_engine
  engine_place early_engine floorplan_targets)

# threads of the lanes below, 15 in all for the CI machine (1 for the short
# checks and 1 for the top's); the engine's 4 pass to its early check and
# the floorplan check once it is placed
top_function_jobs=${CI_TOP_FUNCTION_JOBS:-5}
engine_function_jobs=${CI_ENGINE_FUNCTION_JOBS:-4}
engine_place_cores=${CI_ENGINE_PLACE_CORES:-4}
engine_early_jobs=${CI_ENGINE_EARLY_JOBS:-2}
floorplan_cores=${CI_FLOORPLAN_CORES:-2}
top_early_jobs=1

# CI_STEPS names a subset of the steps, for a partial run by hand
selected() {
  [ -z "${CI_STEPS:-}" ] || [[ " $CI_STEPS " == *" $1 "* ]]
}

# one step into its log; NAME.status gets its exit status and seconds
step() {
  local name=$1
  shift
  selected "$name" || return 0
  local start=$SECONDS
  echo "== $name: $*"
  "$@" >"$log_dir/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" >"$log_dir/$name.status"
  echo "   $name ended with status $status after $((SECONDS - start)) s"
  return "$status"
}

# a step that reads what an earlier one built runs only when that one
# passed, or was left out by CI_STEPS
after() {
  local before=$1 name=$2
  shift 2
  selected "$name" || return 0
  if selected "$before" && ! grep -qs "^0 " "$log_dir/$before.status"; then
    echo "not run: it needs $before, which failed" >"$log_dir/$name.log"
    echo "1 0" >"$log_dir/$name.status"
    echo "   $name not run, as $before failed"
    return 1
  fi
  step "$name" "$@"
}

for name in ${CI_STEPS:-}; do
  if [[ " ${steps[*]} " != *" $name "* ]]; then
    echo "CI_STEPS names an unknown step: $name"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# short checks, one after another
(
  step model_selftest python3 -m model.test_model
  step vectors_current python3 -m model.gen --check tests/cases --jobs 1
  step floorplan_check_fails_on_bad_input make -s check-floorplan-bad
  step held_reset_fails_on_bad_input make -s held-reset-bad
  step held_core_reset_fails_on_bad_input make -s held-core-reset-bad
  step power_on_states make -s power-on-states
  step row_extent_fails_on_bad_input make -s row-extent-bad
  step signoff_b1_fails_without_a0 make -s signoff-b1-bad
) &

# the top: synthesis, then its constraints on the netlist
(
  step synth_top make -s synth-top
  after synth_top early_top signoff run signoff/slice_compounder.toml --early build/slice_compounder/1_synth.v \
    -j "$top_early_jobs" --out build/signoff/ci_top_early
) &

# function checks of both levels
step function_top signoff run signoff/slice_compounder.toml --only lock,design,bench,coverage,mutants \
  -j "$top_function_jobs" --out build/signoff/ci_top_function &
step function_engine signoff run signoff/slice_engine.toml --only lock,design,bench,coverage,mutants \
  -j "$engine_function_jobs" --out build/signoff/ci_engine_function &

# the engine through global placement, then its early check and the
# floorplan check, which places it in detail, side by side
(
  step engine_place make -s ci-engine NUM_CORES="$engine_place_cores"
  after engine_place early_engine signoff run signoff/slice_engine.toml --early build/slice_engine/3_1_global_place.odb \
    -j "$engine_early_jobs" --out build/signoff/ci_engine_early &
  after engine_place floorplan_targets make -s check-floorplan NUM_CORES="$floorplan_cores" &
  wait
) &

wait

# summary in a fixed order; a selected step that left no status failed
passed=0
failed=0
failed_names=()
echo
for name in "${steps[@]}"; do
  selected "$name" || continue
  if [ -f "$log_dir/$name.status" ]; then
    read -r status seconds <"$log_dir/$name.status"
  else
    status="none"
    seconds=0
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "FAIL  $name ($seconds s, status $status), last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log" 2>/dev/null | sed 's/^/   | /'
  fi
done

echo "wall time $((SECONDS - started)) s"
echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
