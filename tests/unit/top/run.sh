#!/usr/bin/env bash
# Top-level unit benches

set -uo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/top_rtl/unit}
jobs=${THREADS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
     "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
     "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
top_units=(rtl/msdd_pkg.sv rtl/msdd_sram_256x32.sv rtl/msdd_sram_256x16.sv rtl/msdd_sync.sv
           rtl/msdd_reset_sync.sv rtl/msdd_bist.sv rtl/msdd_ingest.sv rtl/msdd_queue.sv
           rtl/msdd_dispatch.sv rtl/msdd_bus_stage.sv rtl/msdd_collect.sv rtl/msdd_apb.sv
           rtl/msdd_regs.sv rtl/msdd_cdc.sv rtl/msdd_mode.sv rtl/msdd_top.sv)
failed=0

# Build one bench with Verilator
build() {
  local top=$1
  shift
  echo "unit: building $top"
  verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -O2 -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs "$jobs" --top-module "$top" --Mdir "$build/$top" "${kit[@]}" "$@" \
    > "$build/$top.build.log" 2>&1 || { tail -20 "$build/$top.build.log"; return 1; }
}

# Run one bench and judge its last line
run() {
  local top=$1
  shift
  local log="$build/$top${1:+.${1#+}}.log"
  "$build/$top/V$top" "$@" > "$log" 2>&1
  if [ "$(grep -c 'BENCH PASS' "$log")" = 1 ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "unit: $top${*:+ $*} passed"
  else
    echo "unit: $top${*:+ $*} FAILED, see $log"
    failed=$((failed + 1))
  fi
}

mkdir -p "$build"

build sram_tb rtl/msdd_sram_256x32.sv tests/unit/top/sram_tb.sv && run sram_tb || failed=$((failed + 1))

build bist_tb rtl/msdd_sram_256x32.sv rtl/msdd_sram_256x16.sv rtl/msdd_bist.sv tests/unit/top/bist_tb.sv \
  && run bist_tb || failed=$((failed + 1))

if build top_tb "${top_units[@]}" tests/unit/top/detector_stub.sv tests/unit/top/top_tb.sv; then
  for test in regs commit traffic bist resets; do
    run top_tb "+test=$test"
  done
else
  failed=$((failed + 1))
fi

build top_burst_tb rtl/msdd_pkg.sv $(ls rtl/*.sv | grep -v msdd_pkg.sv) tests/unit/top/top_burst_tb.sv \
  && run top_burst_tb || failed=$((failed + 1))

echo "unit: $failed failed"
[ "$failed" = 0 ]
