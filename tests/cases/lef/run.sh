#!/bin/bash
# usage: tests/cases/lef/run.sh [FOLDER]
set -u
cd "$(dirname "$0")/../../.."
folder=${1:-build/cases/lef}
rm -rf "$folder"
mkdir -p "$folder"

python3 tests/cases/lef/cases.py "$folder" || { echo "lef cases: no fixture"; exit 1; }

failures=0

# case NAME BEFORE AFTER EXPECT [PATTERN]: EXPECT is pass or fail, and PATTERN, if given, must match the report
case_run() {
  local name=$1 before=$2 after=$3 expect=$4 pattern=${5:-}
  local log=$folder/$name.log report=$folder/$name.txt
  timeout 60 python3 grade_92m/lef_compare.py "$before" "$after" "$report" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$log")
  local result=ok
  if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && [[ "$verdict" == "lef compare: PASS, "* ]] || result="FAILED, the good case did not pass"
  elif [ $status -eq 0 ] || [[ "$verdict" != "lef compare: FAIL, "* ]]; then
    result="FAILED, the check passed a bad case or gave no verdict"
  fi
  if [ "$result" = ok ] && [ "$(tail -n 1 "$report" 2> /dev/null)" != "$verdict" ]; then
    result="FAILED, the report does not end with the verdict"
  elif [ "$result" = ok ] && [ -n "$pattern" ] && ! grep -Eq "$pattern" "$report"; then
    result="FAILED, the report does not name /$pattern/"
  fi
  printf '%-12s %-8s %s\n' "$name" "exit $status" "${verdict#lef compare: }"
  if [ "$result" != ok ]; then
    echo "$name: $result, log in $log"
    failures=$((failures + 1))
  fi
}

good=$folder/good.lef
case_run good "$good" "$good" pass 'pins: 4 in both'

# drawn the same, or differing only where a new layout may
case_run reordered "$good" "$folder/reordered.lef" pass
case_run antenna "$good" "$folder/antenna.lef" pass 'antenna figures: 1 of 4 pins differ'
case_run obs "$good" "$folder/obs.lef" pass '^met2 +1 +2 +2 +1$'
grep -Eq '^met3 +0 +1 +1 +0$' "$folder/obs.txt" && grep -q 'obstructions 3 added, 1 removed$' "$folder/obs.txt" || {
  echo "obs: FAILED, the added met3 obstruction or the totals are not listed"
  failures=$((failures + 1))
}

# outline and pins that differ
case_run moved "$good" "$folder/moved.lef" fail 'after only: met2 RECT 30.061 0 30.201 0.49'
case_run size "$good" "$folder/size.lef" fail '^SIZE: 100 BY 80 before, 100 BY 80.5 after'
case_run class "$good" "$folder/class.lef" fail '^CLASS: BLOCK before, COVER after'
case_run origin "$good" "$folder/origin.lef" fail '^ORIGIN: none before, 0 0 after'
case_run symmetry "$good" "$folder/symmetry.lef" fail '^SYMMETRY: none before, X Y after'
case_run missing "$good" "$folder/missing.lef" fail '^pin data\[0\]: missing from the second'
case_run extra "$good" "$folder/extra.lef" fail '^pin spare: added in the second'
case_run direction "$good" "$folder/direction.lef" fail '^pin result: DIRECTION OUTPUT before, INOUT after'
case_run use "$good" "$folder/use.lef" fail '^pin clk: USE SIGNAL before, CLOCK after'
case_run layer "$good" "$folder/layer.lef" fail 'after only: met3 RECT 70.08 79.51 70.22 80'
case_run stripe "$good" "$folder/stripe.lef" fail 'before only: met5 RECT 10 29.2 90 30.8'

# files that can't be read, on either side
case_run no_macro "$good" "$folder/no_macro.lef" fail 'holds 0 macros'
case_run no_pin "$folder/no_pin.lef" "$good" fail 'MACRO block in .* has no PIN'
case_run two_macros "$good" "$folder/two_macros.lef" fail 'holds 2 macros'
case_run garbage "$folder/garbage.lef" "$good" fail "can't read 'SOMETHING ELSE' in PIN clk, line 16"
case_run split "$good" "$folder/split.lef" fail "can't read 'RECT  30.06 0' in PORT"
case_run truncated "$good" "$folder/truncated.lef" fail 'ends inside PIN'
case_run empty "$good" "$folder/empty.lef" fail 'holds 0 macros'
case_run no_file "$good" "$folder/none.lef" fail "can't read .*none.lef"

# a report that can't be written
timeout 60 python3 grade_92m/lef_compare.py "$good" "$good" "$folder/none/report.txt" > "$folder/no_report.log" 2>&1
status=$?
printf '%-12s %-8s %s\n' no_report "exit $status" "$(tail -n 1 "$folder/no_report.log" | sed 's/^lef compare: //')"
[ $status -ne 0 ] && tail -n 1 "$folder/no_report.log" | grep -q "^lef compare: FAIL, can't write " || {
  echo "no_report: FAILED, the check passed without its report"
  failures=$((failures + 1))
}

if [ $failures -ne 0 ]; then
  echo "lef cases: $failures failed"
  exit 1
fi
echo "lef cases: pass"
