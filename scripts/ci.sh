#!/bin/sh
# CI checks
set -u

THREADS=${THREADS:-8}
mkdir -p build/ci

# Start the bench, mutants and coverage beside the flow
echo "ci: lock, design, bench, mutants and coverage (log build/ci/bench.log)"
signoff run signoff/jelep_fpu.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 5 \
    >build/ci/bench.log 2>&1 &
bench_pid=$!

# Start each ECO revision's design, bench and mutants on its patched copy
eco_pids=""
for revision in eco1 eco2 eco12; do
    echo "ci: $revision design, bench and mutants (log build/ci/$revision.log)"
    ( make "$revision-rtl" && signoff run signoff/jelep_fpu.toml -D variant="$revision" \
        --only design,bench,mutants --out "build/signoff/ci_$revision" -j 2 ) >"build/ci/$revision.log" 2>&1 &
    eco_pids="$eco_pids $revision:$!"
done

# See the ECO patch step stop on a hunk that needs fuzz
echo "ci: ECO patch step on a hunk that needs fuzz (log build/ci/patch_test.log)"
make eco-patch-test >build/ci/patch_test.log 2>&1
patch_status=$?
tail -n 2 build/ci/patch_test.log

# Run the flow to scan replacement
echo "ci: flow through scan replacement (log build/ci/flow.log)"
make scan THREADS="$THREADS" >build/ci/flow.log 2>&1
flow_status=$?

# Run the flow through global placement
if [ "$flow_status" -eq 0 ]; then
    echo "ci: flow through global placement"
    make gpl THREADS="$THREADS" >>build/ci/flow.log 2>&1
    flow_status=$?
fi
tail -n 20 build/ci/flow.log

# Judge the placed design's constraints and taps beside the floorplan check
early_status=1
early_pid=""
floorplan_status=1
if [ "$flow_status" -eq 0 ]; then
    echo "ci: early sign-off on the placed and stitched database (log build/ci/early.log)"
    signoff run signoff/jelep_fpu.toml --early build/flow/gpl.odb --out build/signoff/early -j 2 \
        >build/ci/early.log 2>&1 &
    early_pid=$!

    echo "ci: floorplan and scan targets"
    FLOORPLAN_DB=build/flow/gpl.odb openroad -no_init -no_splash -exit -threads "$THREADS" scripts/check_floorplan.tcl \
        >build/ci/floorplan.log 2>&1
    floorplan_status=$?
    tail -n 30 build/ci/floorplan.log
fi

if [ -n "$early_pid" ]; then
    wait "$early_pid"
    early_status=$?
    tail -n 20 build/ci/early.log
fi

wait "$bench_pid"
bench_status=$?
tail -n 40 build/ci/bench.log
eco_statuses=""
for entry in $eco_pids; do
    wait "${entry#*:}"
    eco_statuses="$eco_statuses ${entry%%:*}:$?"
    tail -n 12 "build/ci/${entry%%:*}.log"
done

# Judge
verdict=0
for pair in "bench:$bench_status" $eco_statuses "patch_test:$patch_status" "flow:$flow_status" "floorplan:$floorplan_status" "early:$early_status"; do
    echo "ci: ${pair%%:*} exit ${pair#*:}"
    [ "${pair#*:}" -eq 0 ] || verdict=1
done
grep -q "SIGNOFF FAIL\|SIGNOFF ERROR" build/ci/bench.log build/ci/eco1.log build/ci/eco2.log build/ci/eco12.log build/ci/early.log 2>/dev/null \
    && verdict=1
if [ "$verdict" -eq 0 ]; then echo "ci: PASS"; else echo "ci: FAIL"; fi
exit "$verdict"
