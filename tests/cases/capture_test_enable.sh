# Repeat with "make check-cases CASES=tests/cases/capture_test_enable.sh": the capture-pulse check must fail on clk_fab.
set -u
netlist=$CASE_DIR/test_enable.v
log=$CASE_DIR/capture_pulses.log
expected='^FAIL .*capture.*clk_fab:.* [0-9]+ pulses from no source'

# BAD NETLIST
# The fabric controller's gate takes scan_en on its test enable, so a fall of scan_en in the high phase of clk_fab
# passes a pulse at once.
perl -0pe 's/(\\u_occ_fab\.u_gate\.u_icg\s*\([^;]*?\.SE\()[^)]*\)/${1}scan_en)/' "$CASE_LAYOUT/eco/final.v" \
  > "$netlist" || exit 1
if ! grep -q "SE(scan_en)" "$netlist"; then
  echo "FAIL no clock gate of u_occ_fab in $CASE_LAYOUT/eco/final.v"
  exit 1
fi

# CHECK
tclsh scripts/capture_pulses.tcl "$netlist" "$CASE_DIR/capture" > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the capture-pulse check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the capture-pulse check gave exit $status without the expected line, see $log"
exit 1
