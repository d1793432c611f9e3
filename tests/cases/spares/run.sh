#!/bin/bash
# usage: tests/cases/spares/run.sh [FOLDER]
set -u
cd "$(dirname "$0")/../../.."
folder=${1:-build/spare_check/cases}
rm -rf "$folder"
mkdir -p "$folder"

here=tests/cases/spares
python3 $here/make_fixture.py "$folder/good.def" "$folder/macro.lef" || { echo "spare cases: no fixture"; exit 1; }

failures=0

# case NAME DEF EXPECT [CHECK OPTION]: EXPECT is pass, or a pattern that the verdict line must match
case_run() {
  local name=$1 def=$2 expect=$3
  shift 3
  local log=$folder/$name.log
  python3 scripts/check_spares.py "$def" --macro-lef "$folder/macro.lef" --list "$folder/$name.tsv" "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep '^spares: ' "$log" | tail -1)
  local result=ok
  if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && [ "$verdict" = "spares: pass" ] || result="FAILED, the good case did not pass"
  elif [ $status -eq 0 ] || [ "$verdict" = "spares: pass" ]; then
    result="FAILED, the check passed a bad case"
  elif ! grep -Eq "$expect" <<< "$verdict"; then
    result="FAILED, the verdict does not name /$expect/"
  fi
  printf '%-16s %-8s %s\n' "$name" "exit $status" "$verdict"
  grep -E '^spares: fail  ' "$log" | sed 's/^/                 /'
  if [ "$result" != ok ]; then
    echo "$name: $result, log in $log"
    failures=$((failures + 1))
  fi
}

case_run good "$folder/good.def" pass

cp "$folder/good.def" "$folder/remove_cluster.def"
python3 $here/damage.py "$folder/remove_cluster.def" remove-cluster || failures=$((failures + 1))
case_run remove_cluster "$folder/remove_cluster.def" 'fail \(.*lane_tile0'

cp "$folder/good.def" "$folder/float_input.def"
python3 $here/damage.py "$folder/float_input.def" float-input || failures=$((failures + 1))
case_run float_input "$folder/float_input.def" 'fail \(.*tie-off, 1 floating'
grep -q 'spare_c00_sdfxtp_1_0 D is floating' "$folder/float_input.log" || {
  echo "float_input: FAILED, the floating pin is not listed"
  failures=$((failures + 1))
}

# a check that can't read its input must fail, never pass
head -n 4000 "$folder/good.def" > "$folder/truncated.def"
case_run truncated "$folder/truncated.def" 'fail \(COMPONENTS: the file ends inside the section'
case_run no_cell_lef "$folder/good.def" 'fail \(no LEF at ' --cell-lef "$folder/missing.lef"

if [ $failures -ne 0 ]; then
  echo "spare cases: $failures failed"
  exit 1
fi
echo "spare cases: pass"
