# Repeat with "make check-cases CASES=tests/cases/scan_record_swapped.sh": the scan-shift check must fail on chain 3.
set -u
record=$CASE_DIR/chains.txt
log=$CASE_DIR/scan_shift.log
expected='^FAIL chain 3 departs from the record at register 700,'

# BAD RECORD
# Registers 700 and 701 of chain 3 trade places.
awk '$1 == 3 { position++ }
     $1 == 3 && position == 701 { held = $0; next }
     { print }
     $1 == 3 && position == 702 { print held }' "$CASE_LAYOUT/place/chains.txt" > "$record" || exit 1

# CHECK
tclsh scripts/scan_shift.tcl "$CASE_LAYOUT/eco/final.v" "$record" "$CASE_DIR/shift" > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the scan-shift check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the scan-shift check gave exit $status without the expected line, see $log"
exit 1
