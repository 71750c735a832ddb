#!/usr/bin/env python3
# Targets that span the levels or that the sign-off command does not bound, from the two whole runs' reports
import json
import sys

LANE_REPORT = "build/signoff/arf_lane_full/report.json"
TOP_REPORT = "build/signoff/arf_top_full/report.json"

# The static IR budget per rail, which the levels share; the sign-off command bounds each level alone
IR_TOTAL_PCT = 3.0
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 3.0
# Hold at the fast corner keeps a reserve for metal-only fixes at each level
HOLD_RESERVE_NS = 0.030

failures = 0


def report(ok, message):
    global failures
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures += 1


def figures(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        report(False, f"{path} cannot be read: {error}")
        return None
    return data.get("figures", {})


def figure(values, name, path):
    if values is None or name not in values:
        report(False, f"{path} has no figure {name}")
        return None
    return float(values[name])


lane_path = sys.argv[1] if len(sys.argv) > 1 else LANE_REPORT
top_path = sys.argv[2] if len(sys.argv) > 2 else TOP_REPORT
# A wider band, where the specification's floorplan section allows one
if len(sys.argv) > 3:
    UTILIZATION_TOLERANCE = float(sys.argv[3])
lane = figures(lane_path)
top = figures(top_path)

# Static IR drop, shared between the levels since their drops add
lane_ir = figure(lane, "ir_drop_pct", lane_path)
top_ir = figure(top, "ir_drop_pct", top_path)
if lane_ir is not None and top_ir is not None:
    report(lane_ir + top_ir <= IR_TOTAL_PCT, f"lane and top IR drop together {lane_ir + top_ir:.3f}% (at most {IR_TOTAL_PCT}%)")

# Routed utilization of the partition
utilization = figure(lane, "utilisation_pct", lane_path)
if utilization is not None:
    low = UTILIZATION_PCT - UTILIZATION_TOLERANCE
    high = UTILIZATION_PCT + UTILIZATION_TOLERANCE
    report(low <= utilization <= high, f"lane utilization {utilization:.1f}% ({low}% to {high}%)")

# Hold reserve of each level
for name, path, values in (("lane", lane_path, lane), ("top", top_path, top)):
    hold = figure(values, "hold_slack_ns", path)
    if hold is not None:
        report(hold >= HOLD_RESERVE_NS, f"{name} hold slack {hold:.3f} ns (at least {HOLD_RESERVE_NS})")

# Clock skew and insertion delay, recorded for integration
for name, path, values in (("lane", lane_path, lane), ("top", top_path, top)):
    skew = figure(values, "clock_skew_ns", path)
    latency = figure(values, "clock_latency_ns", path)
    if skew is not None and latency is not None:
        print(f"INFO {name} clock skew {skew:.3f} ns, insertion delay {latency:.3f} ns")

print(f"check_targets: {'PASS' if failures == 0 else 'FAIL'} ({failures} failures)")
sys.exit(1 if failures else 0)
