#!/bin/bash
# Full build and sign-off
set -u -o pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff/full}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
SUMMARY=build/signoff_summary.txt
mkdir -p build/checks
start=$(date +%s)
: >"$SUMMARY"
: >build/checks/stage_times.txt

# Record one step's result
record() {
    echo "$1 $2 $(( $(date +%s) - start )) s" | tee -a "$SUMMARY"
}

# Build to GDS, one stage at a time
echo "signoff: building through GDS (log build/checks/build.log)"
: >build/checks/build.log
build_status=0
for stage in synth floorplan pdn scan gpl place cts route timing-fix final; do
    stage_start=$(date +%s)
    if ! make "$stage" THREADS="$THREADS" >>build/checks/build.log 2>&1; then
        build_status=1
    fi
    echo "stage $stage $(( $(date +%s) - stage_start )) s" | tee -a build/checks/stage_times.txt
    [ "$build_status" -eq 0 ] || break
done
record build "$([ $build_status -eq 0 ] && echo PASS || echo FAIL)"
if [ "$build_status" -ne 0 ]; then
    tail -n 30 build/checks/build.log
    echo "signoff: FAIL, the build stopped"
    exit 1
fi

# Start the sign-off command
echo "signoff: signoff run (log build/checks/signoff.log)"
signoff run signoff/jelep_fpu.toml --out "$SIGNOFF_OUT" -j "$THREADS" $SIGNOFF_FLAGS \
    >build/checks/signoff.log 2>&1 &
signoff_pid=$!

# Run the project's own checks beside it
run_check() {
    local name=$1
    shift
    echo "signoff: $name (log build/checks/$name.log)"
    if "$@" >"build/checks/$name.log" 2>&1; then
        record "$name" PASS
    else
        record "$name" FAIL
        tail -n 15 "build/checks/$name.log"
    fi
}
run_check scan_shift make scan-shift SCAN_DB=build/flow/final.odb
run_check xcheck make xcheck
run_check floorplan env FLOORPLAN_DB=build/flow/final.odb \
    openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
for corner in SS FF; do
    run_check "clock_$corner" env CLOCK_REPORT_DB="$PWD/build/flow/final.odb" CLOCK_REPORT_CORNER=$corner \
        CLOCK_REPORT_OUT="$PWD/build/checks/clock_$corner.rpt" \
        openroad -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl
done
run_check cell_count env CELL_COUNT_DB=build/flow/final.odb \
    openroad -no_init -no_splash -exit -threads 1 scripts/cell_count.tcl

# Wait for the sign-off command
wait "$signoff_pid"
signoff_status=$?
verdict=$(grep -o 'SIGNOFF [A-Z]*' build/checks/signoff.log | tail -n 1)
record signoff_command "${verdict:-no verdict, exit $signoff_status}"
tail -n 40 build/checks/signoff.log

# Judge
echo "signoff: total $(( $(date +%s) - start )) s"
if [ "$verdict" = "SIGNOFF PASS" ] && ! grep -q ' FAIL ' "$SUMMARY"; then
    echo "signoff: PASS"
    exit 0
fi
echo "signoff: not signed off, see $SUMMARY"
exit 1
