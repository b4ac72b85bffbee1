#!/usr/bin/env bash
# ============================================================================
# build_compare.sh : stage-by-stage comparison of two builds of the block
# ============================================================================
# build_compare.sh FIRST SECOND [STAGE ...]
#
# FIRST and SECOND are build folders (build/ruidoso of two clones). For each
# stage database (by default 4_cts, 5_1_grt, 5_2_route, 5_3_repair_first,
# 5_3_repair_second, 5_3_repair and 6_final), the routing digest of each
# (scripts/route_digest.tcl) and the stage's summary report are compared,
# and one line says "equal" or how many digest lines differ, with the first
# differing net. A stage database missing from either build, or a digest
# that cannot be written, fails the comparison. Digests are written anew
# beside the databases as STAGE.odb.digest. Exit status 0 only if every
# stage is equal.
set -uo pipefail
cd "$(dirname "$0")/.."
[ $# -ge 2 ] || { echo "usage: build_compare.sh FIRST SECOND [STAGE ...]"; exit 2; }
first=$1
second=$2
shift 2
stages=("$@")
[ ${#stages[@]} -gt 0 ] || stages=(4_cts 5_1_grt 5_2_route 5_3_repair_first 5_3_repair_second 5_3_repair 6_final)
status=0
for stage in "${stages[@]}"; do
    for build in "$first" "$second"; do
        odb=$build/$stage.odb
        if [ ! -f "$odb" ]; then
            echo "$stage: FAIL, no $odb"
            status=1
            continue 2
        fi
        rm -f "$odb.digest"
        ODB=$odb DIGEST=$odb.digest DIODE_CELL=${DIODE_CELL:-sg13g2_antennanp} \
            setarch "$(uname -m)" -R openroad -exit -no_init -threads 1 scripts/route_digest.tcl > "$odb.digest.log" 2>&1 \
            || { echo "$stage: FAIL, no digest of $odb (see $odb.digest.log)"; status=1; continue 2; }
    done
    a=$first/$stage.odb.digest
    b=$second/$stage.odb.digest
    summary=""
    if [ -f "$first/reports/${stage}_summary.txt" ] && [ -f "$second/reports/${stage}_summary.txt" ]; then
        if cmp -s "$first/reports/${stage}_summary.txt" "$second/reports/${stage}_summary.txt"; then
            summary=", summaries equal"
        else
            summary=", summaries differ"
        fi
    fi
    if cmp -s "$a" "$b"; then
        echo "$stage: equal ($(tail -1 "$a"))$summary"
    else
        lines=$(diff "$a" "$b" | grep -c '^>')
        net=$(diff "$a" "$b" | grep -m1 '^[<>]' | cut -c3- | cut -d' ' -f1)
        echo "$stage: differ in $lines digest lines, first $net$summary"
        echo "    first:  $(tail -1 "$a"); $(grep '^cells' "$a"); $(grep '^diodes' "$a")"
        echo "    second: $(tail -1 "$b"); $(grep '^cells' "$b"); $(grep '^diodes' "$b")"
        status=1
    fi
done
exit $status
