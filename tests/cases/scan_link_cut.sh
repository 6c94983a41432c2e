# Repeat with "make check-cases CASES=tests/cases/scan_link_cut.sh": the scan-shift check must fail on chain 5.
set -u
netlist=$CASE_DIR/link_cut.v
log=$CASE_DIR/scan_shift.log
expected='^FAIL chain 5 breaks after 900 registers'

# BAD NETLIST
# The scan input of register 900 of chain 5, counted from zero, is tied low.
register=$(awk '$1 == 5 && ++position == 901 { gsub(/\\/, "", $2); print $2 }' "$CASE_LAYOUT/place/chains.txt")
REGISTER="\\$register " perl -0pe 's/(\Q$ENV{REGISTER}\E\s*\([^;]*?\.SI\()[^)]*\)/${1}1'"'"'b0)/' \
  "$CASE_LAYOUT/eco/final.v" > "$netlist" || exit 1
if [ -z "$register" ] || cmp -s "$netlist" "$CASE_LAYOUT/eco/final.v"; then
  echo "FAIL no register 900 of chain 5 in $CASE_LAYOUT"
  exit 1
fi

# CHECK
tclsh scripts/scan_shift.tcl "$netlist" "$CASE_LAYOUT/place/chains.txt" "$CASE_DIR/shift" > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the scan-shift check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the scan-shift check gave exit $status without the expected line, see $log"
exit 1
