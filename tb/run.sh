#!/usr/bin/env bash
# ============================================================================
# run.sh : build the ruidoso testbench and run its runs
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

RUNS="workload resets tableload onechannel lookahead drift falling jumps framing fullscale history"
BUILD=build/bench
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Build
mkdir -p $BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -j 3 \
    --top-module ruidoso_tb --Mdir $BUILD/obj -o ruidoso_tb -Itb \
    rtl/*.sv tb/*.sv \
    $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $SRAM/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
    $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $CELLS/sg13g2_stdcell.v \
    $CELLS/sg13g2_udp.v \
    > $BUILD/build.log 2>&1 || { tail -40 $BUILD/build.log; exit 1; }

# Runs, one or all
status=0
for run in ${*:-$RUNS}; do
    start=$(date +%s.%N)
    $BUILD/obj/ruidoso_tb +test=$run +period_ns=8.51 > $BUILD/$run.log 2>&1 || true
    stop=$(date +%s.%N)
    last=$(grep -v "^- \|^FIGURE " $BUILD/$run.log | tail -n 1)
    printf "%-11s %6.1f s  %s\n" $run "$(echo "$stop - $start" | bc)" "$last"
    if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" $BUILD/$run.log; then
        status=1
    fi
done
exit $status
