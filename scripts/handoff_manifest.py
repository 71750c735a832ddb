#!/usr/bin/env python3
"""Pin order, spare list and manifest of one level's hand-off set."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
# Sign-off scales the one extraction's capacitance by these at each corner.
CAPACITANCE_SCALE = {"slow": "1.12", "typ": "1", "fast": "0.88"}
EDGES = ("north", "east", "south", "west")
PIN_COLUMNS = ("pin", "direction", "edge", "order", "layer", "x_um", "y_um")
SPARE_COLUMNS = ("instance", "master", "island", "x_um", "y_um", "orientation", "state", "clock_net", "clock_leaf")
SPARE_NAME = re.compile(r"^(spare_[0-9]+)_")
FLOP_MASTER = re.compile(r"^sg13g2_s?df")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_")
# Outputs that a clock is traced back through, by master
TREE_OUTPUTS = ((re.compile(r"^sg13g2_buf_"), "X", "A"), (re.compile(r"^sg13g2_inv_"), "Y", "A"))

# DEF orientations as maps of a shape's offset from the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class HandoffError(Exception):
    pass


def set_files(level, extra=()):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", *extra]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    names.append(f"{level}_pin_order.tsv")
    names.append(f"{level}_spares.tsv")
    return names


# DEF pins

def read_def_pins(path):
    units = None
    die = None
    statements = []
    in_pins = False
    current = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise HandoffError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            current += words
            if current[-1] == ";":
                statements.append(current)
                current = []
        else:
            raise HandoffError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise HandoffError(f"{path}: no UNITS or DIEAREA before PINS")
    if current:
        raise HandoffError(f"{path}: unfinished pin statement: {' '.join(current)}")
    pins = {}
    for words in statements:
        pin = parse_def_pin(path, words)
        if pin is not None:
            pins[pin["pin"]] = pin
    return units, die, pins


def parse_def_pin(path, words):
    if words[0] != "-":
        raise HandoffError(f"{path}: pin statement does not start with '-': {' '.join(words[:6])}")
    name = words[1]
    fields = {"use": "SIGNAL", "direction": None, "layers": [], "placed": None, "ports": 0}
    index = 2
    while index < len(words) - 1:
        word = words[index]
        if word != "+":
            raise HandoffError(f"{path}: pin {name}: unexpected '{word}'")
        key = words[index + 1]
        if key == "NET":
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "DIRECTION":
            fields["direction"] = words[index + 2]
            index += 3
        elif key == "USE":
            fields["use"] = words[index + 2]
            index += 3
        elif key == "PORT":
            fields["ports"] += 1
            index += 2
        elif key == "LAYER":
            numbers = words[index + 3:index + 11]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                raise HandoffError(f"{path}: pin {name}: unparsed LAYER shape")
            shape = [int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])]
            fields["layers"].append((words[index + 2], shape))
            index += 11
        elif key in ("PLACED", "FIXED", "COVER"):
            point = words[index + 2:index + 6]
            if point[0] != "(" or point[3] != ")":
                raise HandoffError(f"{path}: pin {name}: unparsed placement")
            fields["placed"] = (int(point[1]), int(point[2]), words[index + 6])
            index += 7
        else:
            raise HandoffError(f"{path}: pin {name}: unexpected field + {key}")
    if fields["use"] in ("POWER", "GROUND"):
        return None
    if fields["ports"] > 1 or len(fields["layers"]) != 1:
        raise HandoffError(f"{path}: signal pin {name} has {len(fields['layers'])} shapes, one expected")
    if fields["placed"] is None:
        raise HandoffError(f"{path}: signal pin {name} is not placed")
    x, y, orientation = fields["placed"]
    if orientation not in ORIENTATIONS:
        raise HandoffError(f"{path}: pin {name}: unknown orientation {orientation}")
    layer, (x1, y1, x2, y2) = fields["layers"][0]
    corners = [ORIENTATIONS[orientation](*point) for point in ((x1, y1), (x2, y2))]
    xs = sorted(x + point[0] for point in corners)
    ys = sorted(y + point[1] for point in corners)
    return {
        "pin": name,
        "direction": (fields["direction"] or "").lower(),
        "layer": layer,
        "rect": (xs[0], ys[0], xs[1], ys[1]),
    }


def pin_edge(pin, die):
    x1, y1, x2, y2 = pin["rect"]
    touched = []
    if y2 == die[3]:
        touched.append("north")
    if x2 == die[2]:
        touched.append("east")
    if y1 == die[1]:
        touched.append("south")
    if x1 == die[0]:
        touched.append("west")
    if len(touched) != 1:
        raise HandoffError(f"pin {pin['pin']} at {pin['rect']} touches {len(touched)} edges of the die {die}")
    return touched[0]


# LEF and netlist views of the same pins

def read_lef_pins(path, level, units):
    pins = {}
    macro = False
    pin = None
    layer = None
    use = "SIGNAL"
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] == level
            elif not macro:
                continue
            elif words[0] == "PIN":
                pin, use, layer = words[1], "SIGNAL", None
                pins[pin] = []
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                rect = tuple(round(float(word) * units) for word in words[1:5])
                pins[pin].append((layer, rect))
            elif pin and words[:2] == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    del pins[pin]
                pin = None
            elif words == ["END", level]:
                break
    if not pins:
        raise HandoffError(f"{path}: no signal pins in MACRO {level}")
    return pins


def read_netlist_ports(path, level):
    ports = set()
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    with open(path) as file:
        for line in file:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(level)}\b", line) is not None
                continue
            if line.strip() == "endmodule":
                break
            match = declaration.match(line)
            if not match:
                continue
            kind, high, low, name = match.groups()
            if high is None:
                ports.add(name)
            else:
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports.add(f"{name}[{bit}]")
    if not ports:
        raise HandoffError(f"{path}: no ports of module {level}")
    return ports


def write_pin_order(args):
    units, die, pins = read_def_pins(args.def_file)
    lef_pins = read_lef_pins(args.lef, args.level, units)
    netlist_ports = read_netlist_ports(args.netlist, args.level)

    problems = []
    for name in sorted(set(pins) ^ set(lef_pins)):
        problems.append(f"pin {name} is in {'the DEF' if name in pins else 'the LEF'} only")
    for name in sorted(set(pins) ^ netlist_ports):
        problems.append(f"pin {name} is in {'the DEF' if name in pins else 'the netlist'} only")
    for name, pin in sorted(pins.items()):
        if name in lef_pins and (pin["layer"], pin["rect"]) not in lef_pins[name]:
            problems.append(f"pin {name}: DEF shape {pin['layer']} {pin['rect']} is not in the LEF")
    if problems:
        raise HandoffError("; ".join(problems[:20]) + (f" and {len(problems) - 20} more" if len(problems) > 20 else ""))

    rows = []
    for edge in EDGES:
        on_edge = [pin for pin in pins.values() if pin_edge(pin, die) == edge]
        # Along north and south from west to east, along west and east from south to north. Pins on two
        # layers can share a position (Metal2 and Metal4 at the top), and then the lower layer comes first.
        axis = 0 if edge in ("north", "south") else 1
        on_edge.sort(key=lambda pin: (pin["rect"][axis] + pin["rect"][axis + 2], pin["layer"], pin["pin"]))
        for order, pin in enumerate(on_edge, 1):
            x = (pin["rect"][0] + pin["rect"][2]) / 2 / units
            y = (pin["rect"][1] + pin["rect"][3]) / 2 / units
            rows.append((pin["pin"], pin["direction"], edge, str(order), pin["layer"], f"{x:.3f}", f"{y:.3f}"))
    if len(rows) != len(pins):
        raise HandoffError(f"{len(pins)} signal pins, {len(rows)} placed on an edge")
    with open(args.out, "w") as file:
        file.write("\t".join(PIN_COLUMNS) + "\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    counts = ", ".join(f"{sum(row[2] == edge for row in rows)} {edge}" for edge in EDGES)
    print(f"handoff {args.level}: {len(rows)} signal pins ({counts}) in {args.out}")


# Spare cells

def used_spares(path):
    """Spares that a metal-only fix's patch wires: the first field of its rows."""
    used = set()
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and not fields[0].startswith("#") and SPARE_NAME.match(fields[0]):
                used.add(fields[0])
    if not used:
        raise HandoffError(f"{path} wires no spare")
    return used


