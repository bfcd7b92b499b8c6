#!/bin/bash
# four-state reset check of slice_compounder in icarus
#   tests/xcheck/run.sh        the rtl of design.json, must pass
#   tests/xcheck/run.sh bad    the rtl with broken_reset.patch, must fail
set -u
cd "$(dirname "$0")/../.."

mode=${1:-good}
case "$mode" in
  good|bad) ;;
  *) echo "usage: $0 [good|bad]"; exit 2 ;;
esac

build=build/xcheck/$mode
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
kit_cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_lib=$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
budget=60
export TMPDIR=/tmp

abort() {
  echo "XCHECK FAIL: $1"
  [ "$mode" = bad ] && echo "XCHECK-BAD FAIL: the broken input did not reach the check"
  exit 1
}

deadline() {
  remaining=$((budget - SECONDS))
  [ "$remaining" -gt 0 ] || abort "time-out, the check took over $budget s"
}

for tool in yosys iverilog vvp python3 patch timeout; do
  command -v "$tool" >/dev/null || abort "$tool not found"
done
for file in "$kit_cells" "$kit_lib" tests/xcheck/xcheck_tb.sv tb/models/fakeram_256x64.sv; do
  [ -f "$file" ] || abort "$file not found"
done

rm -rf "$build"
mkdir -p "$build"

# broken input
rtl=rtl
if [ "$mode" = bad ]; then
  cp -r rtl "$build/rtl"
  patch -s -d "$build" -p1 <tests/xcheck/broken_reset.patch || abort "broken_reset.patch does not apply"
  rtl=$build/rtl
fi

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#files[@]}" -gt 0 ] || abort "no rtl files in design.json"
files=("${files[@]/#rtl\//$rtl/}")

# icarus 13 rejects variable indices into multidimensional packed arrays
# (coord_gen, pixel_issue, window_banks), so yosys elaborates the rtl and
# writes it as plain verilog. only proc runs, so every flop and memory has
# no initial value and starts at x. an if on an x condition becomes a mux
# that passes x on, which is more pessimistic than the rtl's else branch

deadline
timeout "$remaining" yosys -q -l "$build/yosys.log" -p "
  read_liberty -lib $kit_lib
  read_slang --top slice_compounder --blackboxed-module fakeram_256x64 tb/models/fakeram_256x64.sv ${files[*]}
  hierarchy -top slice_compounder
  proc
  bwmuxmap
  write_verilog -noattr $build/slice_compounder.v
" >/dev/null 2>&1 || {
  tail -n 20 "$build/yosys.log"
  abort "yosys could not elaborate the rtl"
}
if grep -q '^ *initial' "$build/slice_compounder.v"; then
  abort "the elaborated netlist sets initial values"
fi

# the kit's cell file is read where it lies. icarus reports the ifnone paths
# of other cells in it as unsupported and ignores all timing
deadline
timeout "$remaining" iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb \
  tests/xcheck/xcheck_tb.sv "$build/slice_compounder.v" tb/models/fakeram_256x64.sv "$kit_cells" \
  >"$build/iverilog.log" 2>&1 || {
  grep -v 'ifnone' "$build/iverilog.log" | head -n 20
  abort "icarus could not compile the testbench"
}

# simulation
deadline
timeout "$remaining" vvp -n "$build/xcheck.vvp" >"$build/sim.log" 2>&1
status=$?
[ "$status" -eq 124 ] && abort "time-out, the check took over $budget s"
grep -E '^(ERROR [0-9]|note|read)' "$build/sim.log"
result=$(grep -E '^XCHECK (PASS|FAIL)' "$build/sim.log" | tail -n 1)
[ -n "$result" ] || abort "no verdict in $build/sim.log (exit $status)"

# icarus prints a failed immediate assertion of the design as "ERROR: file:line"
asserts=$(grep -c '^ERROR: ' "$build/sim.log")
if [ "$asserts" -gt 0 ]; then
  grep -A1 '^ERROR: ' "$build/sim.log" | head -n 6
  result="XCHECK FAIL: $asserts design assertions failed"
fi
echo "$result"

if [ "$mode" = bad ]; then
  if [[ "$result" == "XCHECK FAIL"* ]] && grep -q '^ERROR [0-9.]* ns: m_axis_tlast is unknown' "$build/sim.log"; then
    echo "XCHECK-BAD PASS: the broken input fails on m_axis_tlast as expected"
    exit 0
  fi
  echo "XCHECK-BAD FAIL: the broken input did not fail on m_axis_tlast"
  exit 1
fi

[ "$status" -eq 0 ] && [[ "$result" == "XCHECK PASS"* ]]
