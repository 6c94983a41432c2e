# Repeat with "make check-cases CASES=tests/cases/compact_spare_moved.sh": the spare check must fail on registers west of the macros.
set -u
export FLOW_VARIANT_SETTINGS=flow/compact.tcl
def=$CASE_DIR/spare_moved.def
log=$CASE_DIR/check_spares.log
expected='^FAULT .* is [0-9.]+ um from the nearest spare group, over 15\.0$'

# BAD LAYOUT
# The group nearest the point (11, 105) um serves the dense registers west of the macro columns at mid height. Its
# thirteen cells move to the die's south-west corner, inside the keep-out, where they serve no register. The group
# is picked by place because the lattice's numbering changes with the floorplan.
awk -v aim_x=11000 -v aim_y=105000 '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  FNR == NR {
    if (inside && $1 == "-" && $2 ~ /^spare_/ && match($0, /\( -?[0-9]+ -?[0-9]+ \)/)) {
      group = $2
      sub(/_[a-z0-9]+$/, "", group)
      split(substr($0, RSTART + 2, RLENGTH - 4), at, " ")
      sum_x[group] += at[1]; sum_y[group] += at[2]; cells[group]++
    }
    next
  }
  FNR == 1 {
    for (group in cells) {
      distance = (sum_x[group] / cells[group] - aim_x) ^ 2 + (sum_y[group] / cells[group] - aim_y) ^ 2
      if (chosen == "" || distance < nearest) { chosen = group; nearest = distance }
    }
    print "moved " chosen > "/dev/stderr"
  }
  inside && $1 == "-" && index($2, chosen "_") == 1 && substr($2, length(chosen) + 2) ~ /^[a-z0-9]+$/ &&
    sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 0 0 )") { moved++ }
  { print }
  END { exit moved != 13 }' "$CASE_LAYOUT/compact/eco/final.def" "$CASE_LAYOUT/compact/eco/final.def" > "$def" ||
  { echo "FAIL no spare group of 13 placed cells moved"; exit 1; }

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
