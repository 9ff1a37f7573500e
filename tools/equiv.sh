#!/usr/bin/env bash
# Equivalence of the routed netlist and the RTL

set -uo pipefail

level=$1
spoil=${2:-}
repo=$(readlink -f "$(dirname "$0")/..")
cd "$repo"

fail() {
  echo "equiv $level: $* EQUIV FAIL"
  exit 1
}

# Check the inputs
for file in "$NETLIST" "$FINAL_NETLIST" "$STAGES/ladder.txt" tools/equiv/${level}_rtl.yaml tools/equiv/${level}_layout.yaml; do
  [ -e "$file" ] || fail "$file is missing."
done
command -v "$SYNTH" > /dev/null || fail "$SYNTH is not installed."
command -v "$EQUIV" > /dev/null || fail "$EQUIV is not installed."

# Resolve the run folder
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder and reads everything from in/ below it.
mkdir -p "$EQUIV_DIR"
dir=$(readlink -f "$EQUIV_DIR")
rm -rf "$dir/in" "$dir"/*.out "$dir"/*.json "$dir"/*.log
mkdir -p "$dir/in/lib"
echo "equiv $level: running in $dir"

# Write the reference without the scan outputs
options=(--top "$level" -o "$dir/in/ref.v" --findings "$dir/in/findings.txt" --remove-port scan_out)
for lib in $LIB_FILES; do
  options+=(--lib "$lib")
done
for box in $BLACKBOXES; do
  options+=(--blackbox "$box")
done
"$SYNTH" ref "${options[@]}" $RTL_FILES > "$dir/ref.out" 2>&1 || { tail -20 "$dir/ref.out"; fail "the reference could not be written."; }
grep -E "^(x|z|undriven|full_case|parallel_case|latch) " "$dir/in/findings.txt" | sed "s/^/equiv $level: reference finding: /"
if grep -qE "^z " "$dir/in/findings.txt"; then
  fail "the reference holds z, which the jobs do not allow for."
fi

# Copy the stages, the libraries and the netlists
cp -r "$STAGES" "$dir/in/stages"
cp $LIB_FILES "$dir/in/lib/"
python3 checks/prepare_netlist.py "$NETLIST" "$dir/in/synth.v" "$level" --drop scan_out || fail "no netlist copy."
python3 checks/prepare_netlist.py "$FINAL_NETLIST" "$dir/in/final.v" "$level" --drop scan_out ${spoil:+--swap "$spoil"} \
  || fail "no netlist copy."

# Prove the RTL against synthesis, then synthesis against the routed netlist
# The self-test spoils only the routed netlist and runs only the second step.
steps="rtl layout"
[ -n "$spoil" ] && steps=layout
cd "$dir"
status=0
for step in $steps; do
  start=$(date +%s)
  "$EQUIV" --config "$repo/tools/equiv/${level}_$step.yaml" > "$step.out" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -o "Verdict: .*" "$step.out" | tail -1 | cut -c1-200)
  echo "equiv $level: $step step exit $code in $seconds s: ${verdict:-no verdict}"
  echo "$step $seconds s, exit $code" >> times.txt
  if [ -n "$spoil" ]; then
    [ "$code" -eq 1 ] || status=1
  else
    [ "$code" -eq 0 ] || status=1
  fi
done

# Judge
if [ -n "$spoil" ]; then
  [ "$status" -eq 0 ] || fail "the layout step did not find the exchanged bits of $spoil."
  echo "equiv $level: the spoiled routed netlist failed as it should. EQUIV PASS"
else
  [ "$status" -eq 0 ] || fail "a step did not prove equivalence (only exit 0 passes)."
  echo "equiv $level: the routed netlist equals the RTL. EQUIV PASS"
fi
