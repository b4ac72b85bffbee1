#!/usr/bin/env bash
# ============================================================================
# build_record.sh : a build's record for comparing later builds with it
# ============================================================================
# build_record.sh ROOT OUT
#
# ROOT is a clone's build folder (holding ruidoso and ruidoso_eco). For each
# revision, OUT/REVISION gets the short routing digest of every stage
# database (scripts/route_digest.tcl, shortened by scripts/digest_compact.py)
# as STAGE.digest, the SHA-256 of the synthesis netlist, the final netlist,
# DEF and GDS (of the GDS content without the writer's time stamps,
# scripts/gds_hash.py), the stage summaries, the stage times, and an excerpt of the
# worst setup and hold paths of the revision's sign-off run (ROOT/signoff/
# REVISION, shortened by scripts/worst_paths.py). The
# full digests are left beside the databases. scripts/build_compare.sh takes
# OUT/REVISION as its FIRST folder. A stage database or file that is missing,
# or a digest that cannot be written, fails the record (exit status 1), and
# the record then holds a FAILED file naming what is missing.
set -uo pipefail
cd "$(dirname "$0")/.."
[ $# -eq 2 ] || { echo "usage: build_record.sh ROOT OUT"; exit 2; }
root=$1
out=$2
status=0
base_stages="2_floorplan 3_pdn 4_1_global 4_place 4_cts 5_1_grt 5_2_route 5_3_repair_first 5_3_repair_second 5_3_repair 5_4_sinks 6_final"
eco_stages="5_2_route 5_3_repair_first 5_3_repair 5_4_sinks 6_final"
files="1_synth.v 6_final.v 6_final.def 6_final.gds"

record() {
    local revision=$1 stages=$2
    local build=$root/$revision dir=$out/$revision
    rm -rf "$dir"
    mkdir -p "$dir/summaries"
    echo "record of $build, written by scripts/build_record.sh" > "$dir/RECORD"
    for stage in $stages; do
        local odb=$build/$stage.odb
        if [ ! -f "$odb" ]; then
            echo "no $odb" | tee -a "$dir/FAILED"
            status=1
            continue
        fi
        rm -f "$odb.digest"
        if ODB=$odb DIGEST=$odb.digest DIODE_CELL=${DIODE_CELL:-sg13g2_antennanp} \
            setarch "$(uname -m)" -R openroad -exit -no_init -threads 1 scripts/route_digest.tcl > "$odb.digest.log" 2>&1 \
            && python3 scripts/digest_compact.py "$odb.digest" "$dir/$stage.digest"; then
            echo "$revision $stage: $(tail -1 "$dir/$stage.digest")"
        else
            echo "no digest of $odb" | tee -a "$dir/FAILED"
            status=1
        fi
    done
    for name in $files; do
        if [ -f "$build/$name" ] && [ "${name##*.}" = gds ]; then
            python3 scripts/gds_hash.py "$build/$name" | sed "s#  .*#  $name (content without time stamps)#" \
                > "$dir/$name.sha256" || { echo "no content hash of $build/$name" | tee -a "$dir/FAILED"; status=1; }
        elif [ -f "$build/$name" ]; then
            (cd "$build" && sha256sum "$name") > "$dir/$name.sha256"
        else
            echo "no $build/$name" | tee -a "$dir/FAILED"
            status=1
        fi
    done
    cp "$build"/reports/*summary.txt "$dir/summaries/" 2>/dev/null
    [ -f "$build/logs/times.txt" ] && cp "$build/logs/times.txt" "$dir/times.txt"
    if ! python3 scripts/worst_paths.py "$root/signoff/$revision/timing" "$dir/worst_paths.txt"; then
        echo "no worst-path excerpt of $root/signoff/$revision" | tee -a "$dir/FAILED"
        status=1
    fi
}

record ruidoso "$base_stages"
record ruidoso_eco "$eco_stages"
exit $status
