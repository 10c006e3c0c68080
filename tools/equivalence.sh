#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

# take the level, netlist, stages, folder and sources
level=$1
netlist=$2
stages=$3
folder=$4
shift 4
sources=("$@")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# real folder with every input one folder below.
rm -rf "$folder"
mkdir -p "$folder/reference" "$folder/netlist"
work=$(realpath "$folder")
cp "$netlist" "$work/netlist/netlist.v"
cp -r "$stages" "$work/stages"

# write the reference; the top keeps the lane as a box
boxes=()
if [ "$level" = tcf_top ]; then
    boxes=(--blackbox tcf_lane)
fi
echo "equivalence: reference of $level"
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done
gatesyn ref --top "$level" "${library_flags[@]}" "${boxes[@]}" --ignore-assertions \
    --findings "$work/reference/findings.txt" -o "$work/reference/reference.v" "${sources[@]}" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# An x of the RTL may be any value where the findings name one.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/reference/findings.txt"; then
    golden_x=dont_care
fi

# write the job with both clocks, scan held off and crossings left to the crossing check
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['netlist/netlist.v', 'reference/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: ${THREADS:-3}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equivalence.log'
EOF

# prove
echo "equivalence: proving $netlist against the RTL"
cd "$work"
eqcheck --config job.yaml
echo "equivalence: $level passed"
