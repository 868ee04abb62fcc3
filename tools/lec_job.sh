#!/bin/bash
# ============================================================================
# lec_job.sh : equivalence job of a placed netlist against the RTL
# ============================================================================

# lec_job.sh FOLDER TOP REFERENCE NETLIST STAGES CONSTANTS LIBERTY...
set -euo pipefail

folder=$1
top=$2
reference=$3
netlist=$4
stages=$5
constants=$6
shift 6

# The checker refuses inputs in its own folder and paths through links.
rm -rf "$folder"
mkdir -p "$folder/in"
cp "$reference" "$folder/in/ref.v"
cp "$reference.boxes" "$folder/in/ref.v.boxes" 2>/dev/null || : > "$folder/in/ref.v.boxes"
cp "$netlist" "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

libraries=$(printf "'%s', " "$@")
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$constants}
hints: ['in/stages']
threads: 8
budget_wall_s: 900
report_json: 'report.json'
JOB
