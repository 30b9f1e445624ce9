#!/usr/bin/env bash
# runs the checks of continuous integration and counts them
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 20 "$log"
    fi
}

# a verdict of PARTIAL is the best that --only and --early can give
verdict() {
    local log=$1
    shift
    signoff "$@" > "$log.out" 2>&1
    local status=$?
    cat "$log.out"
    [ $status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "$log.out"
}

# the function checks run beside the flow, on their own cores
verdict build/ci/function_top run signoff/riverine_rmt.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/ci/signoff_top > /dev/null 2>&1 &
function_top=$!

step xprop make xprop
step xprop-fails make xprop-fails
step fabric-reset make fabric-reset
step fabric-reset-fails make fabric-reset-fails
step slice-globalplace make ci-flow NUM_CORES=8
step slice-early verdict build/ci/slice_early run signoff/rmt_slice.toml --early build/rmt_slice/globalplace.odb \
    --out build/ci/signoff_slice_early
step slice-place make rmt_slice-place NUM_CORES=8
step floorplan make check-floorplan
step floorplan-fails make check-floorplan-fails
step scan make check-scan-rmt_slice
step scan-fails make check-scan-fails
step slvt make check-slvt-rmt_slice
step slvt-fails make check-slvt-fails
step spares make check-spares-rmt_slice
step spares-fails make check-spares-fails
step top-synth make build/riverine_rmt/netlist.v NUM_CORES=8
step top-early verdict build/ci/top_early run signoff/riverine_rmt.toml --early build/riverine_rmt/netlist.v \
    --out build/ci/signoff_top_early
step slice-function verdict build/ci/function_slice run signoff/rmt_slice.toml --only lock,design,bench -j 4 \
    --out build/ci/signoff_slice

if wait $function_top; then
    passed=$((passed + 1))
    echo "ci: PASS top-function"
else
    failed=$((failed + 1))
    failures="$failures top-function"
    echo "ci: FAIL top-function, last lines:"
    tail -n 20 build/ci/function_top.out
fi

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
