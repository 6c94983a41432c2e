# Repeat with "make check-cases CASES=tests/cases/compact_outline_over_goal.sh": the floorplan check must fail on the outline.
set -u
export FLOW_VARIANT_SETTINGS=flow/compact.tcl
def=$CASE_DIR/outline.def
log=$CASE_DIR/check_floorplan.log
expected='^FAULT outline of [0-9.]+ um2 is over the goal of 18000.0 um2'

# BAD LAYOUT
# The die grows by one step of 0.27 um in W, to 95.04 by 190.08 um (18,065 um2), still W by 2W.
awk '/^DIEAREA / { print "DIEAREA ( 0 0 ) ( 95040 190080 ) ;"; changed++; next } { print } END { exit changed != 1 }' \
  "$CASE_LAYOUT/compact/eco/final.def" > "$def" || { echo "FAIL the layout has no DIEAREA line"; exit 1; }

# CHECK
CHECK_DEF=$def CHECK_START_DEF=$CASE_LAYOUT/compact/floorplan/floorplan.def $OPENROAD -no_splash -exit \
  scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the floorplan check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the floorplan check gave exit $status without the expected line, see $log"
exit 1
