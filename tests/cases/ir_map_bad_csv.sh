# Repeat with "make check-cases CASE_LAYOUT=build/final CASES=tests/cases/ir_map_bad_csv.sh": the IR map must refuse a voltage with no value.
set -u
source_csv=$CASE_LAYOUT/signoff/full/ir/VDD.voltage.csv
good=$CASE_DIR/VDD.voltage.csv
bad=$CASE_DIR/VDD_nan.voltage.csv
empty=$CASE_DIR/VDD_empty.voltage.csv
log=$CASE_DIR/ir_map.log
expected='^ir_map: .*VDD_nan.voltage.csv line 1000: .* is not finite'

# GOOD COPY
# The unedited pins must map, so that the failures below come from the edits alone.
head -n 5000 "$source_csv" > "$good" || exit 1
python3 scripts/ir_map.py --rail VDD "$good" "$CASE_DIR/good.png" || { echo "FAIL the map failed on good pins"; exit 1; }

# MISSING AND EMPTY FILES
: > "$empty"
for pair in "$CASE_DIR/missing.csv|cannot read" "$empty|is empty"; do
  input=${pair%|*}
  python3 scripts/ir_map.py --rail VDD "$input" "$CASE_DIR/bad.png" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q "^ir_map: .*${pair#*|}" "$log"; then
    echo "FAIL the IR map gave exit $status on $input without '${pair#*|}', see $log"
    exit 1
  fi
  cat "$log"
done

# BAD LINE
# A drop solve that does not converge writes nan voltages, which must stop the map rather than leave a blank bin.
awk -F, -v OFS=, 'NR == 1000 { $6 = "-nan" } { print }' "$good" > "$bad" || exit 1
python3 scripts/ir_map.py --rail VDD "$bad" "$CASE_DIR/bad.png" > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ] && [ ! -e "$CASE_DIR/bad.png" ]; then
  echo "PASS the IR map failed (exit $status): $line"
  exit 0
fi
echo "FAIL the IR map gave exit $status without the expected line, see $log"
exit 1
