#!/usr/bin/env bash
# ============================================================================
# signoff.sh : full build, sign-off runs and the project's own checks
# ============================================================================
# After the base layout is built, two lanes run side by side: the base's
# sign-off run and own checks, and the functional ECO revision (its stage on
# the base's final database, its sign-off run and own checks). Both lanes
# read the base's final files and write none of them. The hand-off views of
# both revisions come last. Each sign-off run takes SIGNOFF_JOBS jobs and the
# ECO stage its eight flow threads, so the two lanes fill the machine's cores
# without oversubscribing them.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=build/ruidoso
ECO=build/ruidoso_eco
LOGS=build/signoff-steps
SIGNOFF_JOBS=${SIGNOFF_JOBS:-7}
mkdir -p $LOGS
RESULTS=$LOGS/results.txt
: > $RESULTS

# One step: its output goes to its own log, its verdict to the results file
# (one line each, appended whole, so that the two lanes do not mix).
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > $LOGS/$name.log 2>&1; then
        printf "%-16s pass  %5d s\n" "$name" $((SECONDS - start)) | tee -a $RESULTS
    else
        printf "%-16s FAIL  %5d s  (%s)\n" "$name" $((SECONDS - start)) "$LOGS/$name.log" | tee -a $RESULTS
        tail -n 20 $LOGS/$name.log
        return 1
    fi
}

# layout, from synthesis to GDS; both lanes need it
if ! step build make gds layout-image; then
    echo "0 passed, 1 failed"
    exit 1
fi

# the sign-off command, every check in both modes; --record renews
# runs/signoff.csv, the figures that later runs are held to (commit it);
# then the own checks on the final layout and netlist, whose comparison
# with the frozen RTL runs over the workload run and the fringe-rule run,
# and last a repair round on the repaired database, which must keep every
# wire (flow/backend.mk, check-repair-idle); the spare check runs on both
# revisions, and is seen to fail on six broken copies of the base
base_lane() {
    step signoff        signoff run signoff/ruidoso.toml -j $SIGNOFF_JOBS --record
    step clock-leaf     make check-clock-leaf
    step spares         make check-spares
    step spares-bad     make check-spares-bad
    step scan-shift     make scan-shift SCAN_NETLIST=$BUILD/6_final.odb
    step compare-rtl    make compare
    step compare-gates  make compare COMPARE_NETLIST=$BUILD/6_final.v
    step base-fringes   tests/compare/run.sh --netlist $BUILD/6_final.v --run fringes
    step idle-power     make idle-power IDLE_NETLIST=$BUILD/6_final.v IDLE_SPEF=$BUILD/6_final.spef
    step port-clock     env SPEF_SLOW=$BUILD/6_final_slow.spef SPEF_FAST=$BUILD/6_final_fast.spef \
                            make port-clock PORT_CLOCK_ODB=$BUILD/6_final.odb
    step topmetal2      make check-tm2 TM2_GDS=$BUILD/6_final.gds
    step four-state     bash tests/fourstate/run.sh
    step floorplan      make floorplan-check
    step repair-idle    make check-repair-idle
}

# the functional ECO revision on the base's final database, its sign-off
# run and its own checks; the comparison holds its final netlist to the
# patched RTL over the workload run and the fringe-rule run, in a work folder
# of its own. A step whose input failed to build is still run and fails on
# its missing file.
eco_lane() {
    export COMPARE_OUT=build/compare_eco
    step eco-tree       make eco-tree
    step eco-build      make eco
    step eco-signoff    signoff run signoff/ruidoso_eco.toml -j $SIGNOFF_JOBS --record
    step eco-scan-shift make eco-scan-shift
    step eco-spares     make check-spares SPARES_ODB=$ECO/6_final.odb LOGS=build/checks/eco_spares
    step eco-compare    make eco-compare
    step eco-gates      tests/compare/run.sh --reference build/eco/tree/rtl --netlist $ECO/6_final.v
    step eco-fringes    tests/compare/run.sh --reference build/eco/tree/rtl --netlist $ECO/6_final.v --run fringes
    step eco-idle-power make idle-power IDLE_NETLIST=$ECO/6_final.v IDLE_SPEF=$ECO/6_final.spef CHECKS=build/checks/eco
}

base_lane &
base_pid=$!
eco_lane &
eco_pid=$!
wait $base_pid
wait $eco_pid

# hand-off views of both revisions and their check
step handoff        make handoff handoff-check

passed=$(grep -c " pass " $RESULTS)
failed=$(grep -c " FAIL " $RESULTS)
[ $failed -eq 0 ] || echo "failed: $(awk '$2 == "FAIL" {print $1}' $RESULTS | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
