#!/bin/bash
set -euo pipefail

work=$(realpath -m "$1")
shift
root=$PWD
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=$(ls "$kit"/asap7sc7p5t_*_RVT_*.v)
srams=$(ls "$root"/sram/*.v)
rm -rf "$work"
mkdir -p "$work"
python3 tests/scan/kit_cells.py "$work/kit_wrappers.v" $models

# RUNS
# The RTL (FOURSTATE_RTL, rtl/ by default), then each NAME=NETLIST given, at every seed. The seed moves the reset edges
# against the clocks.
status=0
for design in rtl "$@"; do
    if [ "$design" = rtl ]; then
        name=rtl
        sources=$(ls "${FOURSTATE_RTL:-$root/rtl}"/*.v)
    else
        name=${design%%=*}
        sources="$(realpath "${design#*=}") $work/kit_wrappers.v"
    fi
    printf "%s\n" "$root/tests/fourstate/fourstate_tb.sv" $sources $models $srams > "$work/$name.f"

    for seed in ${SEEDS:-1 2 3}; do
        log=$work/${name}_seed$seed.log
        result=PASS
        SEED=$seed bash tools/simulate.sh "$work/$name.f" fourstate_tb > "$log" 2>&1 || result=FAIL
        grep -q "^FOURSTATE PASS" "$log" || result=FAIL
        echo "Four-state $name, seed $seed: $result"
        grep -E "^(ERROR|Checked|FATAL|Error|error)" "$log" || true
        [ $result = PASS ] || status=1
    done
done
exit $status
