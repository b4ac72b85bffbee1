#!/usr/bin/env bash
# ============================================================================
# build_compare.sh : stage-by-stage comparison of two builds of the block
# ============================================================================
# build_compare.sh FIRST SECOND [STAGE ...]
#
# FIRST and SECOND are build folders of one revision (build/ruidoso or
# build/ruidoso_eco of two clones), or FIRST is a build's committed record
# of that revision (a folder written by scripts/build_record.sh). For each
# stage database (by default 4_cts, 5_1_grt, 5_2_route, 5_3_repair_first,
# 5_3_repair_second, 5_3_repair and 6_final), the routing digest of each
# build (scripts/route_digest.tcl) is written anew beside its database as
# STAGE.odb.digest, shortened by scripts/digest_compact.py, and the short
# forms are compared; where both builds' full digests are at hand, a
# difference also names the first differing net. A stage given as a file
# name with its extension (1_synth.v, 6_final.v, 6_final.gds) is compared
# by its SHA-256. The stage's summary report is compared where both have
# one. One line per stage says "equal" or what differs. A stage database,
# file or record entry missing from either side, or a digest that cannot be
# written or shortened, fails the comparison. Exit status 0 only if every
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

# a folder is a record if build_record.sh wrote it
is_record() { [ -f "$1/RECORD" ]; }

# short digest of one stage of one side, to stdout; the full digest is kept
# beside a build's database
short_digest() {
    local side=$1 stage=$2
    if is_record "$side"; then
        cat "$side/$stage.digest" 2>/dev/null || return 1
        return 0
    fi
    local odb=$side/$stage.odb
    [ -f "$odb" ] || return 1
    rm -f "$odb.digest"
    ODB=$odb DIGEST=$odb.digest DIODE_CELL=${DIODE_CELL:-sg13g2_antennanp} \
        setarch "$(uname -m)" -R openroad -exit -no_init -threads 1 scripts/route_digest.tcl > "$odb.digest.log" 2>&1 \
        || return 1
    python3 scripts/digest_compact.py "$odb.digest"
}

# SHA-256 of one file of one side; for a GDS file that of its content
# without the writer's time stamps (scripts/gds_hash.py)
file_hash() {
    local side=$1 name=$2
    if is_record "$side"; then
        cut -d' ' -f1 "$side/$name.sha256" 2>/dev/null
    elif [ -f "$side/$name" ]; then
        case $name in
            *.gds) python3 scripts/gds_hash.py "$side/$name" | cut -d' ' -f1 ;;
            *)     sha256sum "$side/$name" | cut -d' ' -f1 ;;
        esac
    fi
}

summary_of() {
    local side=$1 stage=$2
    if is_record "$side"; then echo "$side/summaries/${stage}_summary.txt"; else echo "$side/reports/${stage}_summary.txt"; fi
}

for stage in "${stages[@]}"; do
    case $stage in
        *.v|*.gds|*.def)
            a=$(file_hash "$first" "$stage")
            b=$(file_hash "$second" "$stage")
            if [ -z "$a" ] || [ -z "$b" ]; then
                echo "$stage: FAIL, missing on one side"
                status=1
            elif [ "$a" = "$b" ]; then
                echo "$stage: equal (sha256 ${a:0:16})"
            else
                echo "$stage: differ (sha256 ${a:0:16} against ${b:0:16})"
                status=1
            fi
            continue
            ;;
    esac
    a=$(short_digest "$first" "$stage") || { echo "$stage: FAIL, no digest of $first's $stage"; status=1; continue; }
    b=$(short_digest "$second" "$stage") || { echo "$stage: FAIL, no digest of $second's $stage"; status=1; continue; }
    summary=""
    sa=$(summary_of "$first" "$stage")
    sb=$(summary_of "$second" "$stage")
    if [ -f "$sa" ] && [ -f "$sb" ]; then
        if cmp -s "$sa" "$sb"; then summary=", summaries equal"; else summary=", summaries differ"; fi
    fi
    if [ "$a" = "$b" ]; then
        echo "$stage: equal ($(grep '^totals' <<< "$a"))$summary"
        continue
    fi
    status=1
    buckets=$(diff <(echo "$a") <(echo "$b") | grep -c '^> bucket')
    echo "$stage: differ in $buckets of 32 net buckets$summary"
    echo "    first:  $(grep '^nets' <<< "$a"); $(grep '^cells' <<< "$a"); $(grep '^diodes' <<< "$a"); $(grep '^totals' <<< "$a")"
    echo "    second: $(grep '^nets' <<< "$b"); $(grep '^cells' <<< "$b"); $(grep '^diodes' <<< "$b"); $(grep '^totals' <<< "$b")"
    if ! is_record "$first" && ! is_record "$second"; then
        lines=$(diff "$first/$stage.odb.digest" "$second/$stage.odb.digest" | grep -c '^>')
        net=$(diff "$first/$stage.odb.digest" "$second/$stage.odb.digest" | grep -m1 '^[<>]' | cut -c3- | cut -d' ' -f1)
        echo "    full digests differ in $lines lines, first $net"
    fi
done
exit $status
