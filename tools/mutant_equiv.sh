#!/bin/bash
# Proof that a mutant of the RTL changes nothing that a unit shows: the
# unmutated RTL of the unit is the reference, and the unit synthesized from a
# copy of the RTL with the mutant's patch applied is the candidate. Every
# output of the unit and every register input is compared; a unit with clk
# starts from a reset on rst_n. A unit without clk is compared with all its
# inputs free.
#   mutant_equiv.sh JOB_DIR TOP PATCH EXPECT THREADS WALL_S
# EXPECT is equivalent (only exit 0 of the checker passes) or different
# (only exit 1 passes: a control, which shows that the check sees the
# mutated logic). Exit 2, no answer, fails either way.
set -uo pipefail

job_dir=$1
top=$2
patch_file=$3
expect=$4
threads=$5
wall=$6

# As tools.mk sets it, also for a call from the command line.
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
library=$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
root=$(pwd)

rm -rf "$job_dir"
mkdir -p "$job_dir/in"
job_dir=$(realpath "$job_dir")

# The reference, from the project's RTL.
gatesyn ref --top "$top" --names flat --lib "$library" -f rtl/files.f \
  --findings "$job_dir/in/ref.found" -o "$job_dir/in/ref.v" > "$job_dir/ref.log" 2>&1 \
  || { tail -n 20 "$job_dir/ref.log"; exit 1; }
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$job_dir/in/ref.found"; then
  golden_x=dont_care
fi

# The candidate, from a mutated copy.
cp -r rtl "$job_dir/"
patch -s -p1 -d "$job_dir" < "$patch_file" || { echo "patch does not apply: $patch_file"; exit 1; }
(cd "$job_dir" && gatesyn "$root/tools/mutant_synth.tcl" in "$top" rtl/files.f "$threads") \
  > "$job_dir/synth.log" 2>&1 || { tail -n 20 "$job_dir/synth.log"; exit 1; }

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: ['$library']"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  if grep -qE '^ *input clk;' "$job_dir/in/ref.v"; then
    echo "clock: [clk]"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 1"
  fi
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "trace_vcd: difference.vcd"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
} > "$job_dir/job.yaml"

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the resolved folder with its inputs below.
cd "$job_dir"
eqcheck --config job.yaml > run.log 2>&1
status=$?
verdict=$(grep -m 1 -o 'Verdict: [A-Z-]* (exit [0-9])' run.log)
compared=$(python3 -c 'import json, sys; r = json.load(open("report.json")); c = r["designs"][0]["compare_points"]; print("%d outputs, %d register inputs" % (c["top_outputs"], c["sequential_inputs"]))' 2>/dev/null)
name=$(basename "$patch_file" .patch)
if [ "$expect" = equivalent ] && [ $status -eq 0 ]; then
  echo "proved  $name in $top: ${verdict:-exit $status}, ${compared:-no report}"
elif [ "$expect" = different ] && [ $status -eq 1 ]; then
  echo "differs $name in $top, as expected: ${verdict:-exit $status}, ${compared:-no report}"
else
  echo "FAIL    $name in $top: expected $expect, ${verdict:-exit $status} ($job_dir/run.log)"
  exit 1
fi
