# Repeat with "make check-cases CASES=tests/cases/grade_gray_bound_missing.sh": the Gray pointer bound check must fail the grade's constraints without their 600 ps bounds.
set -u
sdc=$CASE_DIR/sdc
log=$CASE_DIR/gray_bound.log
report=$CASE_DIR/gray_bound.rpt
expected='^FAIL cpl_wr_ptr_gray: the path to .* has a required time of [0-9.]+ ps, above the bound of 600 ps'

# BAD CONSTRAINTS
# A copy of the grade's constraint folder whose crossings file lacks the two 600 ps bounds on the link-side Gray
# pointers, so that their bits keep only the crossing's bound of one link period. The mode files source the copy.
mkdir -p "$sdc"
for file in constraints/grade_1250/*.sdc; do
  sed "s|constraints/grade_1250/|$sdc/|g" "$file" > "$sdc/$(basename "$file")" || exit 1
done
grep -v '^set_max_delay 600 ' constraints/grade_1250/crossings.sdc > "$sdc/crossings.sdc"
if [ "$(grep -c '^set_max_delay 600 ' constraints/grade_1250/crossings.sdc)" -ne 2 ] || \
   grep -q '^set_max_delay 600 ' "$sdc/crossings.sdc"; then
  echo "FAIL the two 600 ps bounds were not found and removed in constraints/grade_1250/crossings.sdc"
  exit 1
fi

# CHECK
# The grade's routed layout, as make grade-gray-bound checks it.
CLOCK_MODE=func BOUND_DB=$CASE_LAYOUT/g1250/eco/final.odb BOUND_OUT=$report FLOW_BUILD=$CASE_LAYOUT/g1250 \
  FLOW_CONSTRAINTS=$sdc $PNR_RUN scripts/gray_bound.tcl > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$report" 2>/dev/null)
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the Gray pointer bound check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the Gray pointer bound check gave exit $status without the expected line, see $log and $report"
exit 1
