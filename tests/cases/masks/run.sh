#!/bin/bash
# usage: tests/cases/masks/run.sh [FOLDER]
set -u
cd "$(dirname "$0")/../../.."
folder=${1:-build/cases/masks}
python=${PYTHON_EXE:-python3}
rm -rf "$folder"
mkdir -p "$folder"

"$python" tests/cases/masks/make_fixture.py "$folder" || { echo "mask cases: no fixture"; exit 1; }

failures=0

# case NAME BEFORE AFTER EXPECT [CHECK OPTION]: EXPECT is pass, or a pattern that the verdict line must match
case_run() {
  local name=$1 before=$2 after=$3 expect=$4
  shift 4
  local log=$folder/$name.log
  timeout 120 "$python" scripts/check_masks.py "$before" "$after" --top iqi --list "$folder/$name.tsv" --threads 1 "$@" \
    > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep '^masks: \(pass\|fail\)' "$log" | tail -1)
  local result=ok
  if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && [ "$verdict" = "masks: pass" ] || result="FAILED, the good case did not pass"
  elif [ $status -eq 0 ] || [ "$verdict" = "masks: pass" ]; then
    result="FAILED, the check passed a bad case"
  elif ! grep -Eq "$expect" <<< "$verdict"; then
    result="FAILED, the verdict does not name /$expect/"
  fi
  printf '%-16s %-8s %s\n' "$name" "exit $status" "$verdict"
  if [ "$result" != ok ]; then
    echo "$name: $result, log in $log"
    failures=$((failures + 1))
  fi
}

# mask list rows as layer.purpose gds
listed() {
  grep -v '^#' "$folder/$1.tsv" | tail -n +2 | cut -f 1-3 | awk '{ print $1 "." $3 " " $2 }' | paste -sd ' '
}

case_run good "$folder/before.gds" "$folder/good.gds" pass
[ "$(listed good)" = "met1.drawing 68/20 via.drawing 68/44" ] || {
  echo "good: FAILED, the mask list holds '$(listed good)' instead of met1 and via"
  failures=$((failures + 1))
}

case_run identical "$folder/before.gds" "$folder/before.gds" pass
[ -z "$(listed identical)" ] && grep -q 'the layouts are identical' "$folder/identical.log" || {
  echo "identical: FAILED, the mask list is not empty"
  failures=$((failures + 1))
}

case_run identical_flat "$folder/before.gds" "$folder/before.gds" pass --flat

case_run moved_cell "$folder/before.gds" "$folder/moved_cell.gds" \
  'fail \(not allowed: nwell.drawing 64/20, diff.drawing 65/20, poly.drawing 66/20, .*li1.drawing 67/20\)'
case_run via4 "$folder/before.gds" "$folder/via4.gds" 'fail \(not allowed: via4.drawing 71/44\)'

# a check that can't read its input must fail, never pass
case_run missing "$folder/before.gds" "$folder/missing.gds" 'fail \(.*missing.gds: no such file\)'
case_run truncated "$folder/before.gds" "$folder/truncated.gds" 'fail \(.*truncated.gds: Unexpected end-of-file'
case_run no_top "$folder/before.gds" "$folder/good.gds" 'fail \(.*before.gds: no cell iqi_top\)' --top iqi_top
case_run no_layer_map "$folder/before.gds" "$folder/good.gds" 'fail \(no layer map at ' \
  --layer-map "$folder/missing.lyp"

if [ $failures -ne 0 ]; then
  echo "mask cases: $failures failed"
  exit 1
fi
echo "mask cases: pass"
