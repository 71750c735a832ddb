#!/usr/bin/env python3
"""DC current density of each level's supply wires and vias, at the corner that draws the most current."""

import argparse
import concurrent.futures
import csv
import math
import os
import re
import subprocess
import sys

from release_reference import LayoutError, read_def

# The kit's limits hold for 11 years at 105 C with under 0.01% failing, by the SG13G2 Process
# Specification, section 2.15 (Maximum Current Densities) and its measurement condition A.v.
LIMIT_CONDITION = "11 years at 105 C (SG13G2 Process Specification, section 2.15, Maximum Current Densities)"

# Corner: cell Liberty suffix, memory Liberty suffix. The memories have no -40 C view, so their
# fast_1p32V_m55C view stands at the fast corner as in the flow.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
# The sign-off IR run takes the typical corner's power.
IR_CORNER = "typ"
CELL_PREFIX = "sg13g2_"
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
# The IR solver merges nodes up to half its node pitch apart (at most 10 um), which moves a via's ends off
# its placement point, so a via is looked for this far around them.
VIA_RADIUS_UM = 10.0
BUCKET_UM = 20.0
# Our own power figure of the typical corner must agree with the IR run's this closely.
POWER_AGREEMENT = 0.05


class CheckError(Exception):
    pass


# Technology LEF

class Technology:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.min_width = {}
        self.limit = {}
        self.vias = {}


