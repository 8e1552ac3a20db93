#!/bin/bash
# every landing: function checks, synthesis, placement, equivalence, early sign-off, floorplan check,
# the ECO comparisons' cases, release 3.0's placement with its early sign-off, and release 2.1's bench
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

# release 1.1: the function checks of the patched copy, beside those of 1.0
lane_id_function() {
    make eco-rtl > build/ci/lane_id_sources.txt 2>&1 || { tail -n 20 build/ci/lane_id_sources.txt; return 1; }
    verdict signoff/accentor_ilv_lane_id.toml build/ci/lane_id_function.txt -j 6 \
        --only lock,design,bench,coverage,mutants --out build/signoff/lane_id_function
}

# release 2.1: its bench on the sources with the revision patches
revision_function() {
    make rel21-rtl > build/ci/revision_sources.txt 2>&1 || { tail -n 20 build/ci/revision_sources.txt; return 1; }
    verdict signoff/accentor_ilv_2_1.toml build/ci/revision_function.txt -j 2 \
        --only lock,design,bench --out build/signoff/revision_function
}

mkdir -p build/ci

( step lane_id_function lane_id_function > build/ci/lane_id_step.txt 2>&1
  grep -q '^=== lane_id_function passed' build/ci/lane_id_step.txt ) &
lane_id_job=$!
( step revision_function revision_function > build/ci/revision_step.txt 2>&1
  grep -q '^=== revision_function passed' build/ci/revision_step.txt ) &
revision_job=$!

step function verdict signoff/accentor_ilv.toml build/ci/function.txt -j 8 --only lock,design,bench,coverage,mutants
step synthesis make synth
step placement make place-ci
step equivalence make equivalence
step early verdict signoff/accentor_ilv.toml build/ci/early.txt -j 8 --early build/flow/place/accentor_ilv.def
step floorplan make floorplan-check
step eco_case make eco-changes-case
step revision_case make revision-changes-case
step placement_3 make rel3-place
step early_3 verdict signoff/accentor_ilv_3.toml build/ci/early_3.txt -j 8 --early build/rel3/flow/place/accentor_ilv.def

# the release 1.1 function checks ran in the background
wait "$lane_id_job"
lane_id_status=$?
cat build/ci/lane_id_step.txt
if [ "$lane_id_status" -eq 0 ]; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    failures="$failures lane_id_function"
fi

wait "$revision_job"
revision_status=$?
cat build/ci/revision_step.txt
if [ "$revision_status" -eq 0 ]; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    failures="$failures revision_function"
fi

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
