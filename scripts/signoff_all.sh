#!/bin/bash
# make signoff: both levels of revision A0 built to GDS and views (make
# engine, make top), revision B1 made from them in metal (make b1-engine,
# make b1-top), the sign-off command's whole run on each of the four
# configurations, and the project's own checks on the same layouts: scan
# shift simulation through every chain at both levels, flat timing across
# the hierarchy, the floorplan, scan and spare check on each final
# database, the four-state reset check, the layer XOR of A0 and B1 through
# M1 at both levels, B1's gate count, and the hand-off views of both
# revisions (make handoff, make handoff-b1). Each configuration's sign-off
# runs twice: first with --record, which writes its figures to
# runs/signoff.csv, then with --release (the release bars: an item on a
# pending list fails, and the figures are compared with the record), which
# the command refuses to combine with --record. One line a check; a check
# passes only on its own pass (SIGNOFF PASS for the sign-off runs, exit 0
# for the others). The sign-off runs' other verdicts (OPEN, FAIL) are
# printed as they are. A step that cannot run fails, and a step that
# needs what a failed step makes is not run and fails with that reason.
#
# Work that does not depend on other work runs side by side, each with a
# pinned thread count (15 cores) and within a memory budget (below). The
# engine's flow runs alone. Beside the top's flow, one lane signs off and
# releases A0's engine, and another makes, signs off and releases B1's
# engine. Once the top is built, B1's top is made first, since it needs
# the most memory and its chain is the longest, and then A0's top is
# signed off and released in one lane, the top's scan simulation and the
# checks that read its sign-off run in another, and B1's top is checked,
# signed off and released in a third.
#   ENGINE_CORES  the engine's flow (8)
#   TOP_CORES     the top's flow, and B1's top's sign-off in B1's part (8)
#   B1_CORES      B1's flow at both levels (8)
#   SIDE_CORES    every sign-off run but B1's top's in B1's part (6)
#   MEMORY_GB     the memory budget (40)
#
# 'scripts/signoff_all.sh b1' (make signoff-b1) runs only B1's part on the
# A0 layouts that the build folder already holds, as a metal respin is made
# on the database of the revision before it: B1's tree, both B1 levels,
# their sign-off runs with --record and --release, the layer XOR of both
# levels, B1's gate count and make handoff-b1. make is told (-o) to remake
# no file of A0's level folders, and a missing A0 database, GDS or hand-off
# fails the run's first line and ends it. The A0 layouts and their checks
# are those of the run that made them, which the README names.
set -u
cd "$(dirname "$0")/.."
part=${1:-all}
case "$part" in
  all | b1) ;;
  *)
    echo "usage: $0 [b1]" >&2
    exit 2
    ;;
esac

engine_cores=${ENGINE_CORES:-8}
top_cores=${TOP_CORES:-8}
side_cores=${SIDE_CORES:-6}
b1_cores=${B1_CORES:-8}
build=$(cd build 2>/dev/null && pwd -P || echo "$PWD/build")
log_dir=build/signoff_all
rm -rf "$log_dir"
mkdir -p "$log_dir"
lines=$log_dir/lines.txt
: >"$lines"
started=$SECONDS

