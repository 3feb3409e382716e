#!/usr/bin/env bash
# Equivalence of two releases' RTL: tools/equiv_release.sh FOLDER OLD_DESIGN NEW_DESIGN
set -euo pipefail

folder=$1
old_design=$2
new_design=$3
tools_dir=$(cd "$(dirname "$0")" && pwd)
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link and inputs beside its job, so it runs in the real folder with
# the inputs one level below.
work=$(realpath -m "$folder")
rm -rf "$work"
mkdir -p "$work/in"

# Source lists, with each path taken from the folder of its design.json or list
list_sources() {
    python3 - "$1" <<'EOF'
import json
import os
import sys

path = sys.argv[1]
folder = os.path.dirname(os.path.abspath(path))
if path.endswith(".json"):
    names = json.load(open(path))["files"]
else:
    names = [line.split("#")[0].strip() for line in open(path)]
for name in names:
    if name:
        print(os.path.join(folder, name))
EOF
}
list_sources "$old_design" > "$work/old.f"
list_sources "$new_design" > "$work/new.f"

# References of both releases
for release in old new; do
    "${GATESYN:-gatesyn}" ref --top dpp --lib "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
        --lib "$nldm/fakeram7_256x256.lib" --lib "$nldm/fakeram_256x128.lib" \
        --findings "$work/in/$release.findings" -o "$work/in/$release.v" $(cat "$work/$release.f") \
        > "$work/$release-reference.log" 2>&1 || { tail -5 "$work/$release-reference.log"; exit 1; }
done

# eqcheck takes only a netlist of library cells as the candidate, so the new release comes in as its
# synthesized netlist, which the first check proves against the new release's own reference.
(cd "$tools_dir/.." && "${GATESYN:-gatesyn}" tools/synth.tcl "$work/new.f" "$work/synth") \
    > "$work/synth.log" 2>&1 || { tail -5 "$work/synth.log"; exit 1; }
cp "$work/synth/dpp.v" "$work/in/netlist.v"
cp -r "$work/synth/stages" "$work/in/stages"

# Copies with the nine macros' clock pins left open. In the old release they take clk, in the new one
# clk through the macro's clock gate, and the two agree only while every access falls inside that
# gate's enable, which no combinational proof shows.
for design in old netlist; do
    awk '/^ *fakeram/ { macro = 1 }
         macro && /^ *\.clk\(/ { sub(/\.clk\([^)]*\)/, ".clk()") }
         /\);/ { macro = 0 }
         { print }' "$work/in/$design.v" > "$work/in/$design.open.v"
done

# Libraries of synthesis
libraries=
for vt in LVT RVT SLVT; do
    for file in "$nldm"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz \
        "$nldm"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib; do
        libraries+="${libraries:+, }'$file'"
    done
done
libraries+=", '$nldm/fakeram7_256x256.lib', '$nldm/fakeram_256x128.lib'"

# One job: name, golden, candidate, black boxes, clock gate rule. Only exit 0 is a proof, 1 is a difference, and
# 2 to 5 mean no answer.
run_check() {
    local name=$1
    {
        echo "input_paths:"
        echo "  - ['in/$2', 'in/$4']"
        echo "  - ['in/$3', 'in/$4']"
        echo "clock_gates: $5"
        echo "report_json: '$name.json'"
        echo "log_file: '$name.log'"
        sed "s|@LIBERTY@|$libraries|" "$tools_dir/equiv_release.yaml"
    } > "$work/$name.yaml"
    local start=$SECONDS
    local status=0
    (cd "$work" && "${EQCHECK:-eqcheck}" --config "$name.yaml" > "$name.out" 2>&1) || status=$?
    echo "$name: exit $status after $((SECONDS - start)) s"
    grep -h 'Verdict' "$work/$name.out" || tail -5 "$work/$name.out"
    python3 - "$work/$name.json" <<'EOF' || true
import json
import sys

report = json.load(open(sys.argv[1]))
points = report.get("comparison", {})
print("compare points %s, differences %s" % (points.get("compare_points_compared"),
                                             points.get("differences_found")))
for point in report.get("diagnosis", {}).get("failing", []):
    print("  differs:", point["golden"])
EOF
    return $status
}

# Netlist against the new release, then against the old one with clock gates taken as enables
synthesis=0
run_check synthesis new.v netlist.v new.v.boxes as_cells || synthesis=$?
releases=0
run_check releases old.v netlist.v old.v.boxes as_enables || releases=$?

# Where the releases differ, how far the proof goes without the macro clock pins
if [ "$releases" -ne 0 ]; then
    run_check releases_open old.open.v netlist.open.v old.v.boxes as_enables || true
fi

if [ "$synthesis" -ne 0 ] || [ "$releases" -ne 0 ]; then
    exit 1
fi
