#!/usr/bin/env bash
# Equivalence of a netlist with the RTL: tools/equiv.sh FOLDER TOP "MACROS" NETLIST STAGES RTL_FILES..
set -euo pipefail

folder=$1
top=$2
macros=$3
netlist=$4
stages=$5
shift 5
tools_dir=$(cd "$(dirname "$0")" && pwd)
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link and inputs beside its job, so it runs in the real folder with
# the inputs one level below.
work=$(realpath -m "$folder")
rm -rf "$work"
mkdir -p "$work/in"

# Reference: the RTL as word-level cells, without scan_out, which the RTL ties low and the layout
# drives from the chains. The netlist comes without it too.
macro_libraries=()
for macro in $macros; do
    macro_libraries+=(--lib "$nldm/$macro.lib")
done
"${GATESYN:-gatesyn}" ref --top "$top" --lib "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    "${macro_libraries[@]}" --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 \
    || { tail -5 "$work/reference.log"; exit 1; }
cp "$netlist" "$work/in/placed.v"
cp -r "$stages" "$work/in/stages"

# Job, with the libraries of synthesis
libraries=
for vt in LVT RVT SLVT; do
    for file in "$nldm"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz \
        "$nldm"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib; do
        libraries+="${libraries:+, }'$file'"
    done
done
for macro in $macros; do
    libraries+=", '$nldm/$macro.lib'"
done
sed -e "s|@LIBERTY@|$libraries|" -e "s|@TOP@|$top|" "$tools_dir/equiv.yaml" > "$work/job.yaml"

# Only exit 0 is a proof. 1 is a difference, and 2 to 5 mean no answer.
cd "$work"
start=$SECONDS
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -5 run.log
echo "equivalence: exit $status after $((SECONDS - start)) s, report in $work/report.json"
if [ "$status" -ne 0 ]; then
    exit 1
fi
