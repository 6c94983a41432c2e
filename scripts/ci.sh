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
  signoff run signoff/dcoh.toml --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci-function -j 12 | tee build/ci/function.out
  verdict build/ci/function.out
}

eco1_function_checks() {
  make build/eco1/src/design.json || return 1
  signoff run signoff/dcoh_eco1.toml --only "$CI_ECO1_CHECKS" --out build/signoff/ci-eco1 -j 12 | tee build/ci/eco1.out
  verdict build/ci/eco1.out
}

g1250_function_checks() {
  make grade-source || return 1
  signoff run signoff/dcoh_1250.toml --only "$CI_GRADE_CHECKS" --out build/signoff/ci-g1250 -j 12 | tee build/ci/g1250.out
  verdict build/ci/g1250.out
}

compact_function_checks() {
  make compact-source || return 1
  signoff run signoff/dcoh_compact.toml --only "$CI_COMPACT_CHECKS" --out build/signoff/ci-compact -j 12 | tee build/ci/compact.out
  verdict build/ci/compact.out
}

compact_eco2_function_checks() {
  make compact-eco2-source || return 1
  signoff run signoff/dcoh_compact_eco2.toml --only "$CI_COMPACT_ECO2_CHECKS" --out build/signoff/ci-compact-eco2 -j 12 | \
    tee build/ci/compact_eco2.out
  verdict build/ci/compact_eco2.out
}

early_checks() {
  signoff run signoff/dcoh.toml --early build/place/placed.def --out build/signoff/ci-early -j 8 | tee build/ci/early.out
  verdict build/ci/early.out
}

CI_FUNCTION_CHECKS="${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
CI_ECO1_CHECKS="${CI_ECO1_CHECKS:-lock,design,bench}"
CI_GRADE_CHECKS="${CI_GRADE_CHECKS:-lock,design,bench}"
CI_COMPACT_CHECKS="${CI_COMPACT_CHECKS:-lock,design,bench}"
CI_COMPACT_ECO2_CHECKS="${CI_COMPACT_ECO2_CHECKS:-lock,design,bench}"

# The four benches of release 1.1's sources and of ECO 2's run side by side, each into its own log, and count as four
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
parallel_steps eco1 g1250 compact compact_eco2
step place make place
step checks make checks
step equivalence make equivalence
step early early_checks

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