# Memory. Three sign-off runs side by side (two tops and an engine) took
# 42 GB of the machine's 48 and the kernel killed one, and B1's top flow
# peaks at 23.5 GB in its window checks. An engine's sign-off run holds
# about 6 GB and its routing check's tiles up to 8 GB more: two of them
# beside the top's detailed route (15.5 GB) took the machine's memory and
# the kernel killed the route. Each step takes its peak in GB
# from a shared budget (MEMORY_GB) before it starts and gives it back
# after; a step waits while the budget lacks room, unless nothing else
# holds any.
memory_gb=${MEMORY_GB:-40}
poll_seconds=${POLL_SECONDS:-15}
memory_file=$log_dir/memory_in_use
echo 0 >"$memory_file"
peak_gb() {
  case "$1" in
    build_engine) echo 30 ;;
    build_top_b1) echo 24 ;;
    build_top | signoff_top* | release_top*) echo 16 ;;
    signoff_engine* | release_engine*) echo 16 ;;
    build_engine_b1 | scan_sim_top) echo 7 ;;
    flat_timing | scan_sim_engine | xor_top) echo 5 ;;
    *) echo 1 ;;
  esac
}
take_memory() {
  local used
  while :; do
    if (
      flock 9
      used=$(cat "$memory_file")
      if [ "$used" -eq 0 ] || [ $((used + $1)) -le "$memory_gb" ]; then
        echo $((used + $1)) >"$memory_file"
        exit 0
      fi
      exit 1
    ) 9>"$memory_file.lock"; then
      return
    fi
    sleep "$poll_seconds"
  done
}
give_memory() {
  (
    flock 9
    echo $(($(cat "$memory_file") - $1)) >"$memory_file"
  ) 9>"$memory_file.lock"
}

# marks that a lane leaves for another (a step started, B1's engine built
# and signed off, a top built or signed off); a lane that ended without
# the mark ends the wait too
mark_dir=$log_dir/marks
mkdir -p "$mark_dir"
wait_mark() {
  while [ ! -e "$mark_dir/$1" ] && kill -0 "$2" 2>/dev/null; do sleep "$poll_seconds"; done
}

# one check: NAME, then the command; its line goes to the lines file
run() {
  local name=$1
  shift
  local peak
  peak=$(peak_gb "$name")
  take_memory "$peak"
  touch "$mark_dir/started_$name"
  local start=$SECONDS
  "$@" >"$log_dir/$name.log" 2>&1
  local status=$?
  give_memory "$peak"
  local verdict=PASS
  [ "$status" -eq 0 ] || verdict=FAIL
  printf '%-5s %-28s %6d s  %s\n' "$verdict" "$name" $((SECONDS - start)) "$log_dir/$name.log" | tee -a "$lines"
  return "$status"
}

# a step that needs what an earlier step made runs only when that step
# passed; otherwise its line fails with the reason, and make is not asked
# to remake the failed step's files beside the steps still running:
# after_pass EARLIER run|signoff_run NAME ...
after_pass() {
  local earlier=$1
  shift
  if grep -q "^PASS  $earlier " "$lines"; then
    "$@"
    return
  fi
  local args=("$@")
  while [ "${args[0]}" = after_pass ]; do args=("${args[@]:2}"); done
  printf '%-5s %-28s %6d s  not run: %s did not pass\n' FAIL "${args[1]}" 0 "$earlier" | tee -a "$lines"
  return 1
}

# Each sign-off run writes its figures to runs/signoff.csv (--record), the
# rows that a later run's record check compares with; B1's runs write to
# B1's tree's copy, from which its rows are taken. A run that does not sign
# off writes its rows too, and they are not to be committed.
# a sign-off run passes only with SIGNOFF PASS as its last verdict line:
# NAME, the folder to run in, the configuration, the output folder, the
# thread count, and any further options
signoff_run() {
  local name=$1 dir=$2 config=$3 out=$4 jobs=$5
  shift 5
  local peak
  peak=$(peak_gb "$name")
  take_memory "$peak"
  local start=$SECONDS
  (cd "$dir" && signoff run "$config" -j "$jobs" --out "$out" "$@") >"$log_dir/$name.log" 2>&1
  give_memory "$peak"
  local verdict
  verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log_dir/$name.log" | tail -n 1 | awk '{print $2}')
  [ -n "$verdict" ] || verdict=ERROR
  printf '%-5s %-28s %6d s  %s\n' "$verdict" "$name" $((SECONDS - start)) "$out/report.json" | tee -a "$lines"
  [ "$verdict" = PASS ]
}