def read_def_nets(path):
    """Pins of every net of the DEF's NETS section, as {net: [(instance or PIN, pin)]}."""
    nets = {}
    inside = False
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                return nets
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise HandoffError(f"{path}: net statement does not start with '-': {' '.join(statement[:6])}")
            pins = []
            index = 2
            while index + 3 < len(statement) and statement[index] == "(" and statement[index + 3] == ")":
                pins.append((statement[index + 1], statement[index + 2]))
                index += 4
            nets[statement[1]] = pins
            statement = []
    raise HandoffError(f"{path}: no complete NETS section")


def clock_leaf(name, nets, net_of, masters, inputs):
    """A spare flop's clock net, and "gated" or "ungated" as the net traces back to a clock gate or a port
    through buffers and inverters only."""
    if (name, "CLK") not in net_of:
        raise HandoffError(f"spare flop {name} has no clock net")
    leaf = net_of[(name, "CLK")]
    net = leaf
    for _ in range(64):
        step = None
        for inst, pin in nets[net]:
            if inst == "PIN" and pin in inputs:
                return leaf, "ungated"
            master = masters.get(inst, "")
            if CLOCK_GATE_MASTER.match(master) and pin == "GCLK":
                return leaf, "gated"
            for pattern, output, source in TREE_OUTPUTS:
                if pattern.match(master) and pin == output:
                    step = (inst, source)
        if step is None or step not in net_of:
            break
        net = net_of[step]
    raise HandoffError(f"clock net {leaf} of spare flop {name} reaches {net}, "
                       "which no clock gate, port, buffer or inverter drives")


