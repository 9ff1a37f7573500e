#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run its runs

set -euo pipefail
cd "$(dirname "$0")/.."

# INSIDE=1 adds the checkers bound inside the design and runs tb/runs_inside.txt
inside=${INSIDE:-0}
if [ "$inside" = 1 ]; then
  build_dir=${BUILD_DIR:-build/tb/inside}
  bound="tb/msdd_macro_guard.sv tb/msdd_detector_probe.sv tb/msdd_index_checker.sv tb/msdd_state_checker.sv"
  run_list=tb/runs_inside.txt
else
  build_dir=${BUILD_DIR:-build/tb/verilator}
  bound=""
  run_list=tb/runs.txt
fi
threads=${THREADS:-1}
period_ns=${PERIOD_NS:-6.51}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build_dir"

# Compile
echo "bench: building in $build_dir"
start=$(date +%s.%N)
verilator --binary --timing -O2 --x-assign fast --x-initial unique \
  --timescale 1ns/1ps --top-module msdd_tb -Wno-fatal -Wno-lint -Wno-style \
  --threads "$threads" --build-jobs 4 -DFUNCTIONAL \
  -Itb --Mdir "$build_dir/obj" -o msdd_tb ${EXTRA_FLAGS:-} \
  rtl/msdd_pkg.sv $(ls rtl/*.sv | grep -v msdd_pkg.sv) \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.sv \
  tb/msdd_tb_pkg.sv $bound tb/msdd_tb.sv \
  > "$build_dir/build.log" 2>&1 || { tail -40 "$build_dir/build.log"; exit 1; }
echo "bench: built in $(echo "$(date +%s.%N) - $start" | bc) s"

# Run
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(grep -v '^#' "$run_list" | grep -v '^$')
fi
status=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build_dir/${name//[^A-Za-z0-9_,=-]/_}.log"
  start=$(date +%s.%N)
  "$build_dir/obj/msdd_tb" $run +period_ns="$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator closes with its own report lines, which begin with "- "
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|ERROR" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf 'bench: %-40s %s %6.2f s  %s\n' "$run" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'bench: total %.2f s of simulation\n' "$total"
exit $status
