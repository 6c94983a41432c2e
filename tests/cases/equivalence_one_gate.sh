# Repeat with "bash tests/cases/equivalence_one_gate.sh [BUILD [NETLIST]]": the equivalence step must fail with exit 1.
set -u
cd "$(dirname "$0")/../.."

build=${1:-build}
netlist=${2:-$build/place/placed.v}
work=$(realpath "$build")/one_gate
rm -rf "$work"
mkdir -p "$work"

# CHANGED NETLIST
# The first AND2 that drives the D pin of an output register becomes an OR2 of the same size and threshold, so the
# difference reaches a port one clock later.
gate=$(awk '
  BEGIN { RS = ";" }
  FNR == 1 { pass++ }
  pass == 1 && $1 == "output" { ports[$NF] = 1 }
  pass == 1 && $1 ~ /^(DFF|SDF)/ && match($0, /\.D\( *[^ )]+/) {
    register = $2
    sub(/^\\/, "", register)
    sub(/\$.*$/, "", register)
    sub(/^.*\./, "", register)
    sub(/\[.*$/, "", register)
    if (register in ports) {
      net = substr($0, RSTART + 3, RLENGTH - 3)
      sub(/^ +/, "", net)
      feeds[net] = 1
    }
  }
  pass == 2 && $1 ~ /^AND2x[0-9]+_ASAP7_75t_/ && match($0, /\.Y\( *[^ )]+/) {
    net = substr($0, RSTART + 3, RLENGTH - 3)
    sub(/^ +/, "", net)
    if (net in feeds) {
      print $2
      exit
    }
  }
' "$netlist" "$netlist")
if [ -z "$gate" ]; then
  echo "FAIL no AND2 drives an output register in $netlist"
  exit 1
fi
awk -v gate="$gate" '!done && $1 ~ /^AND2x[0-9]+_ASAP7_75t_/ && $2 == gate { sub(/AND2x/, "OR2x"); done = 1 } { print }' \
  "$netlist" > "$work/changed.v"
echo "changed gate: $gate, AND2 to OR2, in $work/changed.v"
diff "$netlist" "$work/changed.v"

# EQUIVALENCE STEP
# make gives "Error 1" when the check itself exits 1, which is the verdict "not equivalent".
make BUILD="$build" EQUIV_NETLIST="$work/changed.v" EQUIV_DIR="$work/equivalence" equivalence > "$work/equivalence.log" 2>&1
status=$?
tail -n 3 "$work/equivalence.log"
if [ $status -ne 0 ] && [ -f "$work/equivalence/report.json" ] && grep -q '\] Error 1$' "$work/equivalence.log"; then
  echo "PASS the equivalence step found the changed gate"
  exit 0
fi
echo "FAIL the equivalence step did not find the changed gate (make exit $status), see $work/equivalence.log"
exit 1
