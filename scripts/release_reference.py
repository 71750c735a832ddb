#!/usr/bin/env python3
"""Reference files of one level of a release: its pin order file, outline and supply straps."""

import argparse
import os
import shutil
import sys

STRAP_LAYERS = ("Metal5", "TopMetal1")
STRAP_COLUMNS = ("layer", "net", "x1_um", "y1_um", "x2_um", "y2_um")
OUTLINE_COLUMNS = ("point", "x_um", "y_um")
SUPPLY_USES = ("POWER", "GROUND")
WIRE_TYPES = ("ROUTED", "FIXED", "COVER", "SHIELD")


class LayoutError(Exception):
    pass


# DEF reading
# The routed DEFs run to tens of megabytes, so the sections that no reader here needs are skipped line by
# line, and only the header, VIAS, COMPONENTS (masters only) and SPECIALNETS are split into words.

class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.vias = {}
        self.masters = {}
        self.special_nets = []


def statements(path, lines):
    """Statements of one DEF section, each as a list of words, up to its END line."""
    words = []
    for line in lines:
        parts = line.split()
        if not words and parts[:1] == ["END"]:
            return
        words += parts
        # A supply net is one statement of many thousand lines, so only the new words are searched.
        while ";" in parts:
            end = words.index(";")
            if words[:end]:
                yield words[:end]
            words = words[end + 1:]
            parts = words
    raise LayoutError(f"{path}: a section has no END")


