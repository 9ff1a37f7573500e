#!/usr/bin/env bash
# Copy of the RTL with its array indices spoiled

set -euo pipefail
cd "$(dirname "$0")/.."

dir=$1
rm -rf "$dir/rtl" "$dir/rtl_data"
mkdir -p "$dir"
cp -r rtl "$dir/rtl"
cp -r rtl "$dir/rtl_data"

# Replace one line, which must be there exactly once
spoil() {
  local file=$dir/$1 from=$2 to=$3
  if [ "$(grep -cF -- "$from" "$file")" != 1 ]; then
    echo "index spoil: '$from' is not in $1 exactly once"
    exit 1
  fi
  FROM=$from TO=$to perl -pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$file"
  grep -qF -- "$to" "$file" || { echo "index spoil: $1 unchanged"; exit 1; }
  echo "index spoil: $1: $to"
}

# Send the sine select to 5, a ninth bit word out, and slot 5 into a search without its first flag
spoil rtl/msdd_engine.sv "assign sine_select = 3'd4 - cosine_select;" "assign sine_select = 3'd5 - cosine_select;"
spoil rtl/msdd_result.sv "if (word == 4'(RESULT_WORDS - 1)) begin" "if (word == 4'(RESULT_WORDS)) begin"
spoil rtl/msdd_detector.sv "assign nco_first = run && step == 8'h00;" "assign nco_first = run && step == 8'h00 && slot != 3'd5;"

# Force bit 3 of the word into the offset subtraction of a second copy, so that words 1 to 7 read past the bits
spoil rtl_data/msdd_result.sv "res_data <= bits[(word - 1'b1) * WORD_W +: WORD_W];" \
  "res_data <= bits[({1'b1, word[2:0]} - 1'b1) * WORD_W +: WORD_W];"