def read_lef(path):
    tech = Technology()
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    layer = None
    via = None
    via_layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if layer is None and via is None:
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                tech.order.append(layer)
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                tech.vias[via] = []
            continue
        if keyword == "END" and words[1:2] == [layer or via]:
            layer = via = via_layer = None
            continue
        if layer is not None:
            if keyword == "TYPE":
                tech.kind[layer] = words[1]
            elif keyword == "WIDTH" and len(words) == 3 and words[2] == ";":
                tech.min_width[layer] = float(words[1])
            elif keyword == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CheckError(f"{path} line {number}: only a single DCCURRENTDENSITY AVERAGE value is read")
                tech.limit[layer] = float(words[2])
        else:
            if keyword == "LAYER":
                via_layer = words[1]
            elif keyword == "RECT":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                tech.vias[via].append((via_layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    if not tech.order:
        raise CheckError(f"{path} defines no layer")
    return tech


# Geometry of the supply nets in a routed DEF

class BucketIndex:
    """Boxes in a grid of buckets, to find the boxes that hold or lie near a point."""

    def __init__(self, size):
        self.size = size
        self.buckets = {}

    def add(self, box, item):
        for column in range(math.floor(box[0] / self.size), math.floor(box[2] / self.size) + 1):
            for row in range(math.floor(box[1] / self.size), math.floor(box[3] / self.size) + 1):
                self.buckets.setdefault((column, row), []).append((box, item))

    def near(self, x, y, radius=0.0):
        found = {}
        for column in range(math.floor((x - radius) / self.size), math.floor((x + radius) / self.size) + 1):
            for row in range(math.floor((y - radius) / self.size), math.floor((y + radius) / self.size) + 1):
                for box, item in self.buckets.get((column, row), ()):
                    found[id(item)] = (box, item)
        return found.values()


def distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


class SupplyGeometry:
    def __init__(self, layout, tech):
        units = layout.units
        self.wires = {}
        self.vias = {}
        self.via_records = []
        self.nets = []
        for net in layout.special_nets:
            if net["use"] not in ("POWER", "GROUND"):
                continue
            self.nets.append(net["name"])
            for wire in net["wires"]:
                index = self.wires.setdefault((net["name"], wire["layer"]), BucketIndex(BUCKET_UM))
                index.add(tuple(value / units for value in wire["rect"]), wire)
            for name, x, y in net["vias"]:
                bottom, top, cuts, box = via_cuts(layout, tech, name)
                placed = (x / units + box[0], y / units + box[1], x / units + box[2], y / units + box[3])
                record = {"name": name, "net": net["name"], "cuts": cuts, "rows": 0, "worst": 0.0,
                          "at": (x / units, y / units)}
                self.via_records.append(record)
                self.vias.setdefault((net["name"], bottom, top), BucketIndex(BUCKET_UM)).add(placed, record)

    def width(self, net, layer, start, end):
        """Width of the supply wire across a segment, or None where no wire of the DEF holds its ends."""
        index = self.wires.get((net, layer))
        if index is None:
            return None
        across = 1 if abs(end[0] - start[0]) > abs(end[1] - start[1]) else 0

        def holding(point):
            return [box for box, _ in index.near(*point)
                    if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]

        def cross_section(box):
            return box[2 + across] - box[across]

        at_start = holding(start)
        at_end = holding(end)
        both = [box for box in at_start if box in at_end]
        if both:
            return max(cross_section(box) for box in both)
        if at_start and at_end:
            return min(max(cross_section(box) for box in at_start), max(cross_section(box) for box in at_end))
        return None

    def via(self, net, bottom, top, start, end):
        index = self.vias.get((net, bottom, top))
        if index is None:
            return None
        best = None
        for point in (start, end):
            for box, record in index.near(*point, VIA_RADIUS_UM):
                gap = distance(box, *point)
                if gap <= VIA_RADIUS_UM and (best is None or gap < best[0]):
                    best = (gap, record)
        return best[1] if best else None


def via_cuts(layout, tech, name):
    """Bottom and top layer, cut count and cut outline (um, from the placement point) of a via."""
    units = layout.units
    definition = layout.vias.get(name)
    if definition is not None and definition["rule"] is not None:
        bottom, cut, top = definition["LAYERS"]
        rows, columns = definition.get("ROWCOL", (1, 1))
        cut_x, cut_y = definition["CUTSIZE"]
        space_x, space_y = definition["CUTSPACING"]
        origin_x, origin_y = definition.get("ORIGIN", (0, 0))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        box = ((origin_x - width / 2) / units, (origin_y - height / 2) / units,
               (origin_x + width / 2) / units, (origin_y + height / 2) / units)
        return bottom, top, rows * columns, box
    if definition is not None:
        rects = [(layer, tuple(value / units for value in rect)) for layer, rect in definition["rects"]]
    elif name in tech.vias:
        rects = tech.vias[name]
    else:
        raise CheckError(f"{layout.path}: via {name} is defined in neither the DEF nor the technology LEF")
    cuts = [rect for layer, rect in rects if tech.kind.get(layer) == "CUT"]
    metals = sorted({layer for layer, _ in rects if tech.kind.get(layer) == "ROUTING"}, key=tech.order.index)
    if not cuts or len(metals) != 2:
        raise CheckError(f"{layout.path}: via {name} has no cut between two routing layers")
    box = (min(r[0] for r in cuts), min(r[1] for r in cuts), max(r[2] for r in cuts), max(r[3] for r in cuts))
    return metals[0], metals[1], len(cuts), box


# Power at each corner, on the run's own netlist, parasitics and activity

def liberty_value(path, key):
    with open(path) as file:
        for number, line in enumerate(file):
            match = re.match(rf"\s*{key}\s*:\s*(-?[0-9.eE+-]+)\s*;", line)
            if match:
                return float(match.group(1))
            if number > 5000:
                break
    raise CheckError(f"{path} states no {key}")


def power_session(level, corner, run_dir, layout, levels, args):
    cell_suffix, macro_suffix = CORNERS[corner]
    libraries = [os.path.join(args.cell_libs, f"sg13g2_stdcell_{cell_suffix}.lib")]
    for master in sorted(layout.masters):
        if master.startswith(CELL_PREFIX) or master in levels:
            continue
        library = os.path.join(args.macro_libs, f"{master}_{macro_suffix}.lib")
        if not os.path.isfile(library):
            raise CheckError(f"{level} holds {master}, which has no Liberty at {library} and no run given")
        libraries.append(library)
    inputs = libraries + [os.path.join(run_dir, "layout", "final.odb"),
                          os.path.join(run_dir, "parasitics", f"{cell_suffix}.spef"),
                          os.path.join(run_dir, "power", "ports.sdc"),
                          os.path.join(run_dir, "activity", "activity.tcl")]
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"{level} {corner}: missing input {path}")
    database, parasitics, ports, activity = inputs[-4:]
    script = os.path.join(args.out, f"{level}_{corner}_power.tcl")
    log = os.path.join(args.out, f"{level}_{corner}_power.log")
    with open(script, "w") as file:
        for library in libraries:
            file.write(f"read_liberty {library}\n")
        file.write(f"read_db {database}\n")
        file.write(f"read_spef {parasitics}\n")
        file.write(f"source {ports}\n")
        # The activity file sets an array in the sign-off command's namespace.
        file.write("namespace eval ::so {}\n")
        file.write(f"source {activity}\n")
        file.write("report_power -digits 6\n")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                stdout=output, stderr=subprocess.STDOUT)
    with open(log) as file:
        text = file.read()
    match = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s", text, re.MULTILINE)
    if result.returncode != 0 or match is None:
        raise CheckError(f"{level} {corner}: no total power from the power session ({log})")
    return float(match.group(1)), liberty_value(libraries[0], "nom_voltage")


