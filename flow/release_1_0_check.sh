#!/usr/bin/env bash
# Release 1.0's copy against release 1.0's sums
#
# Every file of rtl/, tb/, model/ and design.json in the copy must have the sum that eco/release_1_0.sha256
# gives, and the copy must hold no other file there.
# Usage: flow/release_1_0_check.sh COPY SUMS
set -uo pipefail
copy=$1
sums=$(realpath "$2")
cd "$copy" || { echo "release 1.0 check: no copy at $copy"; exit 1; }
status=0
grep -v '^#' "$sums" | sha256sum --quiet --strict -c - || status=1
diff <(grep -v '^#' "$sums" | cut -c 67- | sort) <(find rtl tb model design.json -type f | sort) || status=1
if [ $status -ne 0 ]; then
  echo "release 1.0 check: $copy differs from release 1.0's sums in $2. FAIL"
  exit 1
fi
echo "release 1.0 check: $(grep -vc '^#' "$sums") files of $copy equal release 1.0's sums. PASS"
