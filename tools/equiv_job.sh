#!/bin/sh
set -eu

top=$1
netlist=$2
name=$3
clocks=$4
shift 4

quoted() {
  separator=""
  printf "["
  for item in "$@"; do
    printf "%s'%s'" "$separator" "$item"
    separator=", "
  done
  printf "]"
}

echo "input_paths:"
echo "  - ['in/ref.v', 'in/ref.v.boxes']"
echo "  - ['$netlist', 'in/ref.v.boxes']"
echo "verilog_design1_top: '$top'"
echo "verilog_design2_top: '$top'"
echo "liberty_files: $(quoted "$@")"

# CLAIM
echo "mode: replace"
echo "golden_x: free"
echo "coarse_cells: true"
set -- $clocks
echo "clock: $(quoted "$@")"
if [ $# -gt 1 ]; then
  echo "control_rule: off"
fi
echo "constants: {scan_en: 0}"

# SEARCH AND BUDGETS
echo "hints: ['in/stages']"
echo "threads: ${EQUIV_THREADS:-4}"
echo "budget_wall_s: ${EQUIV_WALL:-600}"

# REPORTS
echo "report_json: '$name.json'"
echo "log_file: '$name.log'"
echo "trace_vcd: '$name.vcd'"
