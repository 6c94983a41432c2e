# Repeat with "make check-cases CASES=tests/cases/eco1_register_missing.sh": the ECO stage must stop at its query.
set -u
reference=$CASE_LAYOUT/eco1/synth/dcoh.v
for file in "$reference" "$CASE_LAYOUT/eco/final.odb" "$CASE_LAYOUT/place/chains.txt"; do
  if [ ! -s "$file" ]; then
    echo "FAIL no $file; run make eco1 first"
    exit 1
  fi
done

# BAD INPUT
# A reference netlist in which the new flag register has another name, as if the patch and the stage disagreed.
build=$CASE_DIR/build
mkdir -p "$build/eco1/synth" "$build/place" "$build/eco"
ln -s "$(realpath "$CASE_LAYOUT/eco/final.odb")" "$build/eco/final.odb"
ln -s "$(realpath "$CASE_LAYOUT/place/chains.txt")" "$build/place/chains.txt"
sed 's/u_ring\.link_current\$/u_ring.link_fresh$/' "$reference" > "$build/eco1/synth/dcoh.v"
if cmp -s "$reference" "$build/eco1/synth/dcoh.v"; then
  echo "FAIL the flag register was not found in $reference"
  exit 1
fi

# ECO STAGE
log=$CASE_DIR/eco1.log
FLOW_BUILD=$build FLOW_HOOKS=tools/eco1_hooks $PNR_RUN eco/eco1.tcl > "$log" 2>&1
status=$?
line=$(grep -m 1 'no register u_ring.link_current' "$log")
if [ $status -ne 0 ] && [ -n "$line" ] && [ ! -e "$build/eco1/final.odb" ]; then
  echo "PASS the ECO stage stopped (exit $status): $line"
  exit 0
fi
echo "FAIL the ECO stage gave exit $status without the expected line, see $log"
exit 1
