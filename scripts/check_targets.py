#!/usr/bin/env python3
# Targets that span the levels or that the sign-off command does not bound, from the two whole runs' reports
import json
import math
import os
import sys

LANE_REPORT = "build/signoff/arf_lane_16gate/report.json"
TOP_REPORT = "build/signoff/arf_top_16gate/report.json"

# The static IR budget per rail, which the levels share; the sign-off command bounds each level alone
IR_TOTAL_PCT = 3.0
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 3.0
# Hold at the fast corner keeps a reserve for metal-only fixes at each level
HOLD_RESERVE_NS = 0.030

# Clock tables of the routed levels (make clock-skew)
CLOCK_DIR = os.environ.get("CLOCK_SKEW_DIR", "build/verify/clock_skew")
CLOCK_COLUMNS = ["level", "corner", "group", "kind", "count", "mean_ns", "earliest_ns", "latest_ns", "spread_ns",
                 "offset_ns", "shift_ns", "earliest_pin", "latest_pin"]
CLOCK_KINDS = ("register", "subset", "memory", "block")
CLOCK_CORNERS = ("slow", "fast")
# Skew of the functional registers at the slow corner, each level's own tree
SKEW_LIMIT_NS = {"arf_lane": 0.20, "arf_top": 0.40}
SKEW_CORNER = "slow"
# Spare flops are held to their neighbours' range at the fast corner, where a late spare costs hold.
SPARE_CORNER = "fast"
SPARE_COLUMNS = ["level", "corner", "spare_pin", "group", "leaf_net", "leaf_functional", "arrival_ns", "near_count",
                 "near_min_ns", "near_max_ns"]
GROUP_NAMES = {
    "memory_clock_pins": "memory clock pins",
    "spare_flops_on_leaves": "spare flops on leaves",
    "spare_flops_on_island_buffers": "spare flops on island buffers",
}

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
        print(f"INFO {name} clock skew {skew:.3f} ns, insertion delay {latency:.3f} ns (sign-off, all registers)")


