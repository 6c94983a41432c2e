# Repeat with "make check-cases CASES=tests/cases/eco1_gray_pointer_jump.sh": the Gray pointer check must fail the run.
set -u
source_dir=$CASE_LAYOUT/eco1/src
log=$CASE_DIR/gray_pointer_jump.log
expected='gray check: cpl_wr_ptr_gray jumped from [0-9a-f]{2} to 00 with the fabric side out of reset'
if [ ! -s "$source_dir/design.json" ]; then
  echo "FAIL no patched sources in $source_dir; run make eco1 first"
  exit 1
fi

# BAD INPUT
# In a copy of release 1.1's RTL the fabric reset seen on the link clock is inverted where it guards the completion
# write pointer, so a link reset alone clears the pointer while the fabric side still reads it.
rtl=$CASE_DIR/rtl
mkdir -p "$rtl"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source_dir/design.json") || exit 1
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$source_dir/design.json") || exit 1
cp $rtl_files "$rtl"/ || exit 1
sed -i 's/^\( *assign cxl_keep_rst_n = cxl_rst_n || \)fab_rst_in_cxl_n;/\1!fab_rst_in_cxl_n;/' "$rtl/dcoh.sv"
if ! grep -q 'assign cxl_keep_rst_n = cxl_rst_n || !fab_rst_in_cxl_n;' "$rtl/dcoh.sv"; then
  echo "FAIL no completion pointer guard in $source_dir/rtl/dcoh.sv to invert"
  exit 1
fi
copied=""
for file in $rtl_files; do
  copied="$copied $rtl/$(basename "$file")"
done

# TESTBENCH
# Built in Verilator, as the sign-off runs it. The C++ is compiled without optimisation, which takes under two minutes
# where -O1 took eleven, and the run stops at the first failed check anyway.
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$CASE_DIR/obj" -o bench --top-module dcoh_tb \
  $copied sim/asap7_cells.v sim/fakeregfile_128x64.v $bench_files > "$CASE_DIR/build.log" 2>&1
bench=$CASE_DIR/obj/bench
if [ ! -x "$bench" ]; then
  echo "FAIL no testbench was built, see $CASE_DIR/build.log"
  exit 1
fi

# RUN
# The link reset run clears the pointer with completions queued and the fabric side out of reset.
"$bench" +test=reset_link +period_ns=0.8889 > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ] && ! grep -q "BENCH PASS" "$log"; then
  echo "PASS the bench run failed (exit $status): $line"
  exit 0
fi
echo "FAIL the bench run gave exit $status without the expected line, see $log"
exit 1
