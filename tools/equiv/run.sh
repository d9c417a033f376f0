#!/usr/bin/env bash
# Equivalence of a liq netlist with the RTL of design.json
#
#   bash tools/equiv/run.sh NETLIST WORK_DIR [HINTS_DIR]
#
# Run from the repository's root. SYNTH, EQUIV, EQUIV_THREADS and EQUIV_WALL_S come from tools/tools.mk;
# EQUIV_PARAMS (NAME=VALUE words) elaborates the RTL as the netlist was built, and EQUIV_SCAN (auto, 1 or 0) says
# whether the netlist carries scan flops.
set -euo pipefail

netlist=$1
work=$2
hints=${3:-}
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}
scan=${EQUIV_SCAN:-auto}
here=$(dirname "$(realpath "$0")")

if [[ ! -s $netlist ]]; then
    echo "equiv: no netlist at $netlist" >&2
    exit 1
fi

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder, with its
# inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# Libraries
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs+=("$(ls "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -n 1)")
    done
done
libs+=("$nldm/fakeregfile_128x64.lib" "$nldm/fakeregfile_32x46.lib")

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
parameters=()
for parameter in ${EQUIV_PARAMS:-}; do
    parameters+=(-G "$parameter")
done

if [[ $scan == auto ]]; then
    if grep -q 'SDFH' "$netlist"; then
        scan=1
    else
        scan=0
    fi
fi

# Reference
ref_options=()
if [[ $scan == 1 ]]; then
    ref_options+=(--remove-port scan_out)
fi
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done
"$synth" ref --top liq "${lib_options[@]}" "${parameters[@]}" "${ref_options[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" 2> "$work/ref.log"

# Netlist, less its scan outputs where the chains are stitched
if [[ $scan == 1 ]]; then
    python3 "$here/drop_port.py" liq scan_out "$netlist" "$work/in/net.v"
else
    cp "$netlist" "$work/in/net.v"
fi

# Taps, fillers and decaps have no Liberty view and no function.
physical=$(grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$work/in/net.v" | tr -d ' ' | sort -u | paste -sd, - || true)

golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

hint_line=""
if [[ -n $hints && -d $hints ]]; then
    cp -r "$hints" "$work/in/hints"
    hint_line="hints: ['in/hints']"
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'liq'"
    echo "verilog_design2_top: 'liq'"
    printf "liberty_files: ["
    separator=""
    for lib in "${libs[@]}"; do
        printf "%s'%s'" "$separator" "$lib"
        separator=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'axi_clk']"
    echo "control_rule: off"
    if [[ $scan == 1 ]]; then
        echo "constants: {scan_en: 0}"
    fi
    if [[ -n $physical ]]; then
        echo "ignored_cells: [${physical//,/, }]"
    fi
    if [[ -n $hint_line ]]; then
        echo "$hint_line"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
"$equiv" --config job.yaml > equiv.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
tail -n 5 equiv.out
echo "equiv: exit $status after $seconds s (scan $scan, golden_x $golden_x)" | tee summary.txt
exit $status
