#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${DATAPATH_BUILD:-$root/build/unit/datapath}
lanes_list=${DATAPATH_LANES:-"12 8 11 13 16"}
mkdir -p "$build"

# VECTORS
python3 "$here/make_vectors.py" --output "$build/vectors"

# CLOCK GATE MODEL
# The kit has no Verilog model of the LVT ICG cells, so the bench gets a latch and an AND.
icg_model="$build/icg_model.sv"
: > "$icg_model"
for cell in ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC; do
  cat >> "$icg_model" <<VERILOG
module ${cell}_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_latch;
  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & open_latch;
endmodule
VERILOG
done

# BUILDS
# Each lane count gets its own copy of the package.
sources=(
  "$root/rtl/fogbow_clock_gate.sv"
  "$icg_model"
  "$root/macros/fakeram_256x128.sv"
  "$root/macros/fakeram_256x64.sv"
  "$root/macros/fakeregfile_128x64.sv"
  "$root/rtl/fogbow_sram_256x128.sv"
  "$root/rtl/fogbow_sram_256x64.sv"
  "$root/rtl/fogbow_sram_128x64.sv"
  "$root/rtl/fogbow_capture.sv"
  "$root/rtl/fogbow_corr_lane.sv"
  "$root/rtl/fogbow_correlator.sv"
  "$root/rtl/fogbow_accumulator.sv"
  "$here/datapath_tb.sv"
)

build_lanes() {
  local lanes=$1
  local folder="$build/lanes$lanes"
  mkdir -p "$folder"
  sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $lanes;/" "$root/rtl/fogbow_pkg.sv" > "$folder/fogbow_pkg.sv"
  grep -q "LANES = $lanes;" "$folder/fogbow_pkg.sv"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 \
    --x-assign unique --x-initial unique --top-module datapath_tb --Mdir "$folder/obj" -o datapath_tb \
    "$folder/fogbow_pkg.sv" "${sources[@]}" > "$folder/build.log" 2>&1; then
    echo "FAIL lanes $lanes does not build, see $folder/build.log"
    grep -E "^%Error" "$folder/build.log" | head -10
    return 1
  fi
}

pids=()
for lanes in $lanes_list; do
  build_lanes "$lanes" &
  pids+=($!)
done
build_failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || build_failed=1
done
if [ "$build_failed" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
passed=0
failed=0
run_case() {
  local lanes=$1
  local mode=$2
  local log="$build/lanes$lanes/$mode.log"
  local args=("+vectors=$build/vectors")
  if [ "$mode" = saturate ]; then
    args+=("+saturate")
  fi
  if timeout 1200 "$build/lanes$lanes/obj/datapath_tb" "${args[@]}" > "$log" 2>&1 \
     && grep -Eq "^[0-9]+ passed, 0 failed$" "$log"; then
    echo "PASS lanes $lanes $mode: $(grep -E '^FIGURE window_cycles' "$log")"
    return 0
  fi
  echo "FAIL lanes $lanes $mode"
  grep -E "^FAIL|passed, " "$log" | head -20 || true
  return 1
}

cases=()
for lanes in $lanes_list; do
  cases+=("$lanes mixed")
done
cases+=("12 saturate")
for entry in "${cases[@]}"; do
  if run_case $entry; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