# B1's part alone, on the A0 layouts in the build folder
if [ "$part" = b1 ]; then
  # make still considers the prerequisites of a file given with -o, and
  # remade A0's engine from its placement for B1's top when only the final
  # databases were named: every file of A0's folders is named
  keep_a0=$(find build/slice_engine/ build/slice_compounder/ -maxdepth 1 -type f -printf '-o %p ' 2>/dev/null)
  a0_files="build/slice_engine/6_final.odb build/slice_engine/6_final.gds build/slice_compounder/6_final.odb
    build/slice_compounder/6_final.gds build/handoff/a0/slice_engine/MANIFEST build/handoff/a0/slice_compounder/MANIFEST"
  a0_present() {
    local missing=0 file
    for file in $a0_files; do
      if [ -s "$file" ]; then echo "A0: $file"; else echo "A0: missing or empty: $file"; missing=1; fi
    done
    return $missing
  }
  # without A0's layouts B1 has nothing to be made on: the run ends there
  if ! run a0_layouts a0_present; then
    echo
    echo "make signoff-b1, $((SECONDS - started)) s: A0's layouts are missing (build/signoff_all/a0_layouts.log)"
    echo "0 passed, 1 not passed"
    exit 1
  fi
  run b1_tree make -s b1-tree
  # B1's engine alone, then its sign-off beside B1's top
  run build_engine_b1 make $keep_a0 b1-engine NUM_CORES="$b1_cores"
  signoff_run signoff_engine_b1 build/b1/tree signoff/slice_engine_b1.toml build/signoff/slice_engine_b1_full \
    "$side_cores" --record &
  engine_signoff_pid=$!
  run build_top_b1 make $keep_a0 b1-top NUM_CORES="$b1_cores"
  wait "$engine_signoff_pid"
  # the top's sign-off, which reads the engine's, beside the short checks and
  # the engine's release run
  signoff_run signoff_top_b1 build/b1/tree signoff/slice_compounder_b1.toml build/signoff/slice_compounder_b1_full \
    "$top_cores" --record &
  top_signoff_pid=$!
  run xor_engine make -s xor XOR_LEVEL=slice_engine XOR_B1=build/slice_engine_b1/6_final.gds \
    XOR_A0=build/slice_engine/6_final.gds
  run xor_top make -s xor XOR_LEVEL=slice_compounder XOR_B1=build/slice_compounder_b1/6_final.gds \
    XOR_A0=build/slice_compounder/6_final.gds
  run b1_gates make -s b1-gates
  signoff_run release_engine_b1 build/b1/tree signoff/slice_engine_b1.toml build/signoff/slice_engine_b1_release \
    "$side_cores" --release
  wait "$top_signoff_pid"
  signoff_run release_top_b1 build/b1/tree signoff/slice_compounder_b1.toml build/signoff/slice_compounder_b1_release \
    "$top_cores" --release &
  release_top_pid=$!
  run handoff_b1 make -s $keep_a0 handoff-b1
  wait "$release_top_pid"
  total=$(wc -l <"$lines")
  passed=$(grep -c '^PASS' "$lines")
  echo
  echo "make signoff-b1, $((SECONDS - started)) s, commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown):"
  cat "$lines"
  echo "$passed passed, $((total - passed)) not passed"
  [ "$passed" -eq "$total" ]
  exit
fi

run build_engine make engine NUM_CORES="$engine_cores"

# beside the top's flow, two lanes: A0's engine signed off and released,
# and B1's engine made, signed off and released
engine_side() {
  after_pass build_engine signoff_run signoff_engine . signoff/slice_engine.toml "$build/signoff/slice_engine_full" \
    "$side_cores" --record
  after_pass build_engine run scan_sim_engine make -s scan-sim-engine
  after_pass signoff_engine signoff_run release_engine . signoff/slice_engine.toml \
    "$build/signoff/slice_engine_release" "$side_cores" --release
}
engine_side &
engine_side_pid=$!

