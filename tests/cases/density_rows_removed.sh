# Repeat with "make check-cases CASES=tests/cases/density_rows_removed.sh": the density report must fail on the link region.
set -u
def=$CASE_DIR/rows_removed.def
log=$CASE_DIR/report_density.log
expected='^FAULT link at [0-9.]+, over 0.70'

# BAD LAYOUT
# Three of every four rows east of the macro columns are removed from the placed DEF, on which the flow runs this
# report. The routed DEF is not used because its clock and repair buffers already take the fabric strip over the limit.
awk '/^ROW / && $4 > 30000 && ++east % 4 != 0 { next } { print }' "$CASE_LAYOUT/place/placed.def" > "$def" || exit 1

# CHECK
CHECK_DEF=$def $OPENROAD -no_splash -exit scripts/report_density.tcl > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the density report failed (exit $status): $line"
  exit 0
fi
echo "FAIL the density report gave exit $status without the expected line, see $log"
exit 1
