# Repeat with "make check-cases CASES=tests/cases/compact_lef_pin_order.sh": the comparison of edges and order must fail.
set -u
released=$CASE_LAYOUT/handoff/dcoh.lef
if [ ! -s "$released" ]; then
  echo "FAIL no $released; run make handoff first"
  exit 1
fi

# BAD INPUT
# axi_awvalid and axi_wvalid trade names, so each stands on the west edge in the other's place.
sed -e 's/\baxi_awvalid\b/axi_swap_name/g' -e 's/\baxi_wvalid\b/axi_awvalid/g' -e 's/\baxi_swap_name\b/axi_wvalid/g' \
  "$released" > "$CASE_DIR/swapped.lef"
if cmp -s "$released" "$CASE_DIR/swapped.lef"; then
  echo "FAIL no pin was swapped"
  exit 1
fi

# COMPARISON
# The view compared with itself passes first, so the failure below is the swap's.
log=$CASE_DIR/compare.log
if ! python3 scripts/compare_lef.py --order "$released" "$released" > "$CASE_DIR/same.log" 2>&1; then
  echo "FAIL the view does not match itself, see $CASE_DIR/same.log"
  exit 1
fi
python3 scripts/compare_lef.py --order "$released" "$CASE_DIR/swapped.lef" > "$log" 2>&1
status=$?
line=$(grep -m 1 '^FAULT west edge' "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the comparison failed (exit $status): $line"
  exit 0
fi
echo "FAIL the comparison gave exit $status without the expected lines, see $log"
exit 1
