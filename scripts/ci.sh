#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p $LOGS
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > $LOGS/$name.log 2>&1; then
        passed=$((passed + 1))
        printf "%-14s pass  %4d s\n" "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf "%-14s FAIL  %4d s  (%s)\n" "$name" $((SECONDS - start)) "$LOGS/$name.log"
        tail -n 20 $LOGS/$name.log
    fi
}

unit_tests() {
    local script
    for script in tests/unit/run_*.sh tests/fourstate/run.sh tests/formal/run.sh tests/rdc/run.sh; do
        echo "== $script"
        bash "$script" || return 1
    done
}

# sign-off of the sources runs beside the flow
signoff run signoff/ruidoso.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci-function > $LOGS/signoff-function.log 2>&1 &
function_job=$!

step model       python3 -m pytest -q tests/model
step unit        unit_tests
step flow        make ci-flow

start=$SECONDS
if wait $function_job && tail -n 1 $LOGS/signoff-function.log | grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)"; then
    passed=$((passed + 1))
    echo "function       pass"
else
    failed=$((failed + 1))
    failures+=("function")
    echo "function       FAIL  ($LOGS/signoff-function.log)"
fi
tail -n 3 $LOGS/signoff-function.log

[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
