#!/bin/bash
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
parameters=$4
shift 4
libraries="$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2[0-9]*.lib* | grep -v 250407)
$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/{fakeram7_128x64,fakeram7_64x256,fakeram_256x64}.lib)"

# INPUTS
# The checker refuses inputs in its working folder and paths through links, so the
# inputs sit one folder below a resolved path.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# REFERENCE
# The RTL ties scan_out low and the layout drives it from the chains, so both sides lose it.
library_flags=()
for library in $libraries; do
    library_flags+=(--lib "$library")
done
parameter_flags=()
for parameter in $parameters; do
    parameter_flags+=(-G "$parameter")
done
gatesyn ref --top orxeq "${library_flags[@]}" "${parameter_flags[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+orxeq\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("scan_out declaration not found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PYTHON

# JOB
# Synthesis names in its hints the keys that the job needs, such as clock gates read as enables.
liberty=$(printf "'%s', " $libraries)
sed "s|@LIBERTY@|${liberty%, }|" tools/equivalence.yaml > "$work/job.yaml"
sed -n 's/^# the job needs //p' "$stages/hints.lec" >> "$work/job.yaml"

# PROOF
# Only exit 0 is a pass, and 2 means no answer.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
