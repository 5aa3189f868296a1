#!/bin/bash
# Lane unit test: reference vectors, then the testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
tile_rtl="$root/rtl/tile"
seeds="1 2 3 4 5"
microbatches=60
offset=10
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) tile_rtl=$(cd "$2" && pwd); shift 2 ;;
    --seeds) seeds="$2"; shift 2 ;;
    --microbatches) microbatches="$2"; shift 2 ;;
    --product-exponent-offset) offset="$2"; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--seeds 'LIST'] [--microbatches N] [--product-exponent-offset N]"; exit 2 ;;
  esac
done

work="$root/build/lane3/unit_$(basename "$tile_rtl")"
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

# Build the testbench
echo "run.sh: building from $tile_rtl"
verilator --binary --timing -j 4 --top-module kva_lane_unit_tb \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -o lane_tb \
  "$root/rtl/kva_pkg.sv" "$root/rtl/common/kva_clock_gate.sv" "$cells" \
  "$tile_rtl/kva_dot.sv" "$tile_rtl/kva_silu.sv" "$tile_rtl/kva_wacc.sv" \
  "$tile_rtl/kva_out.sv" "$tile_rtl/kva_lane.sv" \
  "$root/tests/unit/lane/kva_lane_unit_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "run.sh: FAIL, build"; exit 1; }

# Run each seed
failed=0
for seed in $seeds; do
  vectors="$work/vectors_$seed"
  python3 "$root/tests/unit/lane/lane_ref.py" --out "$vectors" --seed "$seed" \
    --microbatches "$microbatches" --product-exponent-offset "$offset"
  if "$work/obj/lane_tb" +vectors="$vectors" > "$work/seed_$seed.log" 2>&1 \
      && grep -q "kva_lane_unit_tb: PASS" "$work/seed_$seed.log"; then
    grep "kva_lane_unit_tb: PASS" "$work/seed_$seed.log"
  else
    grep -v "results checked" "$work/seed_$seed.log" | tail -25
    echo "run.sh: seed $seed FAIL"
    failed=$((failed + 1))
  fi
done

# Check the conversion alone on hard accumulator values
echo "run.sh: building the conversion testbench"
verilator --binary --timing -j 4 --top-module kva_out_unit_tb \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/out_obj" -o out_tb \
  "$root/rtl/kva_pkg.sv" "$root/rtl/common/kva_clock_gate.sv" "$cells" \
  "$tile_rtl/kva_out.sv" "$root/tests/unit/lane/kva_out_unit_tb.sv" > "$work/out_build.log" 2>&1 \
  || { tail -30 "$work/out_build.log"; echo "run.sh: FAIL, conversion build"; exit 1; }
if "$work/out_obj/out_tb" +verilator+seed+1 > "$work/out.log" 2>&1 \
    && grep -q "kva_out_unit_tb: PASS" "$work/out.log"; then
  grep "kva_out_unit_tb: PASS" "$work/out.log"
else
  tail -25 "$work/out.log"
  echo "run.sh: conversion FAIL"
  failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
  echo "run.sh: FAIL, $failed runs failed"
  exit 1
fi
echo "run.sh: PASS, seeds $seeds"
