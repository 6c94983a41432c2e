#!/bin/sh
set -u
cd "$(dirname "$0")/.."

# The four-state simulator command, with its top set to dcoh_xcheck_tb, comes from tools/tools.mk.
if [ -z "${XCHECK_SIM:-}" ]; then
  echo "FAIL no four-state simulator command in XCHECK_SIM"
  exit 1
fi

dir=${XCHECK_DIR:-build/xcheck}
mkdir -p "$dir"
log=$dir/xcheck.log
$XCHECK_SIM tb/dcoh_xcheck_tb.sv rtl/*.sv sim/*.v "$@" > "$log" 2>&1
status=$?
grep '^XCHECK' "$log"
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "FAIL four-state reset check, see $log"
  exit 1
fi
echo "PASS four-state reset check"
