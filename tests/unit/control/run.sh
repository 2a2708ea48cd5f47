#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
icg_model="${1:?behavioural model of the ICG cells required}"
build="${2:-$root/build/unit/control}"

if [ ! -f "$icg_model" ]; then
  echo "missing ICG model: $icg_model"
  exit 1
fi

mkdir -p "$build"
rtl=(
  "$root/rtl/fogbow_pkg.sv"
  "$root/rtl/fogbow_clock_gate.sv"
  "$root/rtl/fogbow_reset_sync.sv"
  "$root/rtl/fogbow_ahb_slave.sv"
  "$root/rtl/fogbow_regs.sv"
)

# LINT
# haddr[1:0] and htrans[0] are unused by design, so the slave is linted without UNUSEDSIGNAL.
lint=(verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --timescale 1ns/1ps)
"${lint[@]}" -Wno-UNUSEDSIGNAL --top-module fogbow_ahb_slave "$icg_model" "${rtl[@]}"
"${lint[@]}" --top-module fogbow_regs "$icg_model" "${rtl[@]}"

# BUILD
verilator --binary --timing -j 0 --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module fogbow_control_tb --Mdir "$build/obj" -o control_tb \
  "$icg_model" "${rtl[@]}" "$here/fogbow_control_tb.sv" > "$build/verilate.log" 2>&1 || {
  cat "$build/verilate.log"
  exit 1
}

# Random initial values stand in for an unknown power-up state.
"$build/obj/control_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q "^control: [0-9]* passed, 0 failed$" "$build/run.log"
