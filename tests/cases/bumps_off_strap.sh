# Repeat with "make check-cases CASES=tests/cases/bumps_off_strap.sh": the bumps must refuse a grid moved off them.
set -u
def=$CASE_DIR/bumps_off_strap.def
log=$CASE_DIR/bumps.log
expected='^bump VDD at \([0-9.]+, [0-9.]+\) lies on no M9 strap of its rail'

# BAD LAYOUT
# Every M9 strap of VDD, as a pin and as a wire, moves 2.5 um east, where the VSS straps are.
awk '/^PINS/ { pins = 1 }
     /^END PINS/ { pins = 0 }
     /^SPECIALNETS/ { nets = 1 }
     /^END SPECIALNETS/ { nets = 0 }
     /^ *- / { vdd = ($2 == "VDD") }
     pins && vdd && /\+ FIXED \(/ { $4 = $4 + 2500 }
     nets && vdd && $2 == "M9" && $5 == "SHAPE" { $8 = $8 + 2500; $12 = $12 + 2500 }
     { print }' "$CASE_LAYOUT/eco/final.def" > "$def" || exit 1
if cmp -s "$def" "$CASE_LAYOUT/eco/final.def"; then
  echo "FAIL the VDD pin was not moved"
  exit 1
fi

# CHECK
BUMPS_DEF=$def BUMPS_OUT=$CASE_DIR/bumps.toml $OPENROAD -no_splash -exit scripts/bumps.tcl > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the bump check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the bump check gave exit $status without the expected line, see $log"
exit 1
