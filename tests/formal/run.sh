#!/usr/bin/env bash
# ============================================================================
# run.sh : equivalence proofs of the mutant survivors
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")"

BUILD=../../build/formal
PROOFS="read_select select_hold direction_observed direction_hold bank_capture capture_enable negate_observed"
mkdir -p $BUILD

status=0
for proof in ${*:-$PROOFS}; do
    start=$SECONDS

    # the mutant copy, where the proof has one
    if grep -q "_mutant.sv\|_observed.sv" $proof.sby; then
        if ! python3 mutants.py $proof --out $BUILD/$proof > /dev/null; then
            printf "%-18s ERROR  no mutant copy\n" $proof
            status=1
            continue
        fi
    fi

    timeout 1800 setarch "$(uname -m)" -R sby -f -d $BUILD/$proof/proof $proof.sby > $BUILD/$proof.log 2>&1
    verdict=$(grep -o "DONE ([A-Z]*" $BUILD/$proof.log | tail -n 1 | cut -d "(" -f 2)
    printf "%-18s %-6s %4d s\n" $proof "${verdict:-ERROR}" $((SECONDS - start))
    [ "$verdict" = "PASS" ] || status=1
done
exit $status