engine_b1_side() {
  run b1_tree make -s b1-tree
  after_pass build_engine after_pass b1_tree run build_engine_b1 make b1-engine NUM_CORES="$b1_cores"
  touch "$mark_dir/engine_b1_built"
  after_pass build_engine_b1 signoff_run signoff_engine_b1 build/b1/tree signoff/slice_engine_b1.toml \
    build/signoff/slice_engine_b1_full "$side_cores" --record
  touch "$mark_dir/engine_b1_signed"
  after_pass build_engine_b1 run xor_engine make -s xor XOR_LEVEL=slice_engine \
    XOR_B1=build/slice_engine_b1/6_final.gds XOR_A0=build/slice_engine/6_final.gds
  after_pass signoff_engine_b1 signoff_run release_engine_b1 build/b1/tree signoff/slice_engine_b1.toml \
    build/signoff/slice_engine_b1_release "$side_cores" --release
}
engine_b1_side &
engine_b1_side_pid=$!

after_pass build_engine run build_top make top NUM_CORES="$top_cores"

# B1's top first, once B1's engine is built, since it needs the most
# memory and its chain is the longest; then A0's top's lanes beside it
wait_mark engine_b1_built "$engine_b1_side_pid"
after_pass build_top after_pass build_engine_b1 run build_top_b1 make b1-top NUM_CORES="$b1_cores" &
build_top_b1_pid=$!
wait_mark started_build_top_b1 "$build_top_b1_pid"

# A0's top: its sign-off, then its release run
top_side() {
  after_pass build_top signoff_run signoff_top . signoff/slice_compounder.toml \
    "$build/signoff/slice_compounder_full" "$side_cores" --record
  touch "$mark_dir/top_signed"
  after_pass signoff_top signoff_run release_top . signoff/slice_compounder.toml \
    "$build/signoff/slice_compounder_release" "$side_cores" --release
}
top_side &
top_side_pid=$!

# the top's scan shift simulation, then the checks that read the top's
# sign-off netlist and parasitics
checks_side() {
  after_pass build_top run scan_sim_top make -s scan-sim-top
  wait_mark top_signed "$top_side_pid"
  after_pass signoff_top run flat_timing make -s flat-timing
  after_pass build_engine run floorplan_engine_final make -s check-floorplan-final
  after_pass build_top run floorplan_top_final make -s check-floorplan-top-final
  run reset_four_state make -s xcheck
}
checks_side &
checks_side_pid=$!

# B1's top: its checks, its sign-off, which reads the engine's, and its
# release run
wait "$build_top_b1_pid"
touch "$mark_dir/top_b1_built"
after_pass build_top_b1 run xor_top make -s xor XOR_LEVEL=slice_compounder \
  XOR_B1=build/slice_compounder_b1/6_final.gds XOR_A0=build/slice_compounder/6_final.gds
after_pass build_top_b1 run b1_gates make -s b1-gates
wait_mark engine_b1_signed "$engine_b1_side_pid"
after_pass build_top_b1 signoff_run signoff_top_b1 build/b1/tree signoff/slice_compounder_b1.toml \
  build/signoff/slice_compounder_b1_full "$side_cores" --record
after_pass signoff_top_b1 signoff_run release_top_b1 build/b1/tree signoff/slice_compounder_b1.toml \
  build/signoff/slice_compounder_b1_release "$side_cores" --release
wait "$engine_side_pid" "$engine_b1_side_pid" "$top_side_pid" "$checks_side_pid"
after_pass build_top run handoff make -s handoff
after_pass build_top_b1 run handoff_b1 make -s handoff-b1

total=$(wc -l <"$lines")
passed=$(grep -c '^PASS' "$lines")
echo
echo "make signoff, $((SECONDS - started)) s, commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown):"
cat "$lines"
echo "$passed passed, $((total - passed)) not passed"
[ "$passed" -eq "$total" ]
