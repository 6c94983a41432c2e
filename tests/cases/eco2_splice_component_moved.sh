# Repeat with "make check-cases CASES=tests/cases/eco2_splice_component_moved.sh": the splice of ECO 2 must fail when
# a component differs from the release's.
set -u
start=$CASE_DIR/start.def
log=$CASE_DIR/splice.log
work=$CASE_LAYOUT/compact_eco2/eco2
expected='component spare_g11_nand2 changed'

# BAD START
# The release's DEF with spare_g11's NAND2 one site east of where it stands.
awk '$1 == "-" && $2 == "spare_g11_nand2" { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 54; moved++; break } }
     { print }
     END { exit moved != 1 }' "$CASE_LAYOUT/compact/eco/final.def" > "$start" || { echo "FAIL no spare_g11_nand2 in the layout"; exit 1; }

# CHECK
python3 eco/eco2_def.py splice "$start" $work/pruned.def $work/routed_changes.def $work/changed_nets.txt \
  $CASE_DIR/final.def --report $CASE_DIR/splice.rpt > "$log" 2>&1
status=$?
line=$(grep -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the splice failed (exit $status): $line"
  exit 0
fi
echo "FAIL the splice gave exit $status without the expected line, see $log"
exit 1
