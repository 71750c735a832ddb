#!/usr/bin/env python3
"""ECO targets: no banned instance in any ECO netlist, and the share of the frozen design's other
instances that stay in place on their original masters, per level and for the whole block."""

import argparse
import re
import sys

BANNED = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_inv_1"}
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
KEPT_SHARE = 85.0
LANES_PER_TOP = 4


def components(path):
    """Instance name -> (master, x, y, orientation) from a DEF's COMPONENTS section."""
    found = {}
    inside = False
    expected = None
    with open(path) as file:
        text = file.read()
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not inside:
            match = re.search(r"COMPONENTS (\d+)$", statement)
            if match:
                inside = True
                expected = int(match.group(1))
                continue
            continue
        if statement.startswith("END COMPONENTS"):
            break
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            if statement:
                sys.exit(f"eco FAIL: unparsed component in {path}: {statement[:80]}")
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place is None:
            sys.exit(f"eco FAIL: component {name} in {path} has no placement")
        found[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if expected is None or len(found) != expected:
        sys.exit(f"eco FAIL: {path}: read {len(found)} components, the section declares {expected}")
    return found


def netlist_masters(path):
    """Masters of every cell instance in a flat Verilog netlist."""
    masters = []
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(sg13g2_\w+)\s+\S+\s*\(", line)
            if match:
                masters.append(match.group(1))
    if not masters:
        sys.exit(f"eco FAIL: no cell instance read from {path}")
    return masters


def kept(frozen, eco, with_fill=False):
    counted = 0
    same = 0
    for name, (master, x, y, orient) in frozen.items():
        if master in BANNED or (FILL.match(master) and not with_fill):
            continue
        counted += 1
        if eco.get(name) == (master, x, y, orient):
            same += 1
    return counted, same


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen-lane", required=True)
    parser.add_argument("--eco-lane", required=True)
    parser.add_argument("--frozen-top", required=True)
    parser.add_argument("--eco-top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="every ECO netlist")
    args = parser.parse_args()

    failed = 0
    for path in args.netlists:
        banned = [master for master in netlist_masters(path) if master in BANNED]
        ok = not banned
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} banned instances in {path}: {len(banned)}")

    frozen_lane, eco_lane = components(args.frozen_lane), components(args.eco_lane)
    frozen_top, eco_top = components(args.frozen_top), components(args.eco_top)
    lane = kept(frozen_lane, eco_lane)
    top = kept(frozen_top, eco_top)
    block = (LANES_PER_TOP * lane[0] + top[0], LANES_PER_TOP * lane[1] + top[1])
    for label, (counted, same) in (("arf_lane", lane), ("arf_top", top), ("block (four lanes and the top)", block)):
        share = 100.0 * same / counted
        ok = share >= KEPT_SHARE
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} kept in place on their masters, {label}: {same} of {counted} ({share:.2f}%, at least {KEPT_SHARE:.0f}%)")

    # Fill counted too, for the record: refilled gaps keep their fill's name where nothing new went in
    for label, frozen, eco in (("arf_lane", frozen_lane, eco_lane), ("arf_top", frozen_top, eco_top)):
        counted, same = kept(frozen, eco, with_fill=True)
        print(f"INFO kept with fill counted, {label}: {same} of {counted} ({100.0 * same / counted:.2f}%)")

    print(f"eco targets: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