def ir_power(run_dir, net):
    path = os.path.join(run_dir, "ir", f"{net}.log")
    try:
        with open(path) as file:
            match = re.search(r"^Total power\s*:\s*(\S+)\s*W", file.read(), re.MULTILINE)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if match is None:
        raise CheckError(f"{path} gives no total power")
    return float(match.group(1))


def corner_scales(levels, layouts, args):
    """Each level's scale from the typical corner's supply current to the largest one."""
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for level, (run_dir, _) in levels.items():
            for corner in CORNERS:
                jobs[level, corner] = pool.submit(power_session, level, corner, run_dir, layouts[level], levels, args)
    own = {key: job.result() for key, job in jobs.items()}

    def block_power(level, corner):
        total = own[level, corner][0]
        for master, count in layouts[level].masters.items():
            if master in levels and master != level:
                total += count * block_power(master, corner)
        return total

    scales = {}
    for level in levels:
        currents = {corner: block_power(level, corner) / own[level, corner][1] for corner in CORNERS}
        worst = max(currents, key=currents.get)
        typical_power = block_power(level, IR_CORNER)
        ir_total = ir_power(levels[level][0], layouts[level].supply_nets[0])
        if abs(typical_power - ir_total) > POWER_AGREEMENT * ir_total:
            raise CheckError(f"{level}: {typical_power * 1e3:.2f} mW at {IR_CORNER} here, the IR run used "
                             f"{ir_total * 1e3:.2f} mW")
        scale = currents[worst] / currents[IR_CORNER]
        listing = ", ".join(f"{corner} {CORNERS[corner][0]} {block_power(level, corner) * 1e3:.2f} mW "
                            f"{currents[corner] * 1e3:.2f} mA" for corner in CORNERS)
        print(f"{level} supply current: {listing}")
        print(f"{level} judged at {CORNERS[worst][0]}: IR run's currents ({IR_CORNER}, "
              f"{ir_total * 1e3:.2f} mW) scaled by {scale:.4f}")
        scales[level] = scale
    return scales


# Current tables

def judge_level(level, run_dir, layout, tech, scale):
    geometry = SupplyGeometry(layout, tech)
    worst = {}
    outside = 0
    rows_read = 0
    for net in geometry.nets:
        path = os.path.join(run_dir, "ir", f"{net}.current.csv")
        try:
            file = open(path, newline="")
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        with file:
            reader = csv.reader(file)
            if next(reader, None) != CURRENT_HEADER:
                raise CheckError(f"{path} does not start with the current table's header")
            for row in reader:
                rows_read += 1
                try:
                    layer0, layer1 = row[0], row[3]
                    start = (float(row[1]), float(row[2]))
                    end = (float(row[4]), float(row[5]))
                    current = abs(float(row[6])) * scale * 1e3
                except (IndexError, ValueError):
                    raise CheckError(f"{path} line {reader.line_num} is not read: {','.join(row)}")
                if len(row) != 7:
                    raise CheckError(f"{path} line {reader.line_num} has {len(row)} fields")
                if layer0 == layer1:
                    limit = layer_limit(tech, layer0)
                    width = geometry.width(net, layer0, start, end)
                    on_pin = width is None
                    if on_pin:
                        # Cell and memory pins are not in the DEF, so their segments are judged at the
                        # layer's minimum width.
                        outside += 1
                        if layer0 not in tech.min_width:
                            raise CheckError(f"layer {layer0} has no WIDTH in the technology LEF")
                        width = tech.min_width[layer0]
                    ratio = current / width / limit
                    note = f"{net} {current:.4f} mA over {width:.3f} um at ({start[0]:.2f}, {start[1]:.2f})"
                    keep_worst(worst, (layer0, on_pin), ratio, note)
                else:
                    bottom, top = sorted((layer0, layer1), key=layer_position(tech))
                    cut = cut_between(tech, bottom, top)
                    record = geometry.via(net, bottom, top, start, end)
                    if record is None:
                        raise CheckError(f"{path} line {reader.line_num}: no {bottom}-{top} via of {net} in the "
                                         f"DEF within {VIA_RADIUS_UM} um of ({start[0]}, {start[1]})")
                    record["rows"] += 1
                    record["worst"] = max(record["worst"], current)
                    record["cut"] = cut
    if rows_read == 0:
        raise CheckError(f"{level}: the current tables are empty")

    # An array that the solver split over several rows carries its largest row's share on each
    # part, which is pessimistic where the parts differ.
    for record in geometry.via_records:
        if not record["rows"]:
            continue
        per_cut = record["worst"] * record["rows"] / record["cuts"]
        ratio = per_cut / layer_limit(tech, record["cut"])
        split = f" in {record['rows']} parts" if record["rows"] > 1 else ""
        note = (f"{record['net']} {record['worst']:.4f} mA through {record['cuts']} cuts{split}, "
                f"{record['name']} at ({record['at'][0]:.2f}, {record['at'][1]:.2f})")
        keep_worst(worst, (record["cut"], False), ratio, note)
    return worst, outside, rows_read


