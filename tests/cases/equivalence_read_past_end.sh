# Repeat with "bash tests/cases/equivalence_read_past_end.sh [BUILD [NETLIST]]": the equivalence step must refuse the reference.
set -u
cd "$(dirname "$0")/../.."

build=${1:-build}
netlist=${2:-$build/place/placed.v}
work=$(realpath "$build")/read_past_end
rm -rf "$work"
mkdir -p "$work/rtl"

# RTL WITHOUT THE GUARD
# The D2H selects read the 48-entry arrays straight through the 6-bit index again.
cp rtl/*.sv "$work/rtl/"
sed -i -e 's/uqid_entries\[12\*send_index +: 12\]/uqid_array[12*send_index +: 12]/' \
  -e 's/poison_entries\[send_index\]/poison_array[send_index]/' "$work/rtl/d2h_data_path.sv"
if cmp -s rtl/d2h_data_path.sv "$work/rtl/d2h_data_path.sv"; then
  echo "FAIL the selects of rtl/d2h_data_path.sv were not found"
  exit 1
fi
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$work/rtl/#g")

# EQUIVALENCE STEP
# The changed sources must not start a synthesis, so make takes the synthesized netlist as it stands.
make -o "$build/synth/dcoh.v" BUILD="$build" RTL="$sources" EQUIV_NETLIST="$netlist" EQUIV_DIR="$work/equivalence" equivalence > "$work/equivalence.log" 2>&1
status=$?
grep '^reference refused' "$work/equivalence.log"
if [ $status -ne 0 ] && grep -q '^reference refused, x: u_d2h.tracker_uqid$' "$work/equivalence.log"; then
  echo "PASS the equivalence step refused the reads past the end"
  exit 0
fi
echo "FAIL the equivalence step did not refuse the reads past the end (make exit $status), see $work/equivalence.log"
exit 1
