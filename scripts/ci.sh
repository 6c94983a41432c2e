#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# TOOLS PRESENT
for tool in signoff verilator openroad sta yosys make python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "ci: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 30 "$log"
  fi
}

verdict() {
  local log="$1"
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks() {
  make eco3-source || return 1
  signoff run signoff/dcoh_eco3.toml --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci-function -j 12 | \
    tee build/ci/function.out
  verdict build/ci/function.out
}

eco3_1250_function_checks() {
  make eco3-1250-source || return 1
  signoff run signoff/dcoh_1250_eco3.toml --only "$CI_GRADE_CHECKS" --out build/signoff/ci-eco3-1250 -j 12 | \
    tee build/ci/eco3_1250.out
  verdict build/ci/eco3_1250.out
}

eco3_compact_function_checks() {
  make eco3-compact-source || return 1
  signoff run signoff/dcoh_compact_eco3.toml --only "$CI_COMPACT_CHECKS" --out build/signoff/ci-eco3-compact -j 12 | \
    tee build/ci/eco3_compact.out
  verdict build/ci/eco3_compact.out
}

early_checks() {
  signoff run signoff/dcoh_eco3.toml --early build/eco3/place/placed.def --out build/signoff/ci-early -j 8 | \
    tee build/ci/early.out
  verdict build/ci/early.out
}

CI_FUNCTION_CHECKS="${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
CI_GRADE_CHECKS="${CI_GRADE_CHECKS:-lock,design,bench}"
CI_COMPACT_CHECKS="${CI_COMPACT_CHECKS:-lock,design,bench}"

# The benches of the grade's and the derivative's sources run side by side, each into its own log, and count as two
# steps.
parallel_steps() {
  local pids=""
  local name
  for name in "$@"; do
    ( step "$name" "${name}_function_checks" > "build/ci/$name.step" 2>&1; ) &
    pids="$pids $!"
  done
  wait $pids
  for name in "$@"; do
    cat "build/ci/$name.step"
    if grep -q "^ci: $name passed" "build/ci/$name.step"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $name"
    fi
  done
}

step function function_checks
parallel_steps eco3_1250 eco3_compact
step place make eco3-place
step checks make eco3-placed-checks
step equivalence make eco3-equivalence
step early early_checks

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