def layer_position(tech):
    def position(layer):
        if layer not in tech.order:
            raise CheckError(f"layer {layer} is not in the technology LEF")
        return tech.order.index(layer)
    return position


def cut_between(tech, bottom, top):
    between = tech.order[tech.order.index(bottom) + 1:tech.order.index(top)]
    if len(between) != 1 or tech.kind.get(between[0]) != "CUT":
        raise CheckError(f"no single cut layer between {bottom} and {top}")
    return between[0]


def layer_limit(tech, layer):
    if layer not in tech.limit:
        raise CheckError(f"layer {layer} has no DCCURRENTDENSITY limit in the technology LEF")
    return tech.limit[layer]


def keep_worst(worst, key, ratio, note):
    if key not in worst or ratio > worst[key][0]:
        worst[key] = (ratio, note)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with the DCCURRENTDENSITY limits")
    parser.add_argument("--cell-libs", required=True, help="folder of the release's cell Liberty")
    parser.add_argument("--macro-libs", required=True, help="folder of the memories' Liberty")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RUN_DIR", "DEF"),
                        help="a level's sign-off run folder and routed DEF; a level holding another gives both")
    parser.add_argument("--out", required=True, help="folder for the power sessions")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    levels = {name: (run_dir, def_file) for name, run_dir, def_file in args.level}
    failed = False
    try:
        os.makedirs(args.out, exist_ok=True)
        tech = read_lef(args.lef)
        layouts = {}
        for level, (run_dir, def_file) in levels.items():
            layouts[level] = read_def(def_file, components=True)
            layouts[level].supply_nets = [net["name"] for net in layouts[level].special_nets
                                          if net["use"] in ("POWER", "GROUND")]
            if not layouts[level].supply_nets:
                raise CheckError(f"{def_file} has no supply net")
            for net in layouts[level].supply_nets:
                for name in (f"{net}.current.csv", f"{net}.log"):
                    path = os.path.join(run_dir, "ir", name)
                    if not os.path.isfile(path) or os.path.getsize(path) == 0:
                        raise CheckError(f"{level}: missing IR output {path}")
        print(f"limits: DCCURRENTDENSITY AVERAGE of {args.lef}, mA per um of width and mA per cut, "
              f"for {LIMIT_CONDITION}")
        scales = corner_scales(levels, layouts, args)
        for level, (run_dir, _) in levels.items():
            worst, outside, rows_read = judge_level(level, run_dir, layouts[level], tech, scales[level])
            for layer in sorted({layer for layer, _ in worst}, key=tech.order.index):
                unit = "mA a cut" if tech.kind.get(layer) == "CUT" else "mA/um"
                ratio = max(worst[key][0] for key in ((layer, False), (layer, True)) if key in worst)
                verdict = "PASS" if ratio <= 1.0 else "FAIL"
                failed |= ratio > 1.0
                print(f"{verdict} {level} {layer}: worst ratio {ratio:.3f} of {tech.limit[layer]:g} {unit}")
                for on_pin, place in ((False, "on the DEF's wires and vias"),
                                      (True, "on pins, at the layer's minimum width")):
                    if (layer, on_pin) in worst:
                        print(f"  {place}: {worst[layer, on_pin][0]:.3f} ({worst[layer, on_pin][1]})")
            print(f"{level}: {rows_read} segments and vias read, {outside} segments off the DEF's supply wires "
                  "judged at the layer's minimum width")
    except (CheckError, LayoutError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        failed = True
    print(f"current-density {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