def write_spares(args):
    used = used_spares(args.used) if args.used else set()
    units = None
    rows = []
    masters = {}
    in_components = False
    statement = []
    with open(args.def_file) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                statement += words
                if statement[-1] != ";":
                    continue
                if len(statement) > 2 and statement[0] == "-":
                    masters[statement[1]] = statement[2]
                match = SPARE_NAME.match(statement[1]) if len(statement) > 2 and statement[0] == "-" else None
                if match:
                    if "(" not in statement or units is None:
                        raise HandoffError(f"spare {statement[1]} has no placement in {args.def_file}")
                    at = statement.index("(")
                    x, y = int(statement[at + 1]), int(statement[at + 2])
                    orientation = statement[at + 4]
                    rows.append([statement[1], statement[2], match.group(1), f"{x / units:.3f}", f"{y / units:.3f}",
                                 orientation])
                statement = []
    if not rows:
        raise HandoffError(f"no spare cell in {args.def_file}")

    # Clock leaves of the spare flops
    nets = read_def_nets(args.def_file)
    net_of = {pin: net for net, pins in nets.items() for pin in pins}
    inputs = {name for name, pin in read_def_pins(args.def_file)[2].items() if pin["direction"] == "input"}
    for row in rows:
        name = row[0]
        row[0] = name.replace("\\", "")
        row.append("used" if row[0] in used else "free")
        if FLOP_MASTER.match(row[1]) or (name, "CLK") in net_of:
            row += [value.replace("\\", "") for value in clock_leaf(name, nets, net_of, masters, inputs)]
        else:
            row += ["-", "-"]

    missing = used - {row[0] for row in rows}
    if missing:
        raise HandoffError(f"{args.used} wires spares that {args.def_file} lacks: {sorted(missing)[:5]}")
    with open(args.out, "w") as file:
        file.write("\t".join(SPARE_COLUMNS) + "\n")
        for row in sorted(rows):
            file.write("\t".join(row) + "\n")
    islands = len({row[2] for row in rows})
    flops = [row for row in rows if row[-1] != "-"]
    gated = sum(row[-1] == "gated" for row in flops)
    print(f"handoff {args.level}: {len(rows)} spare cells in {islands} islands, {len(used)} used, "
          f"{len(flops)} flops of which {gated} on gated leaves, in {args.out}")


# Manifest

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=1 << 16):
    with open(path, "rb") as file:
        return file.read(size).decode("utf-8", "replace")


def check_content(path, name, level):
    if name.endswith(".gds"):
        with open(path, "rb") as file:
            if file.read(4) != b"\x00\x06\x00\x02":
                return "no GDSII header record"
    elif name.endswith(".lef"):
        with open(path) as file:
            if not re.search(rf"^MACRO {re.escape(level)}\s*$", file.read(), re.MULTILINE):
                return f"no MACRO {level}"
    elif name.endswith(".v"):
        if not re.search(rf"^module {re.escape(level)}\s*\(", head(path), re.MULTILINE):
            return f"no module {level} at the start"
    elif name.endswith(".lib"):
        corner = name[len(level) + 1:-len(".lib")]
        if not re.search(rf"^library \({re.escape(level)}_{corner}\)", head(path), re.MULTILINE):
            return f"no library {level}_{corner}"
        with open(path) as file:
            if not re.search(rf'^\s*cell \("?{re.escape(level)}"?\)', file.read(), re.MULTILINE):
                return f"no cell {level}"
    elif name.endswith(".spef"):
        corner = name[len(level) + 1:-len(".spef")]
        text = head(path)
        if f'*DESIGN "{level}"' not in text:
            return f"no *DESIGN {level}"
        if f"*C_UNIT {CAPACITANCE_SCALE[corner]} PF\n" not in text:
            return f"C_UNIT is not {CAPACITANCE_SCALE[corner]} PF"
    elif name.endswith(".sdc"):
        with open(path) as file:
            text = file.read()
        if "create_clock" not in text:
            return "no create_clock"
        if re.search(r"^\s*source\b", text, re.MULTILINE) or "/opt/" in text:
            return "sources a file or names a machine path"
    elif name.endswith("_spares.tsv"):
        if head(path).split("\n", 1)[0] != "\t".join(SPARE_COLUMNS):
            return "no spare list header"
    elif name.endswith(".tsv"):
        if head(path).split("\n", 1)[0] != "\t".join(PIN_COLUMNS):
            return "no pin order header"
    return None


