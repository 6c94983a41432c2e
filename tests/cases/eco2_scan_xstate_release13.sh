# Repeat with "make check-cases CASES=tests/cases/eco2_scan_xstate_release13.sh": the four-state scan run must fail on
# release 1.3's routed netlist, whose pulse counters start unknown.
set -u
log=$CASE_DIR/scan_xstate.log
expected='u_occ_cxl gate_enable unknown in test mode'

# CHECK
# The simulator's command comes from the make include of the tools, as make compact-eco2-scan-xstate passes it.
XSTATE_SIM=$(make -s -f tools/tools.mk -f - print-xstate <<'MAKE'
print-xstate:
	@echo $(XSTATE_SIM)
MAKE
)
XSTATE_SIM="$XSTATE_SIM" NETLIST_SIM="$NETLIST_SIM" tclsh scripts/scan_xstate.tcl $CASE_LAYOUT/compact/src/design.json \
  $CASE_LAYOUT/compact/eco/final.v $CASE_DIR/netlist > "$log" 2>&1
status=$?
line=$(grep -m 1 "$expected" $CASE_DIR/netlist/scan.log)
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS the four-state scan run failed (exit $status): $line"
  exit 0
fi
echo "FAIL the four-state scan run gave exit $status without the expected line, see $log"
exit 1