def read_def(path, components=False):
    layout = Layout(path)
    try:
        file = open(path)
    except OSError as error:
        raise LayoutError(f"{path}: {error}")
    with file:
        lines = iter(file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                layout.die = read_points(path, words[1:words.index(";")] if ";" in words else words[1:])
            elif words[0] == "VIAS":
                for statement in statements(path, lines):
                    read_via_definition(layout, statement)
            elif words[0] == "COMPONENTS" and components:
                for statement in statements(path, lines):
                    if statement[0] != "-" or len(statement) < 3:
                        raise LayoutError(f"{path}: unparsed component {' '.join(statement[:6])}")
                    master = statement[2]
                    layout.masters[master] = layout.masters.get(master, 0) + 1
            elif words[0] == "SPECIALNETS":
                for statement in statements(path, lines):
                    layout.special_nets.append(read_special_net(path, statement))
    if layout.units is None or layout.die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if not layout.special_nets:
        raise LayoutError(f"{path}: no SPECIALNETS")
    return layout


def read_points(path, words):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise LayoutError(f"{path}: unparsed point list {' '.join(words)}")
        points.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    if len(points) < 2:
        raise LayoutError(f"{path}: fewer than two points in {' '.join(words)}")
    return points


def read_via_definition(layout, words):
    if words[0] != "-" or len(words) < 2:
        raise LayoutError(f"{layout.path}: unparsed via {' '.join(words[:6])}")
    name = words[1]
    via = {"rule": None, "rects": []}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise LayoutError(f"{layout.path}: via {name}: unexpected '{words[index]}'")
        key = words[index + 1]
        if key == "VIARULE":
            via["rule"] = words[index + 2]
            index += 3
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            via[key] = (int(words[index + 2]), int(words[index + 3]))
            index += 4
        elif key == "LAYERS":
            via[key] = tuple(words[index + 2:index + 5])
            index += 5
        elif key in ("ENCLOSURE", "OFFSET"):
            via[key] = tuple(int(word) for word in words[index + 2:index + 6])
            index += 6
        elif key == "RECT":
            layer = words[index + 2]
            index += 3
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            (x1, y1), (x2, y2) = read_points(layout.path, words[index:index + 8])
            via["rects"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            index += 8
        else:
            # PATTERN leaves cuts out of the array, and a POLYGON cut is not counted here.
            raise LayoutError(f"{layout.path}: via {name}: + {key} is not read")
    layout.vias[name] = via


def read_special_net(path, words):
    if words[0] != "-" or len(words) < 2:
        raise LayoutError(f"{path}: unparsed special net {' '.join(words[:6])}")
    net = {"name": words[1], "use": None, "wires": [], "vias": []}
    index = 2
    # Connections up to the first '+'
    while index < len(words) and words[index] != "+":
        index += 1
    while index < len(words):
        if words[index] != "+":
            raise LayoutError(f"{path}: net {net['name']}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in WIRE_TYPES:
            if key == "SHIELD":
                index += 1
            index = read_wiring(path, net, words, index)
        elif key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FREQUENCY"):
            if key == "USE":
                net["use"] = words[index]
            index += 1
        elif key == "FIXEDBUMP":
            pass
        elif key == "PROPERTY":
            while index < len(words) and words[index] != "+":
                index += 1
        elif key == "RECT":
            layer = words[index]
            index += 1
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            (x1, y1), (x2, y2) = read_points(path, words[index:index + 8])
            net["wires"].append({"layer": layer, "shape": "RECT",
                                 "rect": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))})
            index += 8
        else:
            raise LayoutError(f"{path}: net {net['name']}: + {key} is not read")
    return net


def read_wiring(path, net, words, index):
    """One ROUTED (or FIXED, COVER, SHIELD) wiring with its NEW parts; returns the index after it."""
    while True:
        layer = words[index]
        width = int(words[index + 1])
        index += 2
        shape = None
        while words[index] == "+" and words[index + 1] in ("SHAPE", "MASK"):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            index += 3
        if words[index] == "+" and words[index + 1] == "STYLE":
            raise LayoutError(f"{path}: net {net['name']}: + STYLE wires are not read")
        point = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "MASK":
                index += 2
            elif word == "(":
                end = words.index(")", index)
                fields = words[index + 1:end]
                # A third field would extend the wire past its point.
                if len(fields) != 2:
                    raise LayoutError(f"{path}: net {net['name']}: unparsed point ( {' '.join(fields)} )")
                x = point[0] if fields[0] == "*" else int(fields[0])
                y = point[1] if fields[1] == "*" else int(fields[1])
                if point is not None:
                    net["wires"].append({"layer": layer, "shape": shape,
                                         "rect": segment_rect(path, net, point, (x, y), width)})
                point = (x, y)
                index = end + 1
            else:
                if point is None:
                    raise LayoutError(f"{path}: net {net['name']}: via {word} before any point")
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index + 1 < len(words) and words[index + 1] == "DO":
                    columns, rows = int(words[index + 2]), int(words[index + 4])
                    step_x, step_y = int(words[index + 6]), int(words[index + 7])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        net["vias"].append((word, point[0] + column * step_x, point[1] + row * step_y))
                index += 1
        if index >= len(words) or words[index] == "+":
            return index
        index += 1


def segment_rect(path, net, start, end, width):
    # Special wires end flush with their points.
    (x1, y1), (x2, y2) = start, end
    half = width / 2
    if y1 == y2:
        return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    raise LayoutError(f"{path}: net {net['name']}: diagonal wire from {start} to {end}")


def um(value, units):
    return f"{value / units:.4f}"


def outline_rows(layout):
    return [(str(number), um(x, layout.units), um(y, layout.units)) for number, (x, y) in enumerate(layout.die, 1)]


def strap_rows(layout, layers=STRAP_LAYERS):
    """Stripes of the supply nets on the strap layers, sorted; followpin rails and fill are not straps."""
    found = []
    for net in layout.special_nets:
        if net["use"] not in SUPPLY_USES:
            continue
        for wire in net["wires"]:
            if wire["layer"] not in layers:
                continue
            if wire["shape"] == "RECT":
                raise LayoutError(f"{layout.path}: net {net['name']} has a rectangle on {wire['layer']}, "
                                  "which may or may not be a strap")
            if wire["shape"] == "STRIPE":
                found.append((wire["layer"], net["name"], wire["rect"]))
    found.sort()
    return [(layer, name, *(um(value, layout.units) for value in rect)) for layer, name, rect in found]


def write_table(path, title, columns, rows):
    with open(path, "w") as file:
        file.write(f"# {title}\n")
        file.write("\t".join(columns) + "\n")
        for row in rows:
            file.write("\t".join(row) + "\n")


def reference_names(level):
    return {
        "pin_order": f"{level}_pin_order.tsv",
        "outline": f"{level}_outline.tsv",
        "straps": f"{level}_straps.tsv",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pin-order", required=True, help="the level's hand-off pin order file")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--out", required=True, help="folder for the reference files")
    args = parser.parse_args()

    names = reference_names(args.level)
    try:
        layout = read_def(args.def_file)
        straps = strap_rows(layout)
        if not straps:
            raise LayoutError(f"{args.def_file}: no supply stripes on {' or '.join(STRAP_LAYERS)}")
        if not os.path.isfile(args.pin_order) or os.path.getsize(args.pin_order) == 0:
            raise LayoutError(f"{args.pin_order} is missing or empty")
        os.makedirs(args.out, exist_ok=True)
        shutil.copyfile(args.pin_order, os.path.join(args.out, names["pin_order"]))
        write_table(os.path.join(args.out, names["outline"]), f"{args.level} outline: DIEAREA points",
                    OUTLINE_COLUMNS, outline_rows(layout))
        write_table(os.path.join(args.out, names["straps"]),
                    f"{args.level} supply straps: stripes of VDD and VSS on {' and '.join(STRAP_LAYERS)}",
                    STRAP_COLUMNS, straps)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"release reference FAIL: {error}", file=sys.stderr)
        return 1
    print(f"release reference {args.level}: {len(straps)} straps, outline {len(layout.die)} points, "
          f"pin order from {args.pin_order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
