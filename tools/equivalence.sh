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

# CONTROLLER OUTPUTS
# eqcheck reads a clock gate as an enable only where the gate's clock comes from a clock input. With
# gates inferred by synthesis, the OR at each controller's output is cut in both designs and its
# output becomes a clock input, so the proof covers everything behind the controllers. The
# controllers' cells are instantiated alike in RTL and netlist, and the OCC bench runs them. The
# netlists of the synthesis stages that guide the search are cut alike.
if grep -q "^clock_gates: as_enables" "$work/job.yaml"; then
    cuts="u_clock_ctrl.u_occ_obs.u_clock_or=cut_obs_clock u_clock_ctrl.u_occ_kal.u_clock_or=cut_kal_clock"
    cuts="$cuts u_clock_ctrl.u_pclk_mux.u_clock_or=cut_apb_clock"
    for design in "$work/in/ref.v" "$work/in/net.v" "$work/in/stages/"*.v; do
        python3 - "$design" $cuts <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
for cut in sys.argv[2:]:
    instance, port = cut.split("=")
    found = re.search(r"\n\s*\w+\s+\\" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"{instance} not found in {path}")
    output = re.search(r"\.Y\(([^()]*)\)", found.group(1)).group(1).strip()
    text = text[:found.start()] + f"\n  assign {output} = {port};" + text[found.end():]
    header = re.search(r"module\s+orxeq\s*\(", text)
    text = text[:header.end()] + f"{port}, " + text[header.end():]
    end = text.index(";", header.end()) + 1
    text = text[:end] + f"\n  input {port};" + text[end:]
open(path, "w").write(text)
PYTHON
    done
    sed -i "s/^clock: \[\(.*\)\]$/clock: [\1, 'cut_obs_clock', 'cut_kal_clock', 'cut_apb_clock']/" "$work/job.yaml"
    grep -q "^clock: .*'cut_apb_clock'\]$" "$work/job.yaml"
fi

# PROOF
# Only exit 0 is a pass, and 2 means no answer.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
