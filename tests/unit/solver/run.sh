#!/bin/sh
# Usage: run.sh CELL_MODELS BUILD_DIR CASE_FOLDER...
set -e
cells=$1
build=$2
shift 2
test -f "$cells" || { echo "missing cell models: $cells"; exit 1; }
test $# -gt 0 || { echo "no case folders"; exit 1; }
root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module solver_tb -Mdir "$build" -o solver_tb \
  "$root/rtl/fogbow_pkg.sv" "$root/rtl/fogbow_clock_gate.sv" "$cells" \
  "$root/rtl/fogbow_regfile.sv" "$root/rtl/fogbow_msub_lane.sv" "$root/rtl/fogbow_rsqrt.sv" \
  "$root/rtl/fogbow_solver_load.sv" "$root/rtl/fogbow_solver.sv" "$root/rtl/fogbow_tap_output.sv" \
  "$root/tests/unit/solver/solver_tb.sv" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
status=0
for case in "$@"; do
  "$build/solver_tb" +case="$case" | tee "$build/run.log" | grep -E "^(PASS|FAIL|ERROR)|Fatal" || true
  grep -q "^PASS" "$build/run.log" || status=1
done
exit $status
