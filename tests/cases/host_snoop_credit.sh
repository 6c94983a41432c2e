# Repeat with "make check-cases CASES=tests/cases/host_snoop_credit.sh": the snoop credit monitor must fail the run.
set -u
log=$CASE_DIR/host_snoop_credit.log
expected='host rule broken: snoop with UQID 0x009 sent with no H2D Req credit'

# TESTBENCH
# The sign-off's bench check builds the testbench. Its twelve runs are judged there, not here.
${SIGNOFF:-signoff} run signoff/dcoh.toml --only bench -j 4 --out "$CASE_DIR/signoff" > "$CASE_DIR/signoff.log" 2>&1
bench=$CASE_DIR/signoff/bench/obj/bench
if [ ! -x "$bench" ]; then
  echo "FAIL no testbench was built, see $CASE_DIR/signoff.log"
  exit 1
fi

# BAD INPUT
# Twelve snoops follow each other while the block holds no D2H Rsp credit, so the last four have no H2D Req credit.
"$bench" +test=host_snoop_credit +period_ns=0.8889 > "$log" 2>&1
status=$?
line=$(grep -E -m 1 "$expected" "$log")
if [ $status -ne 0 ] && [ -n "$line" ] && ! grep -q "BENCH PASS" "$log"; then
  echo "PASS the bench run failed (exit $status): $line"
  exit 0
fi
echo "FAIL the bench run gave exit $status without the expected line, see $log"
exit 1
