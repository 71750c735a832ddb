#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL (eqcheck against a gatesyn reference), scan held off.
# Usage: tools/equivalence.sh arf_lane|arf_top NETLIST [DESIGN_JSON [RUN_NAME]]
# A revision's copy gives its own design file, whose sources lie in that copy.
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?level}
netlist=${2:?netlist}
design=${3:-designs/$level.json}
work=$(readlink -f build)/eq/${4:-$level}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
[ -f "$design" ] || { echo "equivalence $level: FAIL (missing design $design)"; exit 1; }
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ -f "$netlist" ] || { echo "equivalence $level: FAIL (missing netlist $netlist)"; exit 1; }

if [ "$level" = arf_lane ]; then
  macros="RM_IHPSG13_1P_64x64_c2_bm_bist"
  boxes=""
  clocks="['core_clk']"
  constants="{scan_en: 0}"
  extra=""
else
  macros="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
  boxes="--blackbox arf_lane"
  clocks="['core_clk', 'ring_clk']"
  constants="{scan_en: 0, scan_mode: 0}"
  # two clocks: the crossings are the sign-off's crossings check, not this one
  extra="control_rule: off"
fi
libs=("$cells")
for macro in $macros; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

rm -rf "$work"
mkdir -p "$work/in"

# the checker refuses links and inputs in its own folder: real paths, inputs one level down
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_args[@]}" $boxes --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# scan outputs are not in the RTL's function: the copy keeps them as plain wires
python3 - "$netlist" "$work/in/net.v" "$level" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module " + sys.argv[3])
end = text.index("endmodule", start)
body = text[start:end]
body, found = re.subn(r"\n\s*scan_out,", "", body, count=1)
if not found:
    body = re.sub(r",\s*scan_out\s*\)", ")", body, count=1)
body = re.sub(r"\boutput (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
PY

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: $constants
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_WALL:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
$extra
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -3 run.log
case $status in
  0) echo "equivalence $level: PASS" ;;
  1) echo "equivalence $level: FAIL (not equivalent)"; exit 1 ;;
  *) echo "equivalence $level: FAIL (no answer, exit $status)"; exit 1 ;;
esac