def git(*words):
    try:
        result = subprocess.run(["git", *words], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"git {' '.join(words)} failed: {error}")
    return result.stdout


def kit_release(args):
    if args.kit_release_file:
        if not os.path.isfile(args.kit_release_file):
            raise HandoffError(f"no kit release file {args.kit_release_file}")
        with open(args.kit_release_file) as file:
            lines = [line.strip() for line in file if line.strip()]
        if not lines:
            raise HandoffError(f"{args.kit_release_file} names no release")
        named = [line.split(":", 1)[1].strip() for line in lines if line.startswith("release:")]
        release = named[0] if named else lines[0]
    else:
        release = args.kit_release
    files = []
    for path in args.kit_file:
        if not os.path.isfile(path):
            raise HandoffError(f"no kit file {path}")
        files.append({"path": path, "sha256": sha256(path)})
    if not files:
        raise HandoffError("no kit files named")
    return {"release": release, "root": args.kit_root, "files": files}


def write_manifest(args):
    expected = set_files(args.level, args.extra)
    present = sorted(name for name in os.listdir(args.dir) if name != "manifest.json")
    problems = [f"missing {name}" for name in expected if name not in present]
    problems += [f"unexpected {name}" for name in present if name not in expected]
    entries = []
    for name in expected:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            continue
        if os.path.getsize(path) == 0:
            problems.append(f"{name} is empty")
            continue
        fault = check_content(path, name, args.level)
        if fault:
            problems.append(f"{name}: {fault}")
        entries.append({"file": name, "bytes": os.path.getsize(path), "sha256": sha256(path)})
    if problems:
        raise HandoffError(f"{args.dir}: " + "; ".join(problems))

    commit = git("rev-parse", "--verify", f"{args.commit}^{{commit}}").strip()
    checkout = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    manifest = {
        "design": args.level,
        "set": args.set,
        "commit": commit,
        "checkout": checkout,
        "tracked_changes": changes,
        "kit": kit_release(args),
        "files": entries,
    }
    path = os.path.join(args.dir, "manifest.json")
    with open(path + ".new", "w") as file:
        json.dump(manifest, file, indent=2)
        file.write("\n")
    os.replace(path + ".new", path)
    note = "" if commit == checkout else f", written at {checkout[:12]}"
    if changes:
        note += f", {len(changes)} tracked files differ from the checkout"
    print(f"handoff {args.set} {args.level}: {len(entries)} files from {commit[:12]}{note}, "
          f"kit {manifest['kit']['release']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="pin order file from the routed DEF, checked against the LEF and netlist")
    pins.add_argument("--level", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--out", required=True)

    spares = commands.add_parser("spares", help="spare cells of the routed DEF: instance, master, island and place")
    spares.add_argument("--level", required=True)
    spares.add_argument("--def", dest="def_file", required=True)
    spares.add_argument("--used", help="patch of a metal-only fix, whose spares are marked used")
    spares.add_argument("--out", required=True)

    manifest = commands.add_parser("manifest", help="manifest.json of a complete set")
    manifest.add_argument("--level", required=True)
    manifest.add_argument("--set", required=True)
    manifest.add_argument("--dir", required=True)
    manifest.add_argument("--commit", default="HEAD", help="commit that the routed databases were built from")
    release = manifest.add_mutually_exclusive_group(required=True)
    release.add_argument("--kit-release", help="name of the installed kit's release")
    release.add_argument("--kit-release-file", help="release.txt of an updated kit, whose first line names it")
    manifest.add_argument("--kit-root", required=True)
    manifest.add_argument("--kit-file", action="append", default=[])
    manifest.add_argument("--extra", action="append", default=[], help="a further file of the set, such as a mask list")

    args = parser.parse_args()
    try:
        if args.command == "pins":
            write_pin_order(args)
        elif args.command == "spares":
            write_spares(args)
        else:
            write_manifest(args)
    except (HandoffError, OSError, ValueError) as error:
        print(f"handoff FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
