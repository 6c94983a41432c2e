# Repeat with "make check-cases CASES=tests/cases/eco1_status_in_link_reset.sh": the STATUS check must fail the release 1.1 testbench on the release 1.0 RTL.
set -u
log=$CASE_DIR/eco1_status_in_link_reset.log
expected='STATUS read sampled at the [0-9]+(st|nd|rd|th) clk_ring edge after rst_cxl_n fell, with the pin still low returned 0x[0-9a-f]{8}: bit 0 \(link side up\) must read 0 during a link reset'

# INPUTS
# The testbench and its file list come from the patched copy, whose design.json names files from the repository's
# root. The RTL is release 1.0's, listed by the root's design.json and read from OLD_RTL.
eco=${ECO_SRC:-$CASE_LAYOUT/eco1/src}
old_rtl=${OLD_RTL:-rtl}
files=$CASE_DIR/bench.f
python3 - "$eco/design.json" design.json "$old_rtl" "$files" <<'EOF'
import json
import os
import sys

eco_json, root_json, old_rtl, out = sys.argv[1:]
eco = json.load(open(eco_json))
root = json.load(open(root_json))
rtl = [os.path.join(old_rtl, os.path.relpath(f, "rtl")) for f in root["files"]]
models = sorted(os.path.join("sim", f) for f in os.listdir("sim") if f.endswith(".v"))
bench = eco["bench"]["files"]
missing = [f for f in rtl + models + bench if not os.path.isfile(f)]
if missing:
    sys.exit("missing: " + " ".join(missing))
dirs = sorted({os.path.dirname(f) for f in bench} | set(eco["bench"]["inc"]))
lines = ["--top " + eco["bench"]["top"], "--timescale " + eco["bench"].get("timescale", "1ns/1ps")]
lines += ["-I" + d for d in dirs] + models + rtl + bench
with open(out, "w") as f:
    f.write("\n".join(lines) + "\n")
with open(out + ".period", "w") as f:
    f.write("%s\n" % root["clocks"][0]["period_ns"])
EOF
if [ $? -ne 0 ] || [ ! -s "$files" ]; then
  echo "FAIL the inputs could not be listed from $eco/design.json, design.json and $old_rtl"
  exit 1
fi
period=$(cat "$files.period")

# BAD INPUT
# BENCH_SIM, where set, is a simulator command that builds and runs the sources it is given. Otherwise Verilator
# builds the testbench as the sign-off does. The run is judged by its log, since a failed check still ends in $finish.
if [ -n "${BENCH_SIM:-}" ]; then
  $BENCH_SIM -f "$files" +test=reset_link_status +period_ns=$period > "$log" 2>&1
else
  obj=$CASE_DIR/obj
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$obj" -o bench -f "$files" > "$CASE_DIR/build.log" 2>&1
  if [ ! -x "$obj/bench" ]; then
    echo "FAIL no testbench was built, see $CASE_DIR/build.log"
    exit 1
  fi
  "$obj/bench" +verilator+seed+1 +test=reset_link_status +period_ns=$period > "$log" 2>&1
fi
status=$?
line=$(grep -E -m 1 "$expected" "$log")
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
if [ -n "$line" ] && [ "$verdict" = "BENCH FAIL" ]; then
  echo "PASS the bench run failed (exit $status): $line"
  exit 0
fi
echo "FAIL the bench run gave exit $status and '${verdict:-no verdict}' without the expected line, see $log"
exit 1
