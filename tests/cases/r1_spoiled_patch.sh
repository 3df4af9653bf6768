#!/bin/sh
# the generated patch with one cell's master swapped for its complement; the in-memory proof must refuse it
set -ef
cases=${CASES:-build/r1patch/cases}
patch=${1:-build/r1patch/r1_patch.json}
netlists="--start ${ECO_NETLIST:-build/eco/8_final.v} --target ${R1_NETLIST:-build/r1/1_synth.v} --liberty ${LIBERTY:-build/kit_eco/lib/*.lib}"
mkdir -p $cases

python3 eco/netlist_patch.py $netlists --check $patch --out $cases/unspoiled_patch > $cases/unspoiled_patch.log 2>&1 || {
    tail -3 $cases/unspoiled_patch.log
    echo "r1_spoiled_patch: the unspoiled patch does not pass"
    exit 1
}

python3 - $patch $cases/r1_spoiled_patch.json <<'SCRIPT'
import json
import sys

complements = {"NAND2x1": "AND2x2", "AND2x2": "NAND2x1", "NOR2x1": "OR2x2", "OR2x2": "NOR2x1",
               "XNOR2x2": "XOR2x2", "XOR2x2": "XNOR2x2", "AO21x1": "AOI21x1", "AOI21x1": "AO21x1",
               "INVx1": "BUFx2"}
with open(sys.argv[1]) as handle:
    patch = json.load(handle)
spoiled = None
for family in complements:
    for cell in patch["new_cells"]:
        if spoiled is None and cell["master"].split("_")[0] == family:
            spoiled = cell
if spoiled is None:
    sys.exit("no patch cell has a master with a known complement")
family, flavour = spoiled["master"].split("_", 1)
spoiled["master"] = complements[family] + "_" + flavour
print("spoiled: %s is now %s" % (spoiled["name"], spoiled["master"]))
with open(sys.argv[2], "w") as handle:
    json.dump(patch, handle, indent=1)
SCRIPT

if python3 eco/netlist_patch.py $netlists --check $cases/r1_spoiled_patch.json --out $cases/spoiled_patch \
    > $cases/spoiled_patch.log 2>&1; then
    echo "r1_spoiled_patch: the spoiled patch passed the proof"
    exit 1
fi
grep '^FAIL: self-proof failed' $cases/spoiled_patch.log
