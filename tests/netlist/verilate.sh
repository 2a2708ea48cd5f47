#!/usr/bin/env bash
# Usage: verilate.sh OBJECT_DIR TOP JOBS SOURCE...
set -euo pipefail
object_dir=$1
top=$2
jobs=$3
shift 3

rm -rf "$object_dir"
verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
  -Mdir "$object_dir" -o "$top" "$@"

# TESTBENCH COROUTINES
# The chip testbench's tests become one coroutine of up to 300,000 lines, which
# gcc can take over ten minutes to compile at -O1 and under two at -O0. Its
# file holds bench code only, so it goes at -O0 and without the precompiled header.
coroutines=$(grep -l "_eval_initial__.*__Vtiming" "$object_dir"/*.cpp | grep -v "__Slow" | xargs -r -n1 basename \
  | sed 's/\.cpp$/.o/' | tr '\n' ' ')
{
  echo "include V$top.mk"
  echo "OPT_FAST := -O1"
  if [ -n "$coroutines" ]; then
    echo "$coroutines: private OPT_FAST := -O0"
    echo "$coroutines: private VK_PCH_I_FAST :="
  fi
} > "$object_dir/build.mk"

make -C "$object_dir" -f build.mk -j "$jobs" > "$object_dir/make.log" 2>&1 || {
  tail -20 "$object_dir/make.log"
  exit 1
}
