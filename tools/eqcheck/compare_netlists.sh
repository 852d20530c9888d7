#!/usr/bin/env bash
# compare_netlists.sh WORK GOLDEN CANDIDATE FAILED: proves a scan-stitched CANDIDATE netlist equal to
# the GOLDEN synthesis netlist, register by register, in functional mode. On a difference, FAILED
# lists the registers whose next state differs, one "changed NAME" line each, and the exit is 1.
set -euo pipefail
work=$1
golden=$2
candidate=$3
failed=$4
: "${TOP:?}" "${EQ_LIBS:?}"
threads=${THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
python3 "$here/drop_ports.py" "$golden" "$work/in/golden.v" scan_out
python3 "$here/drop_ports.py" "$candidate" "$work/in/candidate.v" scan_out
lib_list=$(for lib in $EQ_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
registers: paired
clock: ['clk']
control_rule: off
constants: {scan_en: 0}
max_reported_differences: 1000
threads: $threads
budget_wall_s: ${WALL:-1800}
report_json: 'report.json'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eq.log 2>&1 || status=$?
grep -E "Verdict|diagnosis" eq.log | cut -c 1-300 || true
cd - > /dev/null
rm -f "$failed"
case $status in
  0) echo "compare: $candidate equals $golden"; exit 0 ;;
  1) python3 "$here/failed_registers.py" "$work/report.json" "$failed"; exit 1 ;;
  *) echo "compare: no answer (exit $status)"; exit 2 ;;
esac
