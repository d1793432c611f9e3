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

# stage 3's column: its cluster in the channel, moved west out of the column, and a layout without the column
python3 $here/make_fixture.py "$folder/column.def" "$folder/macro.lef" --stage-column ||
  { echo "spare cases: no column fixture"; exit 1; }
case_run column "$folder/column.def" pass --stage-column 3
cp "$folder/column.def" "$folder/column_moved.def"
python3 $here/damage.py "$folder/column_moved.def" move-cluster 07 -175 0 || failures=$((failures + 1))
case_run column_moved "$folder/column_moved.def" 'fail \(stage 3 column\)$' --stage-column 3
case_run column_missing "$folder/good.def" 'fail \(stage 3 column, no SRAM g_stage\[3\]' --stage-column 3

# used spares: S and A1 of c02's mux on two logic nets, X on a new net that takes over one load
used_list() {
  printf '# spare pins that the change connects\ninstance\tcell\tcluster\tpin\tnet\n'
  printf 'spare_c02_mux2_2_0\tsky130_fd_sc_hd__mux2_2\tc02\t%s\t%s\n' S net20 A1 net21 X 'id_revision_read[0]'
}
used_list > "$folder/pins.tsv"
load=$(sed -nE 's/^\s*- net30 \( \S+ \S+ \) \( (\S+) (\S+) \).*/\1 \2/p' "$folder/good.def")
cp "$folder/good.def" "$folder/used.def"
for move in "spare_c02_mux2_2_0 S net20" "spare_c02_mux2_2_0 A1 net21" 'spare_c02_mux2_2_0 X id_revision_read\[0\]' \
  "$load id_revision_read\\[0\\]"; do
  python3 $here/damage.py "$folder/used.def" connect $move > /dev/null || failures=$((failures + 1))
done

case_run used "$folder/used.def" pass --used "$folder/pins.tsv"
for expect in 'clusters the change leaves incomplete: spare_c02$' \
  'note  the change leaves no complete cluster in lane_tile2' \
  "X +id_revision_read\\\\\[0\\\\\] +listed, drives ${load/ //}$" \
  'reach of the clusters left complete +[0-9.]+ um.* [1-9][0-9]* logic cells beyond'; do
  grep -Eq "$expect" "$folder/used.log" || { echo "used: FAILED, the log lacks /$expect/"; failures=$((failures + 1)); }
done
grep -q "^spare_c02_mux2_2_0	.*	used A1=net21 S=net20 X=id_revision_read\[0\]$" "$folder/used.tsv" && \
  grep -q "^spare_c02_inv_1_0	.*	unused$" "$folder/used.tsv" || {
  echo "used: FAILED, the spare list does not mark the used spare"
  failures=$((failures + 1))
}
[ "$(grep -c '	spare_c' "$folder/used_far.tsv" 2>/dev/null)" -gt 0 ] || {
  echo "used: FAILED, no far cells listed in $folder/used_far.tsv"
  failures=$((failures + 1))
}

case_run used_not_listed "$folder/used.def" 'fail \(tie-off'
case_run used_not_connected "$folder/good.def" 'fail \(used, 3 of 3 not as listed' --used "$folder/pins.tsv"

python3 $here/damage.py "$folder/used.def" connect-unlisted --output "$folder/unlisted.def" > /dev/null ||
  failures=$((failures + 1))
case_run unlisted "$folder/unlisted.def" 'fail \(unlisted, 1 connected' --used "$folder/pins.tsv"
grep -q "connected but not in the change's list" "$folder/unlisted.log" || {
  echo "unlisted: FAILED, the connected pin is not named"
  failures=$((failures + 1))
}

{ used_list; printf 'spare_c02_mux2_2_7\tsky130_fd_sc_hd__mux2_2\tc02\tS\tnet20\n'; } > "$folder/unknown.tsv"
case_run used_unknown "$folder/used.def" 'fail \(used, 1 of 4' --used "$folder/unknown.tsv"

# a used list that can't be read fails
used_list | cut -f 1-4 > "$folder/no_net.tsv"
{ used_list; printf 'spare_c02_mux2_2_0 sky130_fd_sc_hd__mux2_2 c02 A0 net22\n'; } > "$folder/spaces.tsv"
used_list | head -n 2 > "$folder/empty.tsv"
case_run used_missing "$folder/used.def" 'fail \(no used list at ' --used "$folder/missing.tsv"
case_run used_no_net "$folder/used.def" 'fail \(.*header lacks net' --used "$folder/no_net.tsv"
case_run used_unparsed "$folder/used.def" 'fail \(.*line 6: unparsed line' --used "$folder/spaces.tsv"
case_run used_empty "$folder/used.def" 'fail \(.*lists no pin' --used "$folder/empty.tsv"

if [ $failures -ne 0 ]; then
  echo "spare cases: $failures failed"
  exit 1
fi
echo "spare cases: pass"
