# Repeat with "make check-cases CASES=tests/cases/compact_spare_in_chain.sh": the spare check must fail on spare_g20_dff.
set -u
export FLOW_VARIANT_SETTINGS=flow/compact.tcl
record=$CASE_DIR/chains.txt
log=$CASE_DIR/check_spares.log
expected='^FAULT spare_g20_dff is in scan chain 5 of the record$'

# BAD RECORD
# The flip-flop of spare_g20 joins chain 5 after its hundredth register. The layout itself is unchanged.
awk '{ print }
     $1 == 5 && ++position == 100 { print "5 spare_g20_dff"; added++ }
     END { exit added != 1 }' "$CASE_LAYOUT/compact/place/chains.txt" > "$record" || { echo "FAIL chain 5 is too short"; exit 1; }

# CHECK
CHECK_DEF=$CASE_LAYOUT/compact/eco/final.def CHECK_CHAINS=$record $OPENROAD -no_splash -exit scripts/check_spares.tcl > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the spare check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the spare check gave exit $status without the expected line, see $log"
exit 1
