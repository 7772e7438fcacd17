#!/usr/bin/env bash
# Proves a placed netlist equal to the RTL, scan outputs off and scan_en held 0
#   prove.sh TOP WORK_DIR "RTL FILES" NETLIST "LIBERTY FILES" STAGES_DIR BUDGET_S
set -euo pipefail
top=$1 work=$2 files=$3 netlist=$4 libs=$5 stages=$6 budget=$7 threads=${THREADS:-4}

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in/stages"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1

quoted=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
threads: $threads
hints: ['in/stages']
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > result.txt 2>&1 || status=$?
tail -5 result.txt
exit $status
