#!/usr/bin/env bash
# Scan shift through every chain of the lane and top netlists in Poppy
set -u

if [ $# -lt 5 ]; then
  echo "usage: $0 LANE_NETLIST TOP_NETLIST LANE_STITCH_LOG TOP_STITCH_LOG OUT_DIR [SEED]"
  echo "SCAN FAIL: missing arguments"
  exit 2
fi
lane_netlist=$1
top_netlist=$2
lane_stitch=$3
top_stitch=$4
out_dir=$5
seed=${6:-1}
threads=${SCAN_THREADS:-2}
time_limit=${SCAN_TIME_LIMIT:-900}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

command -v poppy >/dev/null || fail "poppy not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  "$cell_dir/sg13g2_udp.v"
  "$cell_dir/sg13g2_stdcell.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$lane_netlist"
  "$top_netlist"
  tb/scan/arf_scan_tb.sv
)
for file in "${sources[@]}" "$lane_stitch" "$top_stitch"; do
  [ -s "$file" ] || fail "missing file $file"
done
grep -q '^module arf_lane\b' "$lane_netlist" || fail "$lane_netlist holds no module arf_lane"
grep -q '^module arf_top\b' "$top_netlist" || fail "$top_netlist holds no module arf_top"

# Chain lengths from the stitch reports
# Lane chain b is top chain 2l + b in lane l.
stitch_length() {
  local report=$1 chain=$2 lines
  lines=$(grep -E "^scan: chain $chain on [a-z_]+ with [0-9]+ flops$" "$report")
  [ "$(printf '%s\n' "$lines" | grep -c .)" -eq 1 ] || return 1
  printf '%s\n' "$lines" | awk '{print $(NF - 1)}'
}
declare -a length
for bit in 0 1; do
  lane_length=$(stitch_length "$lane_stitch" $bit) || fail "$lane_stitch has no single line for lane chain $bit"
  for lane in 0 1 2 3; do
    length[$((2 * lane + bit))]=$lane_length
  done
done
for chain in 8 9 10; do
  length[$chain]=$(stitch_length "$top_stitch" $chain) || fail "$top_stitch has no single line for chain $chain"
done
plusargs=(+seed=$seed)
for chain in $(seq 0 10); do
  plusargs+=(+length$chain=${length[$chain]})
done

# Four-state run of both netlists
mkdir -p "$out_dir"
log=$out_dir/scan.log
echo "lane netlist $lane_netlist, top netlist $top_netlist, seed $seed"
timeout "$time_limit" poppy sim -nospecify --threads "$threads" --build-threads "$threads" \
  --top arf_scan_tb +define+FUNCTIONAL --cache "$out_dir/cache" "${sources[@]}" "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -E '^chain [0-9]+: ' "$log"
[ $status -ne 124 ] || fail "time limit of $time_limit s reached"
[ $status -eq 0 ] || fail "simulator exit status $status, see $log"
passed=$(grep -c -E '^chain ([0-9]|10): PASS' "$log")
[ "$passed" -eq 11 ] || fail "$passed of 11 chains passed"
[ "$(tail -n 1 "$log")" = "SCAN PASS" ] || fail "no SCAN PASS at the end of $log"
! grep -q -E 'ERROR|FAIL' "$log" || fail "error in $log"
echo "SCAN PASS"
