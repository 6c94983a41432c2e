# Repeat with "make check-cases CASES=tests/cases/compact_spare_missing.sh": the spare check must fail on spare_g11.
set -u
export FLOW_VARIANT_SETTINGS=flow/compact.tcl
def=$CASE_DIR/spare_missing.def
log=$CASE_DIR/check_spares.log
expected='^FAULT spare_g11 has no nand2$'

# BAD LAYOUT
# The NAND2 of spare_g11 leaves the components and its two pins leave the group's tie net.
awk '/^COMPONENTS / { $2 = $2 - 1 }
     $1 == "-" && $2 == "spare_g11_nand2" { removed++; next }
     { gsub(/ \( spare_g11_nand2 [A-Z0-9]+ \)/, "") }
     { print }
     END { exit removed != 1 }' "$CASE_LAYOUT/compact/eco/final.def" > "$def" || { echo "FAIL no spare_g11_nand2 in the layout"; exit 1; }

# CHECK
CHECK_DEF=$def CHECK_CHAINS=$CASE_LAYOUT/compact/place/chains.txt $OPENROAD -no_splash -exit scripts/check_spares.tcl > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the spare check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the spare check gave exit $status without the expected line, see $log"
exit 1
