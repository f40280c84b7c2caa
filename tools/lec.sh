#!/bin/bash
# Equivalence of a netlist with the RTL: tools/lec.sh LEVEL NETLIST FILE_LIST WORK_DIR THREADS [STAGES]
set -euo pipefail

level=$1
netlist=$2
file_list=$3
threads=$5

# The checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$4")
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
stages=${6:-}
if [ -n "$stages" ]; then
  cp -r "$stages" "$work/in/st"
fi

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_64x21.lib" "$lib_dir/fakeram_256x128.lib")

# Reference from the RTL, without the scan outputs that layout rewires
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
mapfile -t sources < <(grep -v '^ *$' "$file_list")
gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}"

# A netlist after layout still drives scan_out; the reference has none
python3 - "$work/in/net.v" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
text = re.sub(r"\n\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;", "\n  wire \\1scan_out;", text)
text = re.sub(r"(module\s+\w+\s*\()([^)]*)\)", lambda m: m.group(1) + re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", m.group(2)) + ")", text, count=1)
open(path, "w").write(text)
PYTHON

# An x or an undriven net of the RTL may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
fi

hints=""
if [ -d "$work/in/st" ]; then
  hints="hints: ['in/st']"
fi
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
reset: {rst_n: 0}
reset_cycles: 2
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
JOB

cd "$work"
eqcheck --config job.yaml
