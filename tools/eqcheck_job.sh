#!/bin/bash
set -euo pipefail

job_dir=$1
kind=$2
libraries=$3
threads=$4
wall=$5

# An x or an undriven net in the reference may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$job_dir/in/ref.found" 2>/dev/null; then
  golden_x=dont_care
fi

liberty=$(printf "'%s', " $libraries)

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [${liberty%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "ignored_cells: [sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss]"
  echo "clock: [core_clk, adc_clk, spi_sclk]"
  # Several asynchronous clocks: glitches and crossings are left to the
  # sign-off crossing check and the testbench.
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  if [ "$kind" = scan ]; then
    # Scan is compared in functional mode. In test mode the decision and
    # interrupt pins carry the chain ends, so test_mode is held too.
    echo "constants: {scan_en: 0, test_mode: 0}"
  fi
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
} > "$job_dir/job.yaml"
