#!/usr/bin/env bash
# Run the tile unit testbench in the simulator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/tile"
build="$root/build/tile/unit"
rtl="$root/rtl/tile"
lane=""
reference="$here/tile_ref.py"
seed=1
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell

while [ $# -gt 0 ]; do
  case "$1" in
    --build) build="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    --lane) lane="$2"; shift 2 ;;
    --reference) reference="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    *) echo "usage: $0 [--build DIR] [--rtl DIR] [--lane FILE] [--reference FILE] [--seed N]" >&2; exit 2 ;;
  esac
done

# Collect the tile and lane sources
sources=("$root/rtl/kva_pkg.sv" "$root/rtl/common/kva_clock_gate.sv" "$root/rtl/common/kva_sram.sv")
for unit in kva_tile_fill kva_kv_store kva_bias kva_cand_stage kva_tile_ctrl kva_tile; do
  sources+=("$rtl/$unit.sv")
done
if [ -n "$lane" ]; then
  sources+=("$lane")
else
  for unit in kva_lane kva_dot kva_silu kva_wacc kva_out; do
    sources+=("$root/rtl/tile/$unit.sv")
  done
fi
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "tile tests: missing source $file" >&2
    echo "0 passed, 1 failed"
    exit 1
  fi
done
sources+=("$root/sim/fakeram_256x128.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$here/kva_tile_tb.sv")

# Write the stimulus and the expected results
mkdir -p "$build"
echo "tile tests: generating case (seed $seed)"
python3 "$here/tile_bench.py" generate "$build/case" --seed "$seed" --reference "$reference"

# Build and run
echo "tile tests: building in $build/obj"
verilator --binary --timing --assert -j 4 --top kva_tile_tb --Mdir "$build/obj" -o Vtb \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-TICKCOUNT -Wno-WIDTH -Wno-UNUSED \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }
echo "tile tests: running"
rm -f "$build/case/results.txt"
if ! "$build/obj/Vtb" +case="$build/case" > "$build/run.log" 2>&1; then
  grep -iE "error|assert|fatal" "$build/run.log" | head -20
  echo "tile tests: simulation failed, see $build/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "^tile tb" "$build/run.log" | tail -3

# Compare slots and data
python3 "$here/tile_bench.py" check "$build/case"
