#!/bin/bash
set -euo pipefail

# mutant_proof.sh WORK MUTANT_DIR PARAMETERS RTL..
# Each file of MUTANT_DIR replaces the RTL file of its name. The mutant is synthesized, and its
# netlist is proved equal first to the mutant's RTL and then to the RTL as given, so the mutant
# changes no output. Only exit 0 of both proofs is a pass.
work=$(realpath -m "$1")
mutant_dir=$2
parameters=$3
shift 3
libraries="$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2[0-9]*.lib* | grep -v 250407)
$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/{fakeram7_128x64,fakeram7_64x256,fakeram_256x64}.lib)"

rtl=()
mutant=()
for file in "$@"; do
    rtl+=("$file")
    if [ -f "$mutant_dir/$(basename "$file")" ]; then
        mutant+=("$mutant_dir/$(basename "$file")")
    else
        mutant+=("$file")
    fi
done

# SYNTHESIS
# Release 1.0's settings, without clock gates, so that registers keep their names.
rm -rf "$work"
mkdir -p "$work/synth"
SYNTH_LIBS="$(echo $libraries)" SYNTH_THREADS=${SYNTH_THREADS:-8} \
    SYNTH_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*' SYNTH_UNITS= SYNTH_GATES= SYNTH_GOAL= \
    SYNTH_PARAMETERS="$parameters" SYNTH_TOP=orxeq SYNTH_FILES="${mutant[*]}" SYNTH_SDC=constraints/flow.sdc \
    SYNTH_OUT="$work/synth" gatesyn tools/synth.tcl > "$work/synth/synth.log" 2>&1

# PROOFS
echo "== mutant netlist against the mutant's RTL"
bash tools/equivalence.sh "$work/mutant" "$work/synth/orxeq.v" "$work/synth/stages" "$parameters" "${mutant[@]}"
echo "== mutant netlist against the RTL"
bash tools/equivalence.sh "$work/rtl" "$work/synth/orxeq.v" "$work/synth/stages" "$parameters" "${rtl[@]}"
