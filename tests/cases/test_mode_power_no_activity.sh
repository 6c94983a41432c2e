# Repeat with "make check-cases CASES=tests/cases/test_mode_power_no_activity.sh": the test-mode power must refuse a missing or empty activity file.
set -u
sta=${STA:-sta}
netlist=$CASE_LAYOUT/eco/final.v
spef=$CASE_LAYOUT/handoff/dcoh_slow.spef
empty=$CASE_DIR/empty.saif
log=$CASE_DIR/power.log

# GOOD INPUTS
# The netlist and parasitics are there, so that the failures below come from the activity alone.
for file in "$netlist" "$spef"; do
  if [ ! -s "$file" ]; then
    echo "FAIL no $file"
    exit 1
  fi
done

# MISSING AND EMPTY ACTIVITY
: > "$empty"
for pair in "$CASE_DIR/missing.saif|cannot read $CASE_DIR/missing.saif" "$empty|$empty is empty"; do
  input=${pair%|*}
  expected=${pair#*|}
  rm -rf "$CASE_DIR/power"
  POWER_MODE=shift POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_ACTIVITY=$input POWER_OUT=$CASE_DIR/power \
    $sta -no_splash -exit scripts/test_mode_power.tcl > "$log" 2>&1
  status=$?
  line=$(grep -F -m 1 "FAIL $expected" "$log")
  if [ $status -eq 0 ] || [ -z "$line" ] || [ -n "$(ls "$CASE_DIR/power" 2>/dev/null)" ]; then
    echo "FAIL the test-mode power gave exit $status on $input without '$expected', or wrote a figure, see $log"
    exit 1
  fi
  echo "the test-mode power failed on $(basename "$input") (exit $status): $line"
done
echo "PASS the test-mode power failed (exit $status): $line"
exit 0
