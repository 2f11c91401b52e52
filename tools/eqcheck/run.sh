#!/bin/bash
# usage: run.sh WORK_DIR NETLIST TOP "RTL FILES" "LIBERTY FILES" HINTS_DIR WALL_SECONDS THREADS
# Proves NETLIST equal to the RTL with scan held off. eqcheck refuses inputs
# in its working folder and paths through links, so it runs in the real
# WORK_DIR with every input copied to in/ below it.
set -euo pipefail

here=$(dirname "$(realpath "$0")")
work=$1
netlist=$(realpath "$2")
top=$3
rtl=$(realpath $4)
libs=$(realpath $5)
hints=$(realpath "$6")
wall=$7
threads=$8

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/eqcheck.work.*
mkdir -p "$work/in"
cd "$work"

# reference and netlist without the scan outputs, which the RTL ties low
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
if ! gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
     --findings in/findings.txt -o in/ref.v $rtl > ref.log 2>&1; then
  tail -20 ref.log
  echo "EQUIVALENCE FAIL: no reference from the RTL"
  exit 1
fi
if ! python3 "$here/drop_ports.py" "$netlist" in/net.v --port scan_out; then
  echo "EQUIVALENCE FAIL: the netlist has no scan outputs to take off"
  exit 1
fi
if [ -d "$hints" ]; then
  cp -r "$hints" in/stages
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'cfg_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  if [ -d in/stages ]; then
    echo "hints: ['in/stages']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

status=0
timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict\|Found difference\|suspect" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' | head -8
if [ $status -eq 0 ]; then
  echo "EQUIVALENCE PASS: $(basename "$netlist") equals the RTL with scan_en held at 0"
else
  echo "EQUIVALENCE FAIL: eqcheck exit $status (0 equivalent, 1 different, 2 no answer, 124 past the wall budget)"
fi
exit $status
