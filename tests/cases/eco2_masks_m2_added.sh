# Repeat with "make check-cases CASES=tests/cases/eco2_masks_m2_added.sh": the mask comparison must name M2 alone when
# ECO 2's GDS gains one M2 rectangle.
set -u
gds=$CASE_LAYOUT/compact_eco2/gds/dcoh.gds
bad=$CASE_DIR/m2_added.gds
log=$CASE_DIR/compare_masks.log
expected='^masks: 1 of [0-9]+ layers differ: M2 drawing$'

# BAD GDS
# A 1 x 0.5 um rectangle on M2 drawing (20/0) in the top cell, clear of the outline's corner.
cat > $CASE_DIR/add_m2.py <<'PYTHON'
import pya
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(20, 0)).insert(pya.DBox(50.0, 60.0, 51.0, 60.5))
layout.write(target)
PYTHON
QT_QPA_PLATFORM=offscreen klayout -zz -r $CASE_DIR/add_m2.py -rd source=$gds -rd target=$bad > $CASE_DIR/add_m2.log 2>&1 || \
  { echo "FAIL could not write the bad GDS, see $CASE_DIR/add_m2.log"; exit 1; }

# CHECK
QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/compare_masks.py -rd start=$gds -rd final=$bad > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -eq 0 ] && [ -n "$line" ]; then
  echo "PASS the mask comparison named M2 alone: $line"
  exit 0
fi
echo "FAIL the mask comparison gave exit $status without the expected line, see $log"
exit 1
