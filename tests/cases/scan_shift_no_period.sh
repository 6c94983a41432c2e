# Repeat with "make check-cases CASES=tests/cases/scan_shift_no_period.sh": the scan-shift check must stop on a design description without clk_cxl's period.
set -u
design=$CASE_DIR/design.json
log=$CASE_DIR/scan_shift.log
expected='^FAIL no period of clk_cxl in '

# BAD DESIGN DESCRIPTION
# A copy of design.json in which clk_cxl's entry names its period target_ns only, so that the link PLL's period,
# which the shift simulation runs at, cannot be read.
sed -E 's/("port": "clk_cxl", )"period_ns": [0-9.]+, /\1/' design.json > "$design" || exit 1
if ! grep -q '"port": "clk_cxl", "period_ns"' design.json || grep -q '"port": "clk_cxl", "period_ns"' "$design"; then
  echo "FAIL clk_cxl's period was not found and removed in design.json"
  exit 1
fi

# CHECK
CAPTURE_DESIGN=$design tclsh scripts/scan_shift.tcl "$CASE_LAYOUT/eco/final.v" "$CASE_LAYOUT/place/chains.txt" \
  "$CASE_DIR/shift" > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the scan-shift check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the scan-shift check gave exit $status without the expected line, see $log"
exit 1
