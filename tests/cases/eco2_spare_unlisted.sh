# Repeat with "make check-cases CASES=tests/cases/eco2_spare_unlisted.sh": the spare check must fail on ECO 2's layout
# when the spares that the change used are not listed.
set -u
log=$CASE_DIR/check_spares.log
expected='^FAULT spare_occ_cxl_and2a/A is on _045529_, not spare_occ_cxl_lo$'

# CHECK
# The derivative's own settings list no used spare, so every spare that ECO 2 wired in counts as one in use.
CHECK_DEF=$CASE_LAYOUT/compact_eco2/eco/final.def CHECK_CHAINS=$CASE_LAYOUT/compact_eco2/place/chains.txt \
  FLOW_VARIANT_SETTINGS=flow/compact.tcl $OPENROAD -no_splash -exit scripts/check_spares.tcl > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the spare check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the spare check gave exit $status without the expected line, see $log"
exit 1
