#!/usr/bin/env bash
# Flat timing of arf_top and its lanes in every mode and corner, two sessions at a time; exits 1 on any miss
set -u

if [ $# -lt 5 ]; then
  echo "usage: $0 LANE_NETLIST LANE_SPEF TOP_NETLIST TOP_SPEF OUT_DIR"
  echo "flat FAIL: missing arguments"
  exit 2
fi
export FLAT_LANE_NETLIST=$1
export FLAT_LANE_SPEF=$2
export FLAT_TOP_NETLIST=$3
export FLAT_TOP_SPEF=$4
export FLAT_REPORT_DIR=$5
sta_run=${FLAT_STA:-sta -no_splash -threads 1 -exit}
jobs=${FLAT_JOBS:-2}
time_limit=${FLAT_TIME_LIMIT:-1200}

command -v "${sta_run%% *}" >/dev/null || { echo "flat FAIL: ${sta_run%% *} not found"; exit 1; }
mkdir -p "$FLAT_REPORT_DIR"
echo "lane: $FLAT_LANE_NETLIST with $FLAT_LANE_SPEF"
echo "top: $FLAT_TOP_NETLIST with $FLAT_TOP_SPEF"

# Sessions
sessions="func:slow func:fast shift:slow shift:fast"
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  FLAT_MODE=$mode FLAT_CORNER=$corner timeout "$time_limit" $sta_run scripts/flat_timing.tcl \
    > "$FLAT_REPORT_DIR/flat_${mode}_$corner.log" 2>&1 &
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    sleep 2
  done
done
wait

# Verdict
# A session passes only with its own PASS line; a crash, a time-out or a missing input leaves none.
failed=0
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  log=$FLAT_REPORT_DIR/flat_${mode}_$corner.log
  grep -E "^flat_${mode}_$corner( (setup|hold) by level|: [0-9]+ drivers without loads)" "$log"
  result=$(grep -E "^(flat_${mode}_$corner (PASS|FAIL)|flat FAIL)" "$log" | tail -n 1)
  if [ -z "$result" ]; then
    result="flat_${mode}_$corner FAIL: no result, see $log"
  fi
  echo "$result"
  case $result in
    "flat_${mode}_$corner PASS:"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
if [ $failed -ne 0 ]; then
  echo "flat FAIL: $failed of 4 sessions"
  exit 1
fi
echo "flat PASS"
