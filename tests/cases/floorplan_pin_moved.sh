# Repeat with "make check-cases CASES=tests/cases/floorplan_pin_moved.sh": the floorplan check must fail on axi_awvalid.
set -u
def=$CASE_DIR/pin_moved.def
log=$CASE_DIR/check_floorplan.log
expected='^FAULT axi_awvalid is on the east edge, not west'

# BAD LAYOUT
# axi_awvalid moves from the west edge to the same height on the east edge.
awk '/^DIEAREA/ { width = $7 }
     /^ *- axi_awvalid \+ NET/ { pin = 1 }
     pin && /\+ (FIXED|PLACED) \(/ { $0 = "        + FIXED ( " width - 42 " " $5 " ) N ;"; pin = 0 }
     { print }' "$CASE_LAYOUT/eco/final.def" > "$def" || exit 1
if ! grep -q "FIXED ( 103638 " "$def"; then
  echo "FAIL no pin axi_awvalid moved in $def"
  exit 1
fi

# CHECK
CHECK_DEF=$def CHECK_START_DEF=$CASE_LAYOUT/floorplan/floorplan.def $OPENROAD -no_splash -exit scripts/check_floorplan.tcl \
  > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the floorplan check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the floorplan check gave exit $status without the expected line, see $log"
exit 1
