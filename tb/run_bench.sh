#!/bin/bash
# builds the testbench of a design file with verilator and runs each entry of
# its plusargs from the project root, with a log and the run time of each
#   tb/run_bench.sh [design.json] [plusargs filter]
# BENCH_BUILD names the build folder (default build/tb/NAME). BENCH_PATCH
# names a patch that is applied to a copy of rtl/ in that folder, and the
# bench is then built from the copy. BENCH_XINIT=1 builds with
# --x-initial unique, so that a run given +verilator+rand+reset+1 starts
# every flop and uninitialised variable at 1, and +verilator+rand+reset+2
# (with +verilator+seed+N) at random values, as gate simulation does.
# BENCH_RUNS replaces the design file's plusargs: runs separated by ';'.
set -eu
cd "$(dirname "$0")/.."

config=${1:-design.json}
filter=${2:-}
name=$(basename "$config" .json)
build=${BENCH_BUILD:-build/tb/$name}
mkdir -p "$build"

python3 - "$config" >"$build/bench.env" <<'EOF'
import json
import shlex
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = design["files"] + bench["files"]
print("top=" + shlex.quote(bench["top"]))
print("files=(" + " ".join(shlex.quote(path) for path in files) + ")")
print("runs=(" + " ".join(shlex.quote(run) for run in bench["plusargs"]) + ")")
print("period=" + str(design["clocks"][0]["period_ns"]))
EOF
source "$build/bench.env"
if [ -n "${BENCH_RUNS:-}" ]; then
  IFS=';' read -r -a runs <<<"$BENCH_RUNS"
fi
xinit=()
if [ "${BENCH_XINIT:-0}" = 1 ]; then
  xinit=(--x-initial unique)
fi

if [ -n "${BENCH_PATCH:-}" ]; then
  rm -rf "$build/rtl"
  cp -r rtl "$build/rtl"
  patch -s -d "$build" -p1 <"$BENCH_PATCH" || {
    echo "$BENCH_PATCH does not apply to rtl/"
    exit 1
  }
  files=("${files[@]/#rtl\//$build/rtl/}")
fi

# the macro model and the kit's clock gate cell stand in for the views
# that signoff supplies itself
kit_cells=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 "${xinit[@]}" \
  --top-module "$top" --Mdir "$build/obj" -o sim \
  tb/models/fakeram_256x64.sv "$kit_cells" "${files[@]}" >"$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  exit 1
}

failed=0
total=0
for run in "${runs[@]}"; do
  if [ -n "$filter" ] && [[ "$run" != *"$filter"* ]]; then
    continue
  fi
  log="$build/$(echo "$run" | tr -d '+' | tr ' =' ',_').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/sim" $run "+period_ns=$period" >"$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  printf '%-30s %6.1f s  %s\n' "$run" "$seconds" "${verdict:-no verdict}"
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    grep -E '^ERROR' "$log" | head -n 8 | sed 's/^/    /'
  fi
done
printf 'total %.1f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
