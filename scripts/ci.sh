#!/bin/bash
# every landing: function checks, synthesis, placement, equivalence, early sign-off, floorplan check
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

verdict() {
    local out="$1"
    shift
    signoff run signoff/accentor_ilv.toml -j 8 "$@" | tee "$out"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step function verdict build/ci/function.txt --only lock,design,bench,coverage,mutants
step synthesis make synth
step placement make place-ci
step equivalence make equivalence
step early verdict build/ci/early.txt --early build/flow/place/accentor_ilv.def
step floorplan make floorplan-check

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
