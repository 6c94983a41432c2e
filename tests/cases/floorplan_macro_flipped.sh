# Repeat with "make check-cases CASES=tests/cases/floorplan_macro_flipped.sh": the floorplan check must fail on one SRAM.
set -u
def=$CASE_DIR/macro_flipped.def
log=$CASE_DIR/check_floorplan.log
expected='^FAULT u_data_ram.*4.*u_mem is R0, not MY'

# BAD LAYOUT
# u_data_ram[4] in the east column loses its mirror, so its pins face the west column.
sed 's/^\( *- u_data_ram\\\[4\\\]\.u_mem fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' \
  "$CASE_LAYOUT/eco/final.def" > "$def" || exit 1
if ! grep -q '^ *- u_data_ram\\\[4\\\]\.u_mem fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* ) N ;' "$def"; then
  echo "FAIL no u_data_ram[4] of the east column in $CASE_LAYOUT/eco/final.def"
  exit 1
fi

# CHECK
CHECK_DEF=$def CHECK_START_DEF=$CASE_LAYOUT/floorplan/floorplan.def $OPENROAD -no_splash -exit scripts/check_floorplan.tcl \
  > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the floorplan check failed (exit $status): $line"
  exit 0
fi
echo "FAIL the floorplan check gave exit $status without the expected line, see $log"
exit 1
