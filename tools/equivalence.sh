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

# Take the scan outputs off both designs once scan is stitched: the RTL ties them
# low, the netlist drives them from the chains, and scan_en is held at 0.
removed=()
if grep -q scan_lockup "$work/netlist/netlist.v"; then
    echo "equivalence: scan stitched, comparing without scan_out"
    removed=(--remove-port scan_out)
    python3 - "$work/netlist/netlist.v" "$level" <<'PYTHON'
import re
import sys
path, top = sys.argv[1], sys.argv[2]
text = open(path).read()
start = text.index(f"module {top}")
end = text.index("endmodule", start)
module = text[start:end]
module = re.sub(r",\s*\n?\s*scan_out\)", ")", module, count=1)
module = re.sub(r"\n(\s*)output \[8:0\] scan_out;", r"\n\1wire [8:0] scan_out;", module, count=1)
open(path, "w").write(text[:start] + module + text[end:])
PYTHON
fi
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
gatesyn ref --top "$level" "${library_flags[@]}" "${boxes[@]}" "${removed[@]}" --ignore-assertions \
    --findings "$work/reference/findings.txt" -o "$work/reference/reference.v" "${sources[@]}" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Tie the lanes' scan inputs in both designs: the chains reach them only in
# shift, and scan_en is held at 0.
if [ "$level" = tcf_top ] && [ ${#removed[@]} -gt 0 ]; then
    python3 - "$work/reference/reference.v" "$work/netlist/netlist.v" <<'PYTHON'
import re
import sys
for path in sys.argv[1:]:
    text = open(path).read()
    text, count = re.subn(r"\.scan_in\((\{[^}]*\}|[^()]*)\)", ".scan_in(9'b000000000)", text)
    print(f"equivalence: tied {count} lane scan inputs in {path.split('/')[-2]}")
    open(path, "w").write(text)
PYTHON
fi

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
