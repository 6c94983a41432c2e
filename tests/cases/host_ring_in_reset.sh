# Repeat with "make check-cases CASES=tests/cases/host_ring_in_reset.sh": the counter read monitor must fail the run.
set -u
log=$CASE_DIR/host_ring_in_reset.log
expected='integration rule broken: ring read of register 0x02 while rst_cxl_n is low'

# TESTBENCH
# The sign-off's bench check builds the testbench. Its twelve runs are judged there, not here.
${SIGNOFF:-signoff} run signoff/dcoh.toml --only bench -j 4 --out "$CASE_DIR/signoff" > "$CASE_DIR/signoff.log" 2>&1
bench=$CASE_DIR/signoff/bench/obj/bench
if [ ! -x "$bench" ]; then
  echo "FAIL no testbench was built, see $CASE_DIR/signoff.log"
  exit 1
fi

# BAD INPUT
# STATUS and LINES_SENT are read 200 ns into a link reset of 1 us, at six phases of the snapshot handshake.
"$bench" +test=host_ring_in_reset +period_ns=0.8889 > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ] && ! grep -q "BENCH PASS" "$log"; then
  echo "PASS the bench run failed (exit $status): $line"
  exit 0
fi
echo "FAIL the bench run gave exit $status without the expected line, see $log"
exit 1
