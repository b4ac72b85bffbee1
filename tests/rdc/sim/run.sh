#!/usr/bin/env bash
# ============================================================================
# run.sh : reset-domain crossing sweep on a synthesized netlist
# ============================================================================
# Usage: tests/rdc/sim/run.sh NETLIST [CASE[:FIRST_PS:LAST_PS:STEP_PS] ...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)

netlist=${1:?usage: run.sh NETLIST [CASE[:FIRST_PS:LAST_PS:STEP_PS] ...]}
shift
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(axi_first_pixel:-6000:1000:50
           axi_table_commit:-7000:2000:10
           pix_last_pixel:-8000:1000:150
           core_pointer_read:-5600:-2100:125)
fi

JOBS=${JOBS:-4}
TIMEOUT_S=${TIMEOUT_S:-5400}
BUILD=${RDC_SIM_BUILD:-/var/cache/rdcsim/run/$(realpath "$netlist" | sha1sum | cut -c1-12)}
: "${PDK_ROOT:?PDK_ROOT is not set}"
CELL_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

fail() {
    echo "$1"
    echo "RDC SIM FAIL (not run)"
    exit 1
}

for tool in python3 iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "missing tool: $tool"
done
for file in "$netlist" "$CELL_LIB" "$SRAM/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || fail "missing file: $file"
done

# ----------------------------------------------------------------------------
# Models and build
# ----------------------------------------------------------------------------
mkdir -p "$BUILD"
python3 "$here/gate_models.py" "$netlist" "$BUILD/models" --liberty "$CELL_LIB" \
    --macro-liberty "$SRAM/lib" --sram "$SRAM/verilog" > "$BUILD/models.log" 2>&1 \
    || { cat "$BUILD/models.log"; fail "model generation failed"; }
cat "$BUILD/models.log"

iverilog -g2012 -o "$BUILD/rdc_tb.vvp" -s rdc_tb "$here/rdc_tb.sv" \
    "$BUILD/models/cells.v" "$BUILD/models/netlist.v" \
    "$SRAM/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; fail "build failed"; }

# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------
# Each case's offsets are split into JOBS runs of whole steps, run side by
# side. A run without its verdict line (crash, time-out) fails.
start=$(date +%s)
points=0
misses=0
broken=0
for entry in "${cases[@]}"; do
    IFS=: read -r name first last step <<< "$entry"
    first=${first:--6000}
    last=${last:-1000}
    step=${step:-50}
    count=$(( (last - first) / step + 1 ))
    share=$(( (count + JOBS - 1) / JOBS ))
    pids=()
    logs=()
    for (( job = 0; job < JOBS; job++ )); do
        begin=$(( first + job * share * step ))
        end=$(( begin + (share - 1) * step ))
        [ $end -gt $last ] && end=$last
        [ $begin -gt $last ] && break
        log=$BUILD/${name}_${begin}_${end}.log
        logs+=("$log")
        timeout $TIMEOUT_S vvp -n "$BUILD/rdc_tb.vvp" +case=$name +first_ps=$begin +last_ps=$end \
            +step_ps=$step > "$log" 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait $pid || true
    done

    case_points=0
    case_misses=0
    for log in "${logs[@]}"; do
        grep "^MISS" "$log" || true
        verdict=$(grep "^RDC SIM PASS\|^RDC SIM FAIL" "$log" | tail -n 1 || true)
        summary=$(grep "^RDC SIM $name:" "$log" | tail -n 1 || true)
        if [ -z "$verdict" ] || [ -z "$summary" ]; then
            echo "$name: run $(basename "$log") ended without a verdict"
            tail -n 5 "$log"
            broken=$(( broken + 1 ))
            continue
        fi
        case_points=$(( case_points + $(echo "$summary" | awk '{print $4}') ))
        if [ "$verdict" != "RDC SIM PASS" ]; then
            case_misses=$(( case_misses + $(echo "$verdict" | awk '{print $4}') ))
        fi
    done
    printf "%-16s offsets %6d to %5d ps step %3d: %4d points, %3d misses\n" \
        "$name" "$first" "$last" "$step" "$case_points" "$case_misses"
    points=$(( points + case_points ))
    misses=$(( misses + case_misses ))
done
echo "$(( $(date +%s) - start )) s, $points points"

if [ $broken -ne 0 ]; then
    echo "RDC SIM FAIL $broken runs without a verdict, $misses misses"
    exit 1
elif [ $misses -ne 0 ]; then
    echo "RDC SIM FAIL $misses misses"
    exit 1
fi
echo "RDC SIM PASS"
