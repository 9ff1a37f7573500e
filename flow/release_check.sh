#!/usr/bin/env bash
# A release's copy against its sums
#
# Every file of rtl/, tb/, model/ and design.json in the copy must have the sum that the release's sums file
# gives, and the copy must hold no other file there.
# Usage: flow/release_check.sh RELEASE COPY SUMS
set -uo pipefail
release=$1
copy=$2
sums=$(realpath "$3")
cd "$copy" || { echo "release $release check: no copy at $copy"; exit 1; }
status=0
grep -v '^#' "$sums" | sha256sum --quiet --strict -c - || status=1
diff <(grep -v '^#' "$sums" | cut -c 67- | sort) <(find rtl tb model design.json -type f | sort) || status=1
if [ $status -ne 0 ]; then
  echo "release $release check: $copy differs from release $release's sums in $3. FAIL"
  exit 1
fi
echo "release $release check: $(grep -vc '^#' "$sums") files of $copy equal release $release's sums. PASS"
