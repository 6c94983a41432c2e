# Repeat with "make check-cases CASES=tests/cases/host_go_flood.sh": the GO rule monitor must fail the run.
set -u
log=$CASE_DIR/host_go_flood.log
expected='host rule broken: GO_WritePull on slot [01] for CQID 0x8[0-9a-f]{2}, which has no request waiting for a GO'

# TESTBENCH
# The sign-off's bench check builds the testbench. Its twelve runs are judged there, not here.
${SIGNOFF:-signoff} run signoff/dcoh.toml --only bench -j 4 --out "$CASE_DIR/signoff" > "$CASE_DIR/signoff.log" 2>&1
bench=$CASE_DIR/signoff/bench/obj/bench
if [ ! -x "$bench" ]; then
  echo "FAIL no testbench was built, see $CASE_DIR/signoff.log"
  exit 1
fi

# BAD INPUT
# An unexpected GO arrives in every cycle while 32 lines hold their GOs.
"$bench" +test=host_go_flood +period_ns=0.8889 > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ] && ! grep -q "BENCH PASS" "$log"; then
  echo "PASS the bench run failed (exit $status): $line"
  exit 0
fi
echo "FAIL the bench run gave exit $status without the expected line, see $log"
exit 1
