# Repeat with "make check-cases CASES=tests/cases/slvt_swapped.sh": the SLVT check must fail just over its limit.
set -u
def=$CASE_DIR/slvt_swapped.def
log=$CASE_DIR/check_slvt.log
expected='^FAULT SLVT holds 3[3-9]\.[0-9]+% of the cells, over 32%'

# BAD LAYOUT
# Every third RVT logic cell takes its SLVT twin, which brings the share from about 3% to about 33%.
awk '/^COMPONENTS/ { inside = 1 }
     /^END COMPONENTS/ { inside = 0 }
     inside && $3 ~ /_ASAP7_75t_R$/ && $3 !~ /^(FILLER|TAPCELL|DECAP)/ && ++rvt % 3 == 0 { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") }
     { print }' "$CASE_LAYOUT/eco/final.def" > "$def" || exit 1

# CHECK
CHECK_DEF=$def $OPENROAD -no_splash -exit scripts/check_slvt.tcl > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the SLVT check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the SLVT check gave exit $status without the expected line, see $log"
exit 1
