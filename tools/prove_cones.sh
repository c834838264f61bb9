#!/bin/bash
set -u
libs=$1
threads=$2
folder=$(realpath "$3")

# The checker refuses a path through a symbolic link, so the libraries and
# the folder are given as real paths
liberty=$(for lib in $libs; do realpath "$lib"; done | paste -sd , | sed 's/,/, /g')
test -f "$folder/in/golden.v" && test -f "$folder/in/candidate.v" || { echo "no cone modules in $folder/in"; exit 4; }
{ echo "input_paths: [in/golden.v, in/candidate.v]"
  echo "verilog_design1_top: eco_cones"
  echo "verilog_design2_top: eco_cones"
  echo "liberty_files: [$liberty]"
  echo "mode: strict"
  echo "threads: $threads"
  echo "budget_wall_s: 120"
  echo "report_json: report.json"
  echo "log_file: proof.log"; } > "$folder/job.yaml"
cd "$folder" || exit 4
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h 'Verdict' run.log | tail -1
exit $status
