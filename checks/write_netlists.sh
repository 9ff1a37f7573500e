#!/usr/bin/env bash
# Netlists of both levels

set -euo pipefail
cd "$(dirname "$0")/.."

out=${NETLIST_DIR:?}
top_level=${TOP_LEVEL:?set TOP_LEVEL to the top to check, as make does}
detector_level=${CHECK_DETECTOR:?set CHECK_DETECTOR to the detector to check, as make does}
mkdir -p "$out"

# The top's netlist keeps its module's name, whichever top it is written from.
for level in msdd_detector msdd_top; do
  folder=build/$detector_level
  [ $level = msdd_top ] && folder=build/$top_level

  # Take the latest placed or routed layout
  database=$(ls $folder/[5-9]_*.odb 2>/dev/null | sort | tail -n 1 || true)
  if [ -z "$database" ]; then
    echo "netlist: no placed layout of $level in $folder, run 'make all LEVEL=$(basename $folder)' first"
    exit 1
  fi

  # Write the netlist, and the estimated wires when asked
  settings=(INPUT_DB="$database" NETLIST_OUT="$out/$level.v")
  if [ -n "${ESTIMATE:-}" ]; then
    settings+=(SPEF_OUT="$out/$level.spef" LIB_FILES="$CHECK_SLOW_LIBS")
  fi
  rm -f "$out/$level.v" "$out/$level.spef"
  if ! env "${settings[@]}" $PNR_RUN -log "$out/$level.log" checks/netlist.tcl > /dev/null; then
    echo "netlist: writing $level from $database failed, see $out/$level.log"
    exit 1
  fi
  echo "$database" > "$out/$level.source"
  echo "netlist: $level from $database, $(grep -c '^ sg13g2_sdf' "$out/$level.v") scan flops, $(grep -c '^ sg13g2_sdf[^ ]* spare_' "$out/$level.v") of them spares"
  grep "^netlist:" "$out/$level.log" | sed "s/^netlist:/netlist: $level,/" || true
done

# List the kit's cell and memory models
cells=$PDK_REF/sg13g2_stdcell/verilog
memories=$PDK_REF/sg13g2_sram/verilog
{
  echo "+define+FUNCTIONAL"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$memories/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
} > "$out/kit.f"
