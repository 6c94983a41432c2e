# Repeat with "make check-cases CASES=tests/cases/eco1_patch_stale.sh": the patched copy must not be made.
set -u

# BAD INPUT
# A project whose ring node has one line inside the patch's context written another way, as if the RTL had moved on.
project=$CASE_DIR/project
mkdir -p "$project/scripts"
cp -r rtl tb sim design.json "$project/"
cp scripts/xcheck.sh "$project/scripts/"
sed -i "s/read_value = {16'd0, stream_en};/read_value = {16'h0, stream_en};/" "$project/rtl/register_ring_node.sv"
if cmp -s rtl/register_ring_node.sv "$project/rtl/register_ring_node.sv"; then
  echo "FAIL the line to change was not found in rtl/register_ring_node.sv"
  exit 1
fi

# PATCHED COPY
log=$CASE_DIR/prepare.log
(cd "$project" && python3 "$OLDPWD/eco/prepare_source.py" "$OLDPWD/eco/eco1.patch" "$CASE_DIR/copy") > "$log" 2>&1
status=$?
line=$(grep -m 1 'does not apply cleanly' "$log")
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the copy was refused (exit $status): $line"
  exit 0
fi
echo "FAIL making the copy gave exit $status without the expected line, see $log"
exit 1
