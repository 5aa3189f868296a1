#!/bin/bash
# Build and run the engine unit bench with the behavioural tile stand-in.
# Usage: run.sh [SEED] ; set TOP_OVERRIDE to a folder whose files replace
# rtl/top files of the same name (used to show the bench failing), and
# ASSERT=0 to leave out the RTL assertions so the bench's own checks decide.
# PACKAGE names another kva_pkg file, for a different LANES.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
standin=$root/tests/unit/top/kva_tile_standin.sv
work=$root/build/top/unit${TOP_OVERRIDE:+_override}
package=${PACKAGE:-$root/rtl/kva_pkg.sv}
if [ -n "${PACKAGE:-}" ]; then
  work=${work}_$(basename "$(dirname "$PACKAGE")")
fi
cell_models=/opt/orfs/flow/platforms/asap7/verilog/stdcell
cells=("$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cell_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

if [ ! -f "$standin" ]; then
  echo "missing tile stand-in $standin"
  echo "0 passed, 1 failed"
  exit 1
fi

# Reciprocal unit first: every history length
echo "building the reciprocal bench"
mkdir -p "$root/build/top/recip"
verilator --binary --timing --assert -Wno-fatal --top-module kva_recip_tb -Mdir "$root/build/top/recip/obj" \
  "$root/rtl/top/kva_recip.sv" "$root/tests/unit/top/kva_recip_tb.sv" > "$root/build/top/recip/build.log" 2>&1
if [ $? -ne 0 ] || ! "$root/build/top/recip/obj/Vkva_recip_tb" > "$root/build/top/recip/run.log" 2>&1 \
   || ! grep -q "^[0-9]* passed, 0 failed" "$root/build/top/recip/run.log"; then
  grep -E "ERROR|passed" "$root/build/top/recip/run.log" | head -20
  echo "FAIL: reciprocal bench"
  exit 1
fi
grep -E "^\[recip\]|passed" "$root/build/top/recip/run.log"

top_files=()
for file in "$root"/rtl/top/*.sv; do
  name=$(basename "$file")
  if [ -n "${TOP_OVERRIDE:-}" ] && [ -f "$TOP_OVERRIDE/$name" ]; then
    echo "using $TOP_OVERRIDE/$name"
    top_files+=("$TOP_OVERRIDE/$name")
  else
    top_files+=("$file")
  fi
done

assert_option=--assert
if [ "${ASSERT:-1}" = "0" ]; then
  assert_option=--no-assert
  work=${work}_noassert
fi
echo "building in $work"
mkdir -p "$work"
verilator --binary --timing $assert_option -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --timescale 1ps/1ps --top-module kva_engine_tb -Mdir "$work/obj" \
  "$package" "$root"/rtl/common/*.sv "${cells[@]}" "$standin" "${top_files[@]}" \
  "$root/tests/unit/top/kva_engine_tb.sv" > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "running with seed $seed"
"$work/obj/Vkva_engine_tb" +seed="$seed" > "$work/run_$seed.log" 2>&1
status=$?
grep -E "^\[tb\]|ERROR|Error|passed|violation|Assertion" "$work/run_$seed.log" | head -60
if [ $status -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed" "$work/run_$seed.log"; then
  echo "FAIL (exit $status), log in $work/run_$seed.log"
  exit 1
fi
echo "PASS"
