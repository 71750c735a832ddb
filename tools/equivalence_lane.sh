#!/usr/bin/env bash
# Equivalence of the placed lane netlist with the RTL (eqcheck against a gatesyn reference), scan held off
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/arf_lane/place.v}
work=$(readlink -f build)/eq/arf_lane
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/arf_lane.json"))["files"]))')

rm -rf "$work"
mkdir -p "$work/in"

# the checker refuses links and inputs in its own folder: real paths, inputs one level down
gatesyn ref --top arf_lane --lib "$cells" --lib "$sram" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# scan outputs are not in the RTL's function: the copy keeps them as plain wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"\boutput (\[1:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'arf_lane'
verilog_design2_top: 'arf_lane'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_WALL:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
  0) echo "equivalence arf_lane: PASS" ;;
  1) echo "equivalence arf_lane: FAIL (not equivalent)"; exit 1 ;;
  *) echo "equivalence arf_lane: FAIL (no answer, exit $status)"; exit 1 ;;
esac
