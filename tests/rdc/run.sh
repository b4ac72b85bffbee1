#!/usr/bin/env bash
# ============================================================================
# run.sh : reset-domain crossing check on the RTL and on a broken copy
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/rdc
mkdir -p $out

# the design as it stands must pass
make --no-print-directory -s rdc-netlist RDC_JSON=$out/design.json
python3 tests/rdc/check.py $out/design.json | tee $out/design.txt

# with synchronizers that clear at once, the check must fail
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
files=${files/rtl\/reset_sync.sv/tests\/rdc\/reset_sync_async.sv}
make --no-print-directory -s rdc-netlist RDC_JSON=$out/broken.json RTL_FILES="$files"
if python3 tests/rdc/check.py $out/broken.json --show 5 > $out/broken.txt; then
    cat $out/broken.txt
    echo "RDC BAD FAIL: the check passed a design whose resets clear at once"
    exit 1
fi
tail -n 2 $out/broken.txt
grep -q "^RDC FAIL$" $out/broken.txt || { echo "RDC BAD FAIL: no verdict on the broken copy"; exit 1; }
echo "RDC BAD PASS"
