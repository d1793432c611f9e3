#!/bin/bash
# usage: tests/cases/pins/run.sh [FOLDER]
set -u
cd "$(dirname "$0")/../../.."
folder=${1:-build/cases/pins}
rm -rf "$folder"
mkdir -p "$folder"

python3 tests/cases/pins/cases.py "$folder" || { echo "pin cases: no fixture"; exit 1; }

failures=0

# case NAME DEF TABLE EXPECT: EXPECT is pass, or a pattern that the log must match on top of a FAIL verdict
case_run() {
  local name=$1 def=$2 table=$3 expect=$4
  local log=$folder/$name.log
  timeout 60 python3 scripts/pin_table.py compare "$def" "$table" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$log")
  local result=ok
  if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && [[ "$verdict" == "pin table: PASS, "* ]] || result="FAILED, the good case did not pass"
  elif [ $status -eq 0 ] || [[ "$verdict" != "pin table: FAIL, "* ]]; then
    result="FAILED, the check passed a bad case or gave no verdict"
  elif ! grep -Eq "$expect" "$log"; then
    result="FAILED, the log does not name /$expect/"
  fi
  printf '%-12s %-8s %s\n' "$name" "exit $status" "${verdict#pin table: }"
  if [ "$result" != ok ]; then
    echo "$name: $result, log in $log"
    failures=$((failures + 1))
  fi
}

good_def=$folder/good.def
good_table=$folder/good.tsv
case_run good "$good_def" "$good_table" pass

# a table written from the good layout holds the same shapes
python3 scripts/pin_table.py write "$good_def" "$folder/written.tsv" > "$folder/written.log" 2>&1 &&
  diff <(grep -v '^#' "$good_table" | sort) <(grep -v '^#' "$folder/written.tsv" | sort) > /dev/null || {
  echo "written: FAILED, the written table differs from the good one, see $folder/written.tsv"
  failures=$((failures + 1))
}
case_run written "$good_def" "$folder/written.tsv" pass

# layouts that differ from the table
case_run moved "$folder/moved.def" "$good_table" 'layout only: met2 \(30061 0\) \(30201 490\)'
case_run stripe "$folder/stripe.def" "$good_table" 'layout only: met5 \(10000 49201\) \(90000 50801\) GROUND'
case_run missing "$folder/missing.def" "$good_table" 'data\[1\] missing from'
case_run extra "$folder/extra.def" "$good_table" 'spare in .* is not in the table'
case_run layer "$folder/layer.def" "$good_table" 'layout only: met3 \(70080 79510\)'
case_run use "$folder/use.def" "$good_table" 'layout only: met5 .* GROUND'

# layouts that the table can't be compared with
case_run no_pins "$folder/no_pins.def" "$good_table" 'no UNITS or PINS section'
case_run count "$folder/count.def" "$good_table" 'declares 7 pins and holds 6'
case_run polygon "$folder/polygon.def" "$good_table" 'pin clk .* other than a plain rectangle'
case_run mask "$folder/mask.def" "$good_table" 'pin VGND .* other than a plain rectangle'
case_run turned "$folder/turned.def" "$good_table" 'pin clk .* is turned \(S\)'
case_run no_def "$folder/none.def" "$good_table" "can't read .*none.def"

# tables that can't be read or are cut short
case_run truncated "$good_def" "$folder/truncated.tsv" "can't read line 11 of"
case_run short "$good_def" "$folder/short.tsv" 'result in .* is not in the table'
case_run header "$good_def" "$folder/header.tsv" 'no header or another one'
case_run header_only "$good_def" "$folder/header_only.tsv" 'holds no pins'
case_run empty "$good_def" "$folder/empty.tsv" 'no header or another one'
case_run no_table "$good_def" "$folder/none.tsv" "can't read .*none.tsv"

if [ $failures -ne 0 ]; then
  echo "pin cases: $failures failed"
  exit 1
fi
echo "pin cases: pass"
