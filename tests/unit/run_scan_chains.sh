#!/usr/bin/env bash
# ============================================================================
# run_scan_chains.sh : the scan chain reader on good and bad inputs
# ============================================================================
# tests/scan/chains.py must accept a report that lists every scan flip-flop
# of the netlist but the spare flip-flops, and fail where a flip-flop outside
# the spare groups is on no chain, or where a name only resembles a spare's.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/scan_chains
rm -rf "$out"
mkdir -p "$out"

# eight chains of one flip-flop each
{
    for chain in 0 1 2 3 4 5 6 7; do
        printf 'chain %d clk_core 1\n  u_reg_%d\n' $chain $chain
    done
} > "$out/report.txt"

netlist() {
    {
        echo "module ruidoso ();"
        for chain in 0 1 2 3 4 5 6 7; do
            echo "  sg13g2_sdfrbpq_1 u_reg_$chain (.CLK(clk));"
        done
        for name in "$@"; do
            echo "  sg13g2_sdfrbpq_1 $name (.CLK(clk));"
        done
        echo "endmodule"
    } > "$out/netlist.v"
}

expect() {
    local want=$1 case=$2
    shift 2
    netlist "$@"
    if python3 "$root/tests/scan/chains.py" "$out/report.txt" "$out/netlist.v" "$out/chains.svh" > "$out/$case.log" 2>&1; then
        got=pass
    else
        got=fail
    fi
    if [[ $got != "$want" ]]; then
        echo "FAIL $case: expected $want, got $got"
        cat "$out/$case.log"
        exit 1
    fi
    echo "ok   $case ($want): $(tail -n 1 "$out/$case.log")"
}

expect pass spares_off_chains   spare_0_sdfrbpq_1_0 spare_17_sdfrbpq_1_0
expect fail functional_unchained spare_0_sdfrbpq_1_0 u_lost
expect fail spare_like_name     myspare_0_sdfrbpq_1_0
expect fail spare_without_group spare_x_sdfrbpq_1_0
echo "scan chain reader: 4 cases as expected"
