# Repeat with "make check-cases CASES=tests/cases/eco1_lef_pin_moved.sh": the view comparison must fail.
set -u
released=$CASE_LAYOUT/handoff/dcoh.lef
if [ ! -s "$released" ]; then
  echo "FAIL no $released; run make handoff first"
  exit 1
fi

# BAD INPUT
# The first pin's first shape moves up by two M4 tracks, as if a rebuilt view had lost the released pin places.
awk '
  !done && /^ *RECT / { $3 = sprintf("%.3f", $3 + 0.096); $5 = sprintf("%.3f", $5 + 0.096); done = 1 }
  { print }
' "$released" > "$CASE_DIR/moved.lef"
if cmp -s "$released" "$CASE_DIR/moved.lef"; then
  echo "FAIL no pin shape was moved"
  exit 1
fi

# COMPARISON
log=$CASE_DIR/compare.log
python3 scripts/compare_lef.py "$released" "$CASE_DIR/moved.lef" > "$log" 2>&1
status=$?
line=$(grep -m 1 '^FAULT pin' "$log")
if [ $status -ne 0 ] && [ -n "$line" ] && grep -q '^FAIL 1 differences' "$log"; then
  echo "PASS the comparison failed (exit $status): $line"
  exit 0
fi
echo "FAIL the comparison gave exit $status without the expected lines, see $log"
exit 1