# Skew of the functional registers alone, from the routed levels' clock tables (make clock-skew)
# Spare flops, the gates shifted on purpose, the memories' early clock pins and, at the top, the lanes'
# clock pins are left out and listed against the functional registers' mean arrival.
def clock_table(path, level, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report(False, f"clock table {path} cannot be read: {error}")
        return None
    if not lines or lines[0].split("\t") != CLOCK_COLUMNS:
        report(False, f"clock table {path} has no header of {len(CLOCK_COLUMNS)} columns")
        return None
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(CLOCK_COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            row = dict(zip(CLOCK_COLUMNS, fields))
            if (row["level"], row["corner"]) != (level, corner) or row["kind"] not in CLOCK_KINDS:
                raise ValueError(f"level {row['level']}, corner {row['corner']}, kind {row['kind']}")
            row["count"] = int(row["count"])
            for column in ("mean_ns", "earliest_ns", "latest_ns", "spread_ns", "offset_ns"):
                row[column] = float(row[column])
                if not math.isfinite(row[column]):
                    raise ValueError(f"{column} {row[column]}")
            row["shift_ns"] = None if row["shift_ns"] == "-" else float(row["shift_ns"])
            if row["count"] < 1 or not row["earliest_ns"] <= row["mean_ns"] <= row["latest_ns"] \
                    or abs(row["latest_ns"] - row["earliest_ns"] - row["spread_ns"]) > 0.001:
                raise ValueError("figures that disagree")
        except ValueError as error:
            report(False, f"clock table {path} line {number} cannot be read ({error})")
            return None
        rows[row["group"]] = row
    if "functional" not in rows:
        report(False, f"clock table {path} has no functional registers")
        return None
    return rows


clocks = {}
for level in ("arf_lane", "arf_top"):
    for corner in CLOCK_CORNERS:
        clocks[level, corner] = clock_table(f"{CLOCK_DIR}/{level}_{corner}.tsv", level, corner)

for level, name in (("arf_lane", "lane"), ("arf_top", "top")):
    for corner in CLOCK_CORNERS:
        rows = clocks[level, corner]
        if rows is None:
            continue
        functional = rows["functional"]
        mean = functional["mean_ns"]
        print(f"INFO {name} {corner}: {functional['count']} functional registers, skew {functional['spread_ns']:.3f} ns"
              f" ({functional['earliest_ns']:.3f} to {functional['latest_ns']:.3f} ns), insertion delay"
              f" {mean:.3f} ns mean and {functional['latest_ns']:.3f} ns latest from the clock port")
        on_spares = rows.get("functional_on_spare_leaves")
        off_spares = rows.get("functional_off_spare_leaves")
        if on_spares and off_spares:
            print(f"INFO {name} {corner}: skew {off_spares['spread_ns']:.3f} ns without the {on_spares['count']}"
                  f" that share a leaf with spare flops ({on_spares['offset_ns']:+.3f} ns on average)")
        print(f"INFO {name} {corner}: left out, in ns against the functional mean"
              f" (aim: the clock tree stage's shift at the slow corner)")
        lines = [("group", "count", "mean", "earliest", "latest", "aim")]
        block_ends = []
        for group, row in rows.items():
            if group == "functional" or row["kind"] == "subset":
                continue
            aim = "" if row["shift_ns"] is None else f"{row['shift_ns']:+.2f}"
            columns = ("mean_ns", "earliest_ns", "latest_ns")
            offsets = [row[column] - mean for column in columns]
            count = row["count"]
            if row["kind"] == "block":
                # A lane's registers see its pin's arrival plus the lane's own tree, from the lane's table (an
                # estimate, since the lane's own run drives its port with a buffer of its own).
                lane_rows = clocks.get(("arf_lane", corner))
                if lane_rows is None:
                    report(False, f"the lane's {corner} clock table is needed for {group}")
                    continue
                inside = lane_rows["functional"]
                offsets = [row["mean_ns"] + inside[column] - mean for column in columns]
                count = inside["count"]
                group = f"{group} registers (pin at {row['mean_ns']:.3f} ns)"
                block_ends.extend([row["mean_ns"] + inside["earliest_ns"], row["mean_ns"] + inside["latest_ns"]])
            lines.append((GROUP_NAMES.get(group, group), str(count), *(f"{offset:+.3f}" for offset in offsets), aim))
        widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
        for line in lines:
            cells = [line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]
            print(f"INFO {name} {corner}:   " + "  ".join(cells))
        if block_ends:
            block_ends += [functional["earliest_ns"], functional["latest_ns"]]
            print(f"INFO {name} {corner}: skew {max(block_ends) - min(block_ends):.3f} ns over the functional registers"
                  f" of the top and its lanes together ({min(block_ends):.3f} to {max(block_ends):.3f} ns, estimate)")

# Skew bound of each level's functional registers
for level, name in (("arf_lane", "lane"), ("arf_top", "top")):
    rows = clocks[level, SKEW_CORNER]
    if rows is not None:
        spread = rows["functional"]["spread_ns"]
        report(spread <= SKEW_LIMIT_NS[level], f"{name} functional register skew {spread:.3f} ns at the {SKEW_CORNER} corner"
               f" (at most {SKEW_LIMIT_NS[level]:.2f})")


# Spare flops: each on a leaf net that also clocks a functional register, never on a clock buffer of their
# own, and at the fast corner within the arrival range of the functional registers within reach of it
def spare_table(path, level, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report(False, f"spare table {path} cannot be read: {error}")
        return None
    if not lines or lines[0].split("\t") != SPARE_COLUMNS:
        report(False, f"spare table {path} has no header of {len(SPARE_COLUMNS)} columns")
        return None
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(SPARE_COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            row = dict(zip(SPARE_COLUMNS, fields))
            if (row["level"], row["corner"]) != (level, corner):
                raise ValueError(f"level {row['level']}, corner {row['corner']}")
            row["leaf_functional"] = int(row["leaf_functional"])
            row["near_count"] = int(row["near_count"])
            row["arrival_ns"] = float(row["arrival_ns"])
            for column in ("near_min_ns", "near_max_ns"):
                row[column] = None if row[column] == "-" else float(row[column])
        except ValueError as error:
            report(False, f"spare table {path} line {number} cannot be read ({error})")
            return None
        rows.append(row)
    if not rows:
        report(False, f"spare table {path} lists no spare flop")
        return None
    return rows


for level, name in (("arf_lane", "lane"), ("arf_top", "top")):
    for corner in CLOCK_CORNERS:
        rows = spare_table(f"{CLOCK_DIR}/{level}_{corner}_spares.tsv", level, corner)
        if rows is None:
            continue
        alone = [row for row in rows if row["leaf_functional"] == 0 or row["group"] != "spare_flops_on_leaves"]
        outside = []
        for row in rows:
            if row["near_count"] == 0 or not row["near_min_ns"] <= row["arrival_ns"] <= row["near_max_ns"]:
                outside.append(row)
        late = max((row["arrival_ns"] - row["near_max_ns"] for row in rows if row["near_count"]), default=0.0)
        early = max((row["near_min_ns"] - row["arrival_ns"] for row in rows if row["near_count"]), default=0.0)
        summary = (f"{name} {corner}: {len(rows)} spare flops, {len(alone)} off functional leaves, {len(outside)} outside"
                   f" the arrival range of the functional registers within reach (latest {late * 1000:+.1f} ps past its"
                   f" range's end, earliest {early * 1000:+.1f} ps before its start)")
        if corner == SPARE_CORNER:
            report(not alone and not outside, summary)
            for row in (alone + outside)[:5]:
                near = "no functional register near" if row["near_count"] == 0 else \
                    f"{row['near_min_ns']:.4f} to {row['near_max_ns']:.4f} ns over {row['near_count']}"
                print(f"INFO {name} {corner}:   {row['spare_pin']} on {row['leaf_net']} ({row['leaf_functional']}"
                      f" functional, {row['group']}) at {row['arrival_ns']:.4f} ns, {near}")
        else:
            print(f"INFO {summary}")

print(f"check_targets: {'PASS' if failures == 0 else 'FAIL'} ({failures} failures)")
sys.exit(1 if failures else 0)
