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

# Start a new section of the summary
# A run that was stopped is resumed by the same command in the same checkout. Finished stages are
# kept, because each stage is rebuilt only when the content of its inputs changes, so the summary
# and the stage times keep every section.
header="run $(date -u +%Y-%m-%dT%H:%M:%SZ) commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
echo "$header" | tee -a "$SUMMARY" >>build/checks/stage_times.txt

# Record one step's result
record() {
    echo "$1 $2 $(( $(date +%s) - start )) s" | tee -a "$SUMMARY"
}

# Build to GDS, one stage at a time
echo "signoff: building through GDS (log build/checks/build.log)"
echo "$header" >>build/checks/build.log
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

# Build the hand-off views of the base
make views THREADS="$THREADS" >>build/checks/build.log 2>&1
record views "$([ $? -eq 0 ] && echo PASS || echo FAIL)"

# Start the sign-off command on the base
# The ECO revisions are built beside it, so each side takes part of the machine.
echo "signoff: signoff run on base (log build/checks/signoff_base.log)"
signoff run signoff/jelep_fpu.toml --out "$SIGNOFF_OUT/base" -j $(( THREADS - 2 )) $SIGNOFF_FLAGS \
    >build/checks/signoff_base.log 2>&1 &
signoff_pid=$!

# Run the project's own checks on one revision's final database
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
revision_checks() {
    local revision=$1 dir=$2
    run_check "scan_shift_$revision" make scan-shift SCAN_DB="$dir/final.odb" SCAN_WORK="$dir/scan"
    run_check "floorplan_$revision" env FLOORPLAN_DB="$dir/final.odb" \
        openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
    local loop_floor=0
    [ "$revision" = base ] && loop_floor=50
    for corner in SS FF; do
        run_check "clock_${corner}_$revision" env CLOCK_REPORT_DB="$PWD/$dir/final.odb" CLOCK_REPORT_CORNER=$corner \
            CLOCK_REPORT_LOOP_FLOOR_PS=$loop_floor \
            CLOCK_REPORT_OUT="$PWD/build/checks/clock_${corner}_$revision.rpt" \
            openroad -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl
    done
    run_check "cell_count_$revision" env CELL_COUNT_DB="$dir/final.odb" \
        openroad -no_init -no_splash -exit -threads 1 scripts/cell_count.tcl
}

# Start database of each ECO revision's step
declare -A step_start=([eco1]=build/flow/final.odb [eco2]=build/flow/final.odb [eco12]=build/eco2/final.odb)

# Checks of an ECO revision only: grid and macro freeze against the base, and the cells of its step
# eco12's step is counted against eco2's final database, its start, and both steps together against
# the base's.
eco_checks() {
    local revision=$1
    run_check "grid_$revision" make grid-check GRID_CHECK_DB="build/$revision/final.odb"
    run_check "step_$revision" env STEP_REPORT_DB="build/$revision/final.odb" \
        STEP_REPORT_START="${step_start[$revision]}" STEP_REPORT_OUT="build/checks/step_$revision.rpt" \
        openroad -no_init -no_splash -exit -threads 1 eco/step_report.tcl
    if [ "${step_start[$revision]}" != build/flow/final.odb ]; then
        run_check "step_${revision}_from_base" env STEP_REPORT_DB="build/$revision/final.odb" \
            STEP_REPORT_START=build/flow/final.odb STEP_REPORT_OUT="build/checks/step_${revision}_from_base.rpt" \
            openroad -no_init -no_splash -exit -threads 1 eco/step_report.tcl
        # The newest revision also shows the grid check failing on a cut strap and a moved macro.
        run_check "grid_fault_$revision" make grid-check-fault GRID_CHECK_DB="build/$revision/final.odb" \
            GRID_FAULT_WORK="build/checks/grid_fault_$revision"
    fi
}

