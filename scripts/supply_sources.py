#!/usr/bin/env python3
# Sign-off feed points where the chip's TopMetal2 straps cross the top's TopMetal1 straps
import argparse
import re
import sys
from pathlib import Path

# The assumed chip grid: horizontal TopMetal2 straps, a VDD and VSS pair every pitch,
# VSS half a pitch above VDD, offsets from the die's south edge.
PITCH_UM = 150.0
WIDTH_UM = 15.0
VDD_OFFSET_UM = 67.5
LOWER_LAYER = "TopMetal1"
UPPER_LAYER = "TopMetal2"


class Failure(Exception):
    pass


def read_def(path):
    """Die height, units, and each supply net's wires on the lower layer as (x1, y1, x2, y2, width) in DEF units."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and special):
        raise Failure(f"{path} has no UNITS, rectangular DIEAREA or SPECIALNETS")
    wires = {}
    for block in re.split(r"^\s*- ", special[1], flags=re.M)[1:]:
        name = block.split(None, 1)[0]
        use = re.search(r"\+ USE (\w+)", block)
        if not use or use[1] not in ("POWER", "GROUND"):
            continue
        found = wires.setdefault(name, [])
        for segment in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)((?: \+ \w+(?: \w+)?)*) ((?:\( [^)]*\) ?)+)", block):
            if segment[1] != LOWER_LAYER:
                continue
            width = int(segment[2])
            points, last = [], None
            for point in re.findall(r"\( ([^)]*)\)", segment[4]):
                words = point.split()
                if len(words) < 2:
                    continue
                x = last[0] if words[0] == "*" else int(words[0])
                y = last[1] if words[1] == "*" else int(words[1])
                points.append((x, y))
                last = (x, y)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                found.append((x1, y1, x2, y2, width))
        for rect in re.finditer(rf"\+ RECT {LOWER_LAYER} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            left, low, right, high = map(int, rect.groups())
            if high - low > right - left:
                found.append(((left + right) // 2, low, (left + right) // 2, high, right - left))
    return int(units[1]), int(die[2]), int(die[4]), wires


def straps(net, low, high, units, pitch, width, offset):
    """Centre lines of the net's upper straps that lie wholly on the die, in DEF units."""
    start = offset if net == "VDD" else offset + pitch / 2
    centres, centre = [], start
    while centre + width / 2 <= (high - low) / units:
        if centre - width / 2 >= 0:
            centres.append(round(low + centre * units))
        centre += pitch
    return centres


def crossings(wires, centres, half_width):
    """One point on each upright lower strap of the net for each upper strap that it crosses."""
    points = {}
    for x1, y1, x2, y2, _ in wires:
        if x1 != x2:
            continue
        low, high = min(y1, y2), max(y1, y2)
        for centre in centres:
            if high < centre - half_width or low > centre + half_width:
                continue
            inside = low <= centre <= high
            point = (x1, min(max(centre, low), high))
            key = (x1, centre)
            if key not in points or inside:
                points[key] = point
    return sorted(points.values())


def render(def_path, units, nets, pitch, width, offset):
    lines = [
        f"# Written by scripts/supply_sources.py from {def_path}; do not edit.",
        f"# The chip's {UPPER_LAYER} grid: horizontal straps {width:g} um wide, a VDD and VSS pair every {pitch:g} um,",
        f"# VDD centred {offset:g} um and VSS {offset + pitch / 2:g} um above the die's south edge. Each point is a",
        f"# crossing of a {UPPER_LAYER} strap with a {LOWER_LAYER} strap of the same net.",
        "[power]",
    ]
    for net, points in nets.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LOWER_LAYER}", {x / units:.3f}, {y / units:.3f}],' for x, y in points]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 feed points of a level for the sign-off IR check")
    parser.add_argument("def_file", help="the level's routed DEF")
    parser.add_argument("--pitch", type=float, default=PITCH_UM, help="um between VDD straps")
    parser.add_argument("--width", type=float, default=WIDTH_UM, help="um")
    parser.add_argument("--offset", type=float, default=VDD_OFFSET_UM, help="um from the die's south edge to the first VDD centre")
    parser.add_argument("--name", default=None, help="DEF path written into the header (default: as given)")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("-o", "--output", help="TOML file to write")
    target.add_argument("--check", help="TOML file that must equal what would be written")
    args = parser.parse_args()

    try:
        units, low, high, wires = read_def(args.def_file)
        nets = {}
        for net in ("VDD", "VSS"):
            if not wires.get(net):
                raise Failure(f"{args.def_file} has no {LOWER_LAYER} wires on {net}")
            centres = straps(net, low, high, units, args.pitch, args.width, args.offset)
            nets[net] = crossings(wires[net], centres, args.width * units / 2)
            if not nets[net]:
                raise Failure(f"no {UPPER_LAYER} strap crosses a {LOWER_LAYER} strap of {net}")
            columns = len({x for x, _ in nets[net]})
            print(f"{net}: {len(centres)} {UPPER_LAYER} straps, {columns} {LOWER_LAYER} straps, {len(nets[net])} crossings")
        text = render(args.name or args.def_file, units, nets, args.pitch, args.width, args.offset)
        if args.output:
            Path(args.output).write_text(text)
        elif not Path(args.check).is_file() or Path(args.check).read_text() != text:
            raise Failure(f"{args.check} differs from the crossings in {args.def_file}")
    except (Failure, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
