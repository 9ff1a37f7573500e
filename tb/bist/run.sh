#!/usr/bin/env bash
# Build and run the memory BIST unit testbench with Verilator

set -euo pipefail
cd "$(dirname "$0")/../.."

build_dir=${BUILD_DIR:-build/tb/bist}
mkdir -p "$build_dir"

echo "bist unit bench: building in $build_dir"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
  --top-module msdd_bist_unit_tb --Mdir "$build_dir/obj" -o msdd_bist_unit_tb \
  rtl/msdd_bist.sv tb/bist/msdd_bist_memory.sv tb/bist/msdd_bist_unit_tb.sv \
  > "$build_dir/build.log" 2>&1 || { tail -20 "$build_dir/build.log"; exit 1; }

"$build_dir/obj/msdd_bist_unit_tb" | tee "$build_dir/run.log"
grep -v '^- ' "$build_dir/run.log" | tail -1 | grep -qx 'BENCH PASS'
