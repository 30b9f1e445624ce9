#!/usr/bin/env bash
# Builds every level to GDS, runs the sign-off command on each and the project's own scripts on the
# routed layouts. The slice's sign-off, and its revision A1 with that sign-off, run on a few cores
# while the top is placed and routed, since they read only the slice. The top's A1 is built beside
# the top's sign-off and own scripts.
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/signoff_all
cores=${NUM_CORES:-8}
# cores left beside the top's flow, whose thread count the Makefile pins
side_cores=${SIDE_CORES:-3}
# cores of the top's A1 beside the top's sign-off and own scripts: its route of the whole level took
# 110 minutes on 3 threads in record Make signoff 7, and was then the longest step of the run
a1_top_cores=${A1_TOP_CORES:-6}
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
    local level=$1 jobs=$2
    signoff run signoff/$level.toml -j "$jobs" --record > build/signoff_all/$level.out 2>&1
    local status=$?
    cat build/signoff_all/$level.out
    [ $status -eq 0 ] && tail -n 1 build/signoff_all/$level.out | grep -q '^SIGNOFF PASS'
}

# the slice to GDS and its views, then its sign-off and its revision A1 beside the top's flow; a
# level whose flow stops is not judged, since its database would be an older one
step rmt_slice-flow make build/rmt_slice/final.odb build/rmt_slice/views/rmt_slice.lef
slice_pid=""
if [[ $failed != *rmt_slice-flow* ]]; then
    (
        step rmt_slice verdict rmt_slice "$side_cores"
        step a1-slice-flow make build/a1/rmt_slice/final.odb build/a1/rmt_slice/views/rmt_slice.lef \
            build/a1/rmt_slice/netlist.v A1_THREADS="$side_cores"
        [[ $failed == *a1-slice-flow* ]] || step rmt_slice_a1 verdict rmt_slice_a1 "$side_cores"
    ) > build/signoff_all/rmt_slice.step 2>&1 &
    slice_pid=$!
fi

# the top to GDS
[[ $failed == *rmt_slice-flow* ]] || step riverine_rmt-flow make build/riverine_rmt/final.odb build/riverine_rmt/power.toml
if [ -n "$slice_pid" ]; then
    wait $slice_pid || true
    cat build/signoff_all/rmt_slice.step
    for name in rmt_slice a1-slice-flow rmt_slice_a1; do
        grep -q "^signoff: PASS $name " build/signoff_all/rmt_slice.step || failed="$failed $name"
    done
fi
if [[ $failed == *rmt_slice-flow* || $failed == *riverine_rmt-flow* ]]; then
    echo "signoff: failed:$failed after $(((SECONDS - start) / 60)) min"
    exit 1
fi

# the top's A1 beside its sign-off and own scripts
top_a1_pid=""
if [[ $failed != *a1-slice-flow* ]]; then
    step a1-top-flow make build/a1/riverine_rmt/final.odb build/a1/riverine_rmt/netlist.v A1_THREADS="$a1_top_cores" \
        > build/signoff_all/riverine_rmt_a1.step 2>&1 &
    top_a1_pid=$!
fi
top_cores=$((cores > a1_top_cores + 2 ? cores - a1_top_cores : cores))

# the committed feed points against those of the top's floorplan, ahead of its static drop analysis
step power-sources make check-power-sources
step riverine_rmt verdict riverine_rmt "$top_cores"

# the project's own scripts on the routed levels
step checks make checks CHECKS_STAGE=final NUM_CORES="$top_cores"
step checks-fails make checks-fails CHECKS_STAGE=final NUM_CORES="$top_cores"
step floorplan make check-floorplan FLOORPLAN_STAGE=final CHECK_ROUTED=1
step xprop make xprop
step fabric-reset make fabric-reset
step fabric-reset-fails make fabric-reset-fails
step flat-timing make flat-timing
step flat-timing-fails make flat-timing-fails
step flat-timing-fails-annotation make flat-timing-fails-annotation
step flat-ir make flat-ir
step flat-ir-fails make flat-ir-fails
step flat-ir-fails-feed make flat-ir-fails-feed
step cell-breakdown make cell-breakdown
step cell-breakdown-fails make cell-breakdown-fails

# hand-off views of A0, the spare-cell map among them
step handoff-A0 make handoff-A0 HANDOFF_THREADS="$top_cores"

# revision A1's sign-off of the top, spare count, layer comparison and hand-off views. Neither A1
# level is judged when its ECO stops, since its databases would be older ones.
if [ -n "$top_a1_pid" ]; then
    wait $top_a1_pid || true
    cat build/signoff_all/riverine_rmt_a1.step
    grep -q "^signoff: PASS a1-top-flow " build/signoff_all/riverine_rmt_a1.step || failed="$failed a1-top-flow"
fi
if [[ $failed != *a1-*-flow* ]]; then
    step riverine_rmt_a1 verdict riverine_rmt_a1 "$cores"
    step a1-spares make a1-spares A1_THREADS="$cores"
    step a1-spares-fails make a1-spares-fails A1_THREADS="$cores"
    step a1-layers make a1-layers
    step handoff-A1 make handoff-A1 HANDOFF_THREADS="$cores"
fi
step a1-bench-fails make a1-bench-fails

echo "signoff: failed:${failed:- none} after $(((SECONDS - start) / 60)) min"
[ -z "$failed" ]
