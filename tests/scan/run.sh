#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of the stitched netlist
# ============================================================================
set -euo pipefail

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

usage() {
    echo "usage: tests/scan/run.sh NETLIST [--report FILE]" >&2
    echo "  NETLIST is a Verilog netlist or a stitched OpenROAD database (.odb)" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
netlist=
report=
while [[ $# -gt 0 ]]; do
    case $1 in
        --report) [[ $# -ge 2 ]] || usage; report=$(realpath -s "$2"); shift 2 ;;
        -*)       usage ;;
        *)        [[ -z $netlist ]] || usage; netlist=$(realpath -s "$1"); shift ;;
    esac
done
[[ -n $netlist ]] || usage
[[ -f $netlist ]] || fail "no netlist $netlist"

# The flow writes the chain report beside its stage files.
report=${report:-$(dirname "$netlist")/reports/scan_chains.txt}
[[ -f $report ]] || fail "no scan chain report $report"
cd "$root"

command -v verilator > /dev/null || fail "verilator not found"
command -v yosys > /dev/null || fail "yosys not found"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

name=$(basename "$(dirname "$netlist")")_$(basename "${netlist%.*}")
out=$root/build/scan/$name
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The chains are stitched in the database after global placement, so a
# database is written out as Verilog first.
if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    verilog=$out/netlist.v
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$verilog" > "$out/write_netlist.tcl"
    setarch "$(uname -m)" -R openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || { tail -n 20 "$out/write_netlist.log"; fail "netlist not written from $netlist"; }
else
    verilog=$netlist
fi

python3 tests/scan/chains.py "$report" "$verilog" "$out/chains.svh"

# Cell models
# The kit's Verilog flip-flops are edge tables (UDPs) that Verilator does not
# clock, so the cells are modelled from the kit's Liberty functions instead.
setarch "$(uname -m)" -R yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || { tail -n 20 "$out/cells.log"; fail "cell models not written from $liberty"; }

macros=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    macros+=("$sram/$macro.v")
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
echo "netlist $netlist, report $report"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -j 3 \
    --top-module scan_tb --Mdir "$out/obj" -o scan_tb -I"$out" \
    tests/scan/scan_tb.sv \
    "$verilog" \
    "${macros[@]}" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$out/cells.v" \
    tests/scan/clock_gate_cell.v \
    > "$out/build.log" 2>&1 || { grep -m 20 "%Error" "$out/build.log"; fail "build (see $out/build.log)"; }
echo "build $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
start=$(date +%s)
"$out/obj/scan_tb" > "$out/run.log" 2>&1 || true
echo "run $(( $(date +%s) - start )) s"
grep -E "^(chain |  first: )" "$out/run.log" || true

result=$(grep -E "^SCAN (PASS|FAIL)" "$out/run.log" | tail -n 1 || true)
[[ -n $result ]] || { tail -n 20 "$out/run.log"; fail "no result in $out/run.log"; }
echo "$result"
[[ $result == "SCAN PASS"* ]]
