#!/bin/bash
# usage: scripts/mutant_proofs.sh RTL_DIR WORK_DIR
set -u

rtl=$(realpath "$1")
work=$2
cases=$(realpath tests/cases)
mkdir -p "$work"
work=$(realpath "$work")

# sources of each side, with one unit and its clock gate
unit_copy() {
    local name=$1 unit=$2 patch=$3
    rm -rf "$work/src/$name"
    mkdir -p "$work/src/$name"
    cp "$rtl/$unit.sv" "$rtl/qm_clock_gate.sv" "$work/src/$name/"
    if [ -n "$patch" ]; then
        patch -s -d "$work/src/$name" -p1 < "$cases/$patch" || exit 1
    fi
}

unit_copy sram_reference qm_sram_1024x16 ""
unit_copy mutant_10 qm_sram_1024x16 mutant_10.patch
unit_copy mutant_10_broken qm_sram_1024x16 mutant_10_broken.patch
unit_copy rm_reference qm_rm_rewrite ""
unit_copy mutant_29 qm_rm_rewrite mutant_29.patch
unit_copy mutant_29_broken qm_rm_rewrite mutant_29_broken.patch

# name top candidate cycles start expected
proofs=(
    "mutant_10 qm_sram_1024x16 sram_reference mutant_10 ${M10_CYCLES:-30} zero pass"
    "mutant_10_broken qm_sram_1024x16 sram_reference mutant_10_broken 30 zero fail"
    "mutant_29 qm_rm_rewrite rm_reference mutant_29 ${M29_CYCLES:-6} zero pass"
    "mutant_29_broken qm_rm_rewrite rm_reference mutant_29_broken 6 zero fail"
)

status=0
for line in "${proofs[@]}"; do
    read -r name top reference candidate cycles start expected <<< "$line"
    models="$cases/proof_clock_gate_model.sv"
    if [ "$top" = qm_sram_1024x16 ]; then
        models="$models $cases/proof_sram_1024x16_model.sv"
    fi

    log=$work/$name.log
    SECONDS=0
    MITER_TOP=$top MITER_CYCLES=$cycles MITER_START=$start MITER_MODELS="$models" \
    MITER_REFERENCE=$work/src/$reference MITER_CANDIDATE=$work/src/$candidate MITER_VCD=$work/$name.vcd \
        timeout "${PROOF_TIMEOUT:-3600}" yosys -q -l "$log" -c scripts/mutant_miter.tcl > /dev/null 2>&1

    if grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
        result=pass
    elif grep -q "SAT proof finished - model found: FAIL" "$log"; then
        result=fail
    else
        result=error
    fi
    verdict=ok
    if [ "$result" != "$expected" ]; then
        verdict=WRONG
        status=1
    fi
    echo "$name: $cycles cycles from $start, $result, expected $expected, $verdict, ${SECONDS} s"
done
exit $status
