# Repeat with "make check-cases CASES=tests/cases/reset_edge_block_late.sh": the D2H check of a link reset must fail a block that clears its D2H outputs one edge late.
set -u
log=$CASE_DIR/reset_edge_block_late.log
expected='BENCH ERROR at [0-9.]+ ns: a D2H channel is valid during the link reset'

# BAD INPUT
# A copy of the RTL whose link-side reset passes one more register after its synchroniser, so that every link-side
# register, the D2H channels' among them, clears one clk_cxl edge later than the interface states. The testbench is
# release 1.0's, unchanged.
rtl_copy=$CASE_DIR/rtl
mkdir -p "$rtl_copy"
cp rtl/*.sv "$rtl_copy/"
python3 - "$rtl_copy/dcoh.sv" <<'PY'
import sys

path = sys.argv[1]
text = open(path).read()
old_decl = "  logic cxl_rst_n;\n"
old_flop = "    cxl_rst_n        <= cxl_rst_sync_n;\n"
if text.count(old_decl) != 1 or text.count(old_flop) != 1:
    sys.exit("the link-side reset register was not found once in " + path)
text = text.replace(old_decl, old_decl + "  logic cxl_rst_late_n;\n")
text = text.replace(old_flop, "    cxl_rst_late_n   <= cxl_rst_sync_n;\n    cxl_rst_n        <= cxl_rst_late_n;\n")
open(path, "w").write(text)
PY
if [ $? -ne 0 ] || ! grep -q 'cxl_rst_n        <= cxl_rst_late_n;' "$rtl_copy/dcoh.sv"; then
  echo "FAIL the link-side reset register could not be delayed in $rtl_copy/dcoh.sv"
  exit 1
fi

# TESTBENCH
# Built from the files that design.json lists, in Verilator as the sign-off does.
files=$CASE_DIR/bench.f
python3 - design.json "$rtl_copy" "$files" <<'PY'
import json
import os
import sys

design, copy, out = sys.argv[1:]
d = json.load(open(design))
models = sorted(os.path.join("sim", f) for f in os.listdir("sim") if f.endswith(".v"))
rtl = [os.path.join(copy, os.path.basename(f)) for f in d["files"]]
bench = d["bench"]["files"]
missing = [f for f in rtl + models + bench if not os.path.isfile(f)]
if missing:
    sys.exit("missing: " + " ".join(missing))
lines = ["--top " + d["bench"]["top"], "--timescale " + d["bench"].get("timescale", "1ns/1ps"), "-Itb"]
lines += models + rtl + bench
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
# The resets fall exactly on clk_cxl and clk_fab edges, and the block still drives D2H when the third edge after
# samples it.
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
