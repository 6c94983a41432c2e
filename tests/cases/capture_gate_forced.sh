# Repeat with "make check-cases CASES=tests/cases/capture_gate_forced.sh": the capture-pulse check must fail on clk_cxl.
set -u
netlist=$CASE_DIR/gate_forced.v
log=$CASE_DIR/capture_pulses.log
expected='^FAIL .*capture.*clk_cxl:.* [0-9]+ PLL pulses where 2 were due'

# BAD NETLIST
# The link controller's gate enable is tied high, so its gate passes every clk_cxl edge while scan_en is low.
sed 's/\.ENA(\\u_occ_cxl\.gate_enable )/.ENA(1'"'"'b1)/' "$CASE_LAYOUT/eco/final.v" > "$netlist" || exit 1
if ! grep -q "ENA(1'b1)" "$netlist"; then
  echo "FAIL no gate enable of u_occ_cxl in $CASE_LAYOUT/eco/final.v"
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
