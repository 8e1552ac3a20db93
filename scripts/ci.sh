#!/bin/bash
# every landing: function checks, synthesis, placement, equivalence, early sign-off, floorplan check,
# the ECO comparison's case, release 3.0's placement with its early sign-off, and release 3.1's
# function checks, synthesis and early sign-off, with its new bench runs on the release 3.0 RTL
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
    local config="$1"
    local out="$2"
    shift 2
    signoff run "$config" "$@" | tee "$out"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# release 3.1: the function checks of its patched copy, beside those of 1.0
fixes_function() {
    make rel31-rtl > build/ci/fixes_sources.txt 2>&1 || { tail -n 20 build/ci/fixes_sources.txt; return 1; }
    verdict signoff/accentor_ilv_3_1.toml build/ci/fixes_function.txt -j 6 \
        --only lock,design,bench,coverage,mutants --out build/signoff/fixes_function
}

mkdir -p build/ci

( step fixes_function fixes_function > build/ci/fixes_step.txt 2>&1
  grep -q '^=== fixes_function passed' build/ci/fixes_step.txt ) &
fixes_job=$!

step function verdict signoff/accentor_ilv.toml build/ci/function.txt -j 8 --only lock,design,bench,coverage,mutants
step synthesis make synth
step placement make place-ci
step equivalence make equivalence
step early verdict signoff/accentor_ilv.toml build/ci/early.txt -j 8 --early build/flow/place/accentor_ilv.def
step floorplan make floorplan-check
step eco_case make eco-changes-case
step placement_3 make rel3-place
step early_3 verdict signoff/accentor_ilv_3.toml build/ci/early_3.txt -j 8 --early build/rel3/flow/place/accentor_ilv.def
step synthesis_3_1 make rel31-synth
step early_3_1 verdict signoff/accentor_ilv_3_1.toml build/ci/early_3_1.txt -j 8 --early build/rel31/synth/accentor_ilv.v
step fixes_fault make fixes-bench-fault

# the release 3.1 function checks ran in the background
wait "$fixes_job"
fixes_status=$?
cat build/ci/fixes_step.txt
if [ "$fixes_status" -eq 0 ]; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    failures="$failures fixes_function"
fi

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