# Build each ECO revision from its start database, then sign it off
# eco1 and eco2 start from the base's final database, each built by a make of its own with THREADS
# threads, while the base's own checks run beside them. eco12 starts from eco2's final database, so it
# is built after eco2's make has returned, in the same chain, and no make builds eco2 beside eco2's own.
# The detailed routes of all revisions take turns (eco/eco.mk), and the chain of eco2 then eco12 holds
# four of the six, so it is the run's longest path. eco1 therefore makes its change and its
# resynthesis at once, but starts its routes only once the chain has routed its last revision's timing
# fix (the marker routes_free), so that the chain never waits for one of eco1's routes.
build_revision() {
    local revision=$1 wait_for=${2:-} routed_marker=${3:-}
    local log=build/checks/build_$revision.log
    echo "signoff: building $revision (log $log)"
    local stage_start=$(date +%s)
    echo "$header" >>"$log"
    local status=0
    if [ -n "$wait_for" ]; then
        make "build/$revision/$revision.odb" "$revision-synth" THREADS="$THREADS" >>"$log" 2>&1 || status=1
        echo "signoff: $revision waits for $wait_for before its routes" >>"$log"
        while [ "$status" -eq 0 ] && [ ! -e "$wait_for" ]; do
            sleep 30
        done
        echo "stage ${revision}_wait_for_routes $(( $(date +%s) - stage_start )) s" | tee -a build/checks/stage_times.txt
    fi
    if [ "$status" -eq 0 ] && [ -n "$routed_marker" ]; then
        make "build/$revision/fix.odb" THREADS="$THREADS" >>"$log" 2>&1 || status=1
        touch "$routed_marker"
    fi
    if [ "$status" -eq 0 ]; then
        make "$revision" "$revision-synth" "$revision-views" THREADS="$THREADS" >>"$log" 2>&1 || status=1
    fi
    if [ "$status" -eq 0 ]; then
        record "build_$revision" PASS
    else
        record "build_$revision" FAIL
        tail -n 30 "$log"
        echo "no build" >"build/checks/verdict_$revision.txt"
        return
    fi
    echo "stage $revision $(( $(date +%s) - stage_start )) s" | tee -a build/checks/stage_times.txt
    touch "build/checks/built_$revision"
    revision_checks "$revision" "build/$revision"
    eco_checks "$revision"
    echo "signoff: signoff run on $revision (log build/checks/signoff_$revision.log)"
    signoff run signoff/jelep_fpu.toml -D variant="$revision" --out "$SIGNOFF_OUT/$revision" -j "$THREADS" \
        $SIGNOFF_FLAGS >"build/checks/signoff_$revision.log" 2>&1
    local verdict=$(grep -o 'SIGNOFF [A-Z]*' "build/checks/signoff_$revision.log" | tail -n 1)
    record "signoff_command_$revision" "${verdict:-no verdict}"
    tail -n 20 "build/checks/signoff_$revision.log"
    echo "${verdict:-no verdict}" >"build/checks/verdict_$revision.txt"
}
rm -f build/checks/verdict_eco1.txt build/checks/verdict_eco2.txt build/checks/verdict_eco12.txt \
    build/checks/built_eco2 build/checks/routes_free
( run_check xcheck make xcheck; revision_checks base build/flow ) &
checks_pid=$!
build_revision eco1 build/checks/routes_free &
eco1_pid=$!
# eco12's build starts once eco2's make has returned, while eco2's own checks and sign-off go on.
# Whatever becomes of the chain, it frees the routes for eco1 when it has no route left to run.
(
    build_revision eco2 &
    eco2_chain_pid=$!
    while [ ! -e build/checks/built_eco2 ] && kill -0 "$eco2_chain_pid" 2>/dev/null; do
        sleep 30
    done
    if [ ! -e build/checks/built_eco2 ]; then
        touch build/checks/routes_free
        record build_eco12 FAIL
        echo "signoff: eco12 is not built, since its start, eco2, has no build"
        echo "no build" >build/checks/verdict_eco12.txt
    else
        build_revision eco12 "" build/checks/routes_free
        touch build/checks/routes_free
    fi
    wait "$eco2_chain_pid"
) &
eco2_pid=$!
wait "$eco1_pid" "$eco2_pid" "$checks_pid"
verdicts=()
for revision in eco1 eco2 eco12; do
    verdicts+=("$revision:$(cat "build/checks/verdict_$revision.txt" 2>/dev/null || echo no verdict)")
done

# Wait for the sign-off command on the base
wait "$signoff_pid"
verdict=$(grep -o 'SIGNOFF [A-Z]*' build/checks/signoff_base.log | tail -n 1)
record signoff_command_base "${verdict:-no verdict}"
tail -n 40 build/checks/signoff_base.log
verdicts+=("base:${verdict:-no verdict}")

# Judge
# The design is signed off only when every revision passes and no own check failed.
echo "signoff: total $(( $(date +%s) - start )) s"
failed=0
for entry in "${verdicts[@]}"; do
    echo "signoff: ${entry%%:*} ${entry#*:}"
    [ "${entry#*:}" = "SIGNOFF PASS" ] || failed=1
done
if [ "$failed" -eq 0 ] && ! sed -n "/^$header\$/,\$p" "$SUMMARY" | grep -q ' FAIL '; then
    echo "signoff: PASS"
    exit 0
fi
echo "signoff: not signed off, see $SUMMARY"
exit 1
