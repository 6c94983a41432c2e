# Repeat with "make check-cases CASES=tests/cases/reset_edge_count_moved.sh": the D2H check of a link reset must fail a model that counts one edge too few.
set -u
log=$CASE_DIR/reset_edge_count_moved.log
expected='BENCH ERROR at [0-9.]+ ns: a D2H channel is valid during the link reset'

# BAD INPUT
# A copy of the testbench whose model expects the D2H outputs low one clk_cxl edge after the fall earlier, as a model
# would that counted the edge of a fall exactly on an edge as the first after it.
copy=$CASE_DIR/tb
mkdir -p "$copy"
cp tb/*.sv "$copy/"
sed -i 's/localparam int D2H_LOW_EDGE = 3;/localparam int D2H_LOW_EDGE = 2;/' "$copy/dcoh_ref.sv"
if ! grep -q 'localparam int D2H_LOW_EDGE = 2;' "$copy/dcoh_ref.sv"; then
  echo "FAIL the model's edge count was not found in $copy/dcoh_ref.sv"
  exit 1
fi

# TESTBENCH
# Built from the files that design.json lists, in Verilator as the sign-off does.
files=$CASE_DIR/bench.f
python3 - design.json "$copy" "$files" <<'PY'
import json
import os
import sys

design, copy, out = sys.argv[1:]
d = json.load(open(design))
models = sorted(os.path.join("sim", f) for f in os.listdir("sim") if f.endswith(".v"))
bench = [os.path.join(copy, os.path.basename(f)) for f in d["bench"]["files"]]
missing = [f for f in d["files"] + models + bench if not os.path.isfile(f)]
if missing:
    sys.exit("missing: " + " ".join(missing))
lines = ["--top " + d["bench"]["top"], "--timescale " + d["bench"].get("timescale", "1ns/1ps"), "-I" + copy]
lines += models + d["files"] + bench
with open(out, "w") as f:
    f.write("\n".join(lines) + "\n")
with open(out + ".period", "w") as f:
    f.write("%s\n" % d["clocks"][0]["period_ns"])
PY
if [ $? -ne 0 ] || [ ! -s "$files" ]; then
  echo "FAIL the inputs could not be listed from design.json"
  exit 1
fi
period=$(cat "$files.period")
obj=$CASE_DIR/obj
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$obj" -o bench -f "$files" > "$CASE_DIR/build.log" 2>&1
if [ ! -x "$obj/bench" ]; then
  echo "FAIL no testbench was built, see $CASE_DIR/build.log"
  exit 1
fi

# RUN
# The resets fall exactly on clk_cxl and clk_fab edges, and the block still drives D2H at the second edge after.
"$obj/bench" +verilator+seed+1 +test=reset_on_edge +period_ns=$period > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
if [ -n "$line" ] && [ "$verdict" = "BENCH FAIL" ]; then
  echo "PASS the bench run failed (exit $status): $line"
  exit 0
fi
echo "FAIL the bench run gave exit $status and '${verdict:-no verdict}' without the expected line, see $log"
exit 1
