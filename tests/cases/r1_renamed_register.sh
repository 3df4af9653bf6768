#!/bin/sh
# r1's netlist with one register renamed, as a careless resynthesis might leave it; netlist_patch.py must stop on it
set -e
cases=${CASES:-build/r1patch/cases}
eco=${ECO_NETLIST:-build/eco/8_final.v}
r1=${R1_NETLIST:-build/r1/1_synth.v}
liberty=${LIBERTY:-build/kit_eco/lib/*.lib}
mkdir -p $cases
sed 's/\\ahb_slave\.write_phase\$_SDFF_PN0_ /\\ahb_slave.write_stage$_SDFF_PN0_ /' $r1 \
    > $cases/r1_renamed_register.v
grep -q 'write_stage\$_SDFF_PN0_' $cases/r1_renamed_register.v

if python3 eco/netlist_patch.py --start $eco --liberty "$liberty" --target $cases/r1_renamed_register.v --out $cases/renamed_register \
    > $cases/renamed_register.log 2>&1; then
    echo "r1_renamed_register: the renamed register was not noticed"
    exit 1
fi
grep '^FAIL: netlists do not correspond: register ahb_slave.write_stage' $cases/renamed_register.log
