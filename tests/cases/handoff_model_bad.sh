# Repeat with "make check-cases CASES=tests/cases/handoff_model_bad.sh" after make handoff: the spoilt model must fail.
set -u
views=$CASE_LAYOUT/handoff
out=$CASE_DIR
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export FLOW_THREADS=${COMPARE_THREADS:-4}
expected='^fault: axi_awready: clock to output, max differs by [0-9.]+ ps'

# BAD VIEWS
# The folder links to the good views. The functional slow model is a copy whose arcs into axi_awready have their
# delay tables scaled by 1.5, and a second folder lacks the slow parasitics.
mkdir -p "$out/handoff" "$out/no_spef"
for file in "$views"/*; do
  [ -f "$file" ] && ln -sf "$(realpath "$file")" "$out/handoff/"
  [ -f "$file" ] && ln -sf "$(realpath "$file")" "$out/no_spef/"
done
rm -f "$out/handoff/dcoh_func_slow.lib" "$out/no_spef/dcoh_slow.spef"
python3 - "$views/dcoh_func_slow.lib" "$out/handoff/dcoh_func_slow.lib" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("axi_awready")')
end = text.index('\n    pin(', start)
scaled = 0

def scale(table):
    global scaled
    scaled += 1
    return re.sub(r'-?\d+(\.\d+)?', lambda number: '%.2f' % (1.5 * float(number.group())), table.group())

pin = re.sub(r'(cell_rise|cell_fall)\(\w+\) \{\s*values\([^)]*\);', lambda table: re.sub(
    r'values\([^)]*\)', scale, table.group()), text[start:end])
if scaled != 4:
    sys.exit('expected four delay tables in axi_awready, found %d' % scaled)
open(sys.argv[2], 'w').write(text[:start] + pin + text[end:])
PY

# COMPARISONS
log=$out/compare.log
CLOCK_MODE=func HANDOFF_CORNER=slow HANDOFF_DIR=$out/handoff ${STA:-sta} -no_splash -exit scripts/handoff_compare.tcl \
  > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
missing_log=$out/no_spef.log
CLOCK_MODE=func HANDOFF_CORNER=slow HANDOFF_DIR=$out/no_spef ${STA:-sta} -no_splash -exit scripts/handoff_compare.tcl \
  > "$missing_log" 2>&1
missing_status=$?
missing=$(grep -m 1 "^fault: missing or empty: .*dcoh_slow.spef" "$missing_log")

if [ $status -ne 0 ] && [ -n "$line" ] && [ $missing_status -ne 0 ] && [ -n "$missing" ]; then
  echo "PASS the comparison failed on the missing parasitics (exit $missing_status): $missing"
  echo "PASS the comparison failed on the scaled model (exit $status): $line"
  exit 0
fi
echo "FAIL the comparison gave exit $status on the scaled model and $missing_status without parasitics, see $log and $missing_log"
exit 1
