#!/usr/bin/env bash
# ============================================================================
# run.sh : cycle-for-cycle port comparison against the frozen RTL
# ============================================================================
set -euo pipefail

fail() {
    echo "COMPARE FAIL $*"
    exit 1
}

usage() {
    echo "usage: tests/compare/run.sh [REVISION | --reference DIR] [--rtl DIR | --netlist FILE] [--run NAME]" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
# COMPARE_OUT names another work folder, so that two comparisons can run at once
out=$(realpath -m "${COMPARE_OUT:-$root/build/compare}")

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
revision=
reference=
commit=folder
rtl=$root/rtl
netlist=
run=workload
while [[ $# -gt 0 ]]; do
    case $1 in
        --rtl)     [[ $# -ge 2 ]] || usage; rtl=$(realpath -s "$2"); shift 2 ;;
        --netlist) [[ $# -ge 2 ]] || usage; netlist=$(realpath -s "$2"); shift 2 ;;
        --run)     [[ $# -ge 2 ]] || usage; run=$2; shift 2 ;;
        --reference) [[ $# -ge 2 ]] || usage; reference=$(realpath -s "$2"); shift 2 ;;
        -*)        usage ;;
        *)         [[ -z $revision ]] || usage; revision=$1; shift ;;
    esac
done
cd "$root"
if [[ -n $reference ]]; then
    [[ -z $revision ]] || usage
    [[ -d $reference ]] || fail "no reference RTL in $reference"
    revision=$reference
else
    if [[ -z $revision ]]; then
        [[ -f tests/compare/frozen.txt ]] || fail "no tests/compare/frozen.txt"
        revision=$(head -n 1 tests/compare/frozen.txt)
    fi
    commit=$(git rev-parse --verify --quiet "$revision^{commit}") || fail "no revision $revision"
fi

command -v verilator > /dev/null || fail "verilator not found"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# ----------------------------------------------------------------------------
# Reference RTL from the revision, or from a folder such as the ECO's tree
# ----------------------------------------------------------------------------
# Every module of the reference gets the prefix ref_, so that both designs
# elaborate in one model. Macros and cells keep their names and are shared.
rm -rf "$out/ref"
mkdir -p "$out/ref"
if [[ -n $reference ]]; then
    mapfile -t ref_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    for file in "${ref_files[@]}"; do
        [[ -f $reference/$(basename "$file") ]] || fail "missing $reference/$(basename "$file")"
        cp "$reference/$(basename "$file")" "$out/ref/"
    done
else
    mapfile -t ref_files < <(git show "$commit:design.json" \
        | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))')
    for file in "${ref_files[@]}"; do
        git show "$commit:$file" > "$out/ref/$(basename "$file")"
    done
fi
[[ ${#ref_files[@]} -gt 4 ]] || fail "no sources in the design description of $revision"

mapfile -t modules < <(sed -n -E 's/^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*).*/\1/p' "$out"/ref/*.sv | sort -u)
[[ " ${modules[*]} " == *" ruidoso "* ]] || fail "no module ruidoso in $revision"
rename=()
for module in "${modules[@]}"; do
    rename+=(-e "s/\\b$module\\b/ref_$module/g")
done
sed -i -E "${rename[@]}" "$out"/ref/*.sv

# ----------------------------------------------------------------------------
# Design under test
# ----------------------------------------------------------------------------
[[ -f tests/cases/$run/meta.hex ]] || fail "no case files in tests/cases/$run"
entries=$(grep -v '^//' tests/cases/$run/meta.hex | sed -n 2p)
track_entries=$(( 4 * 16#$entries ))
defines=()
plusargs=()
if [[ -n $netlist ]]; then
    [[ -f $netlist ]] || fail "no netlist $netlist"
    dut_files=("$netlist")
    name=netlist

    # The kit's Verilog flip-flops are edge tables (UDPs) that Verilator does
    # not clock, so the cells are modelled from the kit's Liberty functions.
    command -v yosys > /dev/null || fail "yosys not found"
    liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    mkdir -p "$out"
    setarch "$(uname -m)" -R yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
        > "$out/cells.log" 2>&1 || { tail -n 20 "$out/cells.log"; fail "cell models not written from $liberty"; }
    cell_models=("$out/cells.v" tests/scan/clock_gate_cell.v)

    # The flow stitches the chains onto scan_out, which the RTL ties low, so
    # the netlist's scan_out carries chain data in function and is left out.
    defines=(+define+NETLIST)
    plusargs=(+skip_scan_out)
else
    mapfile -t dut_files < <(python3 - design.json "$rtl" <<'EOF'
import json, os, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(os.path.join(sys.argv[2], os.path.relpath(name, "rtl")))
EOF
    )
    name=rtl
    cell_models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
fi
for file in "${dut_files[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done

macros=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    macros+=("$sram/$macro.v")
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
echo "reference $revision (${commit:0:12}), design under test: ${netlist:-$rtl}, run $run"
obj=$out/obj_$name
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL "${defines[@]}" -j 3 \
    --top-module compare_tb -GTRACK_ENTRIES=$track_entries --Mdir "$obj" -o compare_tb -Itb \
    "$out"/ref/*.sv \
    "${dut_files[@]}" \
    tests/compare/compare_tb.sv \
    "${macros[@]}" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "${cell_models[@]}" \
    > "$out/build_$name.log" 2>&1 || { tail -n 30 "$out/build_$name.log"; fail "build (see $out/build_$name.log)"; }
echo "build $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
start=$(date +%s)
"$obj/compare_tb" +test=$run +period_ns=8.51 "${plusargs[@]}" > "$out/${run}_$name.log" 2>&1 || true
echo "run $(( $(date +%s) - start )) s"
grep -E "^(run |compared |[0-9.]+ ns: )" "$out/${run}_$name.log" | head -n 10 || true

result=$(grep -E "^COMPARE (PASS|FAIL)" "$out/${run}_$name.log" | tail -n 1 || true)
[[ -n $result ]] || { tail -n 20 "$out/${run}_$name.log"; fail "no result in $out/${run}_$name.log"; }
echo "$result"
[[ $result == "COMPARE PASS"* ]]
