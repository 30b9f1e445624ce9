#!/usr/bin/env bash
# runs the sign-off command on every level and the project's own scripts on the routed layouts
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/signoff_all
cores=${NUM_CORES:-8}
start=$SECONDS
failed=""

step() {
    local name=$1
    shift
    local log=build/signoff_all/$name.log
    local begin=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "signoff: PASS $name ($((SECONDS - begin)) s)"
    else
        failed="$failed $name"
        echo "signoff: FAIL $name ($((SECONDS - begin)) s), last lines of $log:"
        tail -n 5 "$log"
    fi
}

# The command's verdict is its last line: PASS, or OPEN when every failure is on the pending list.
verdict() {
    local level=$1
    signoff run signoff/$level.toml -j "$cores" --record > build/signoff_all/$level.out 2>&1
    local status=$?
    cat build/signoff_all/$level.out
    [ $status -eq 0 ] && tail -n 1 build/signoff_all/$level.out | grep -q '^SIGNOFF PASS'
}

# the command on each level
step rmt_slice verdict rmt_slice
step riverine_rmt verdict riverine_rmt

# the project's own scripts on the routed levels
step checks make checks CHECKS_STAGE=final NUM_CORES="$cores"
step checks-fails make checks-fails CHECKS_STAGE=final NUM_CORES="$cores"
step floorplan make check-floorplan FLOORPLAN_STAGE=final CHECK_ROUTED=1
step xprop make xprop
step flat-timing make flat-timing
step flat-timing-fails make flat-timing-fails
step flat-timing-fails-annotation make flat-timing-fails-annotation

echo "signoff: failed:${failed:- none} after $(((SECONDS - start) / 60)) min"
[ -z "$failed" ]
