#!/usr/bin/env python3
"""Write the sg13g2 kit update (banned cells, +12% Metal2 to Metal5 capacitance) from the installed kit."""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

RELEASE = "sg13g2 kit update, banned cells and +12% Metal2-Metal5 capacitance"

BANNED_CELLS = [
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_buf_1",
    "sg13g2_inv_1",
]

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

CAPACITANCE_SCALE = 1.12

SCALED_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# The rules number the routing layers from Metal1 up, so rule metal 6 and 7 are TopMetal1 and TopMetal2.
SCALED_RULE_METALS = [2, 3, 4, 5]

# Columns of a DIST row, as OpenRCX reads them. RESOVER tables feed the resistance model only. Their
# first two columns are the spacings to the neighbours on either side, and the third is no capacitance
# (0, and the spacing again in the last row), so a RESOVER table is copied as it stands. DIAGUNDER keeps
# its diagonal coupling in the fringe column.
RULE_COLUMNS = {
    "RESOVER": ("spacing", "spacing", "unused", "resistance"),
    "OVER": ("spacing", "coupling", "fringe", "resistance"),
    "UNDER": ("spacing", "coupling", "fringe", "resistance"),
    "DIAGUNDER": ("spacing", "coupling", "fringe", "resistance"),
    "OVERUNDER": ("spacing", "coupling", "fringe", "resistance"),
}
CAPACITANCE_COLUMNS = {"coupling", "fringe"}


class KitError(Exception):
    pass


# Latin-1 maps every byte to one character, so text that is not edited is copied byte for byte.
ENCODING = "latin-1"


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def read_text(path):
    try:
        return path.read_text(encoding=ENCODING)
    except OSError as error:
        raise KitError(f"cannot read {path}: {error.strerror}") from None


def parse_number(token, where):
    try:
        return float(token)
    except ValueError:
        raise KitError(f"{where}: '{token}' is not a number") from None


# Liberty

LIBERTY_TOKEN = re.compile(
    r'"(?:\\.|[^"\\])*"'
    r"|/\*.*?\*/"
    r'|(?P<cell>\bcell\s*\(\s*"?(?P<name>[^")\s]+)"?\s*\)\s*\{)'
    r'|(?P<dont_use>\bdont_use\s*:\s*"?(?P<value>\w+)"?\s*;?)'
    r"|(?P<open>\{)"
    r"|(?P<close>\})",
    re.S,
)


def liberty_cells(text, where):
    """Each cell group: name -> (end of its opening brace, its dont_use attribute match or None)."""
    cells = {}
    depth = 0
    open_cell = None
    cell_depth = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("cell"):
            if open_cell is not None:
                raise KitError(f"{where}: cell {match.group('name')} opens inside cell {open_cell}")
            depth += 1
            open_cell = match.group("name")
            cell_depth = depth
            if open_cell in cells:
                raise KitError(f"{where}: cell {open_cell} appears twice")
            cells[open_cell] = [match.end(), None]
        elif match.group("dont_use"):
            if open_cell is not None and depth == cell_depth:
                cells[open_cell][1] = match
        elif match.group("open"):
            depth += 1
        elif match.group("close"):
            depth -= 1
            if depth < 0:
                raise KitError(f"{where}: unbalanced braces")
            if open_cell is not None and depth < cell_depth:
                open_cell = None
    if depth != 0:
        raise KitError(f"{where}: unbalanced braces")
    if not cells:
        raise KitError(f"{where}: no cell groups found")
    return cells


def dont_use_states(cells):
    return {name: attribute is not None and attribute.group("value") == "true"
            for name, (_, attribute) in cells.items()}


def ban_cells(text, where):
    cells = liberty_cells(text, where)
    missing = [name for name in BANNED_CELLS if name not in cells]
    if missing:
        raise KitError(f"{where}: banned cell {', '.join(missing)} not found")

    # Edit from the end of the file so earlier offsets stay valid
    edits = []
    for name in BANNED_CELLS:
        brace_end, attribute = cells[name]
        if attribute is None:
            line_start = text.rfind("\n", 0, brace_end) + 1
            indent = re.match(r"\s*", text[line_start:brace_end]).group(0)
            edits.append((brace_end, brace_end, f"\n{indent}  dont_use : true ;"))
        elif attribute.group("value") != "true":
            edits.append((attribute.start(), attribute.end(), "dont_use : true ;"))
    for start, end, insert in sorted(edits, reverse=True):
        text = text[:start] + insert + text[end:]

    # Check the written text
    before = dont_use_states(cells)
    after = dont_use_states(liberty_cells(text, where))
    if set(before) != set(after):
        raise KitError(f"{where}: cell list changed while editing")
    for name in after:
        expected = True if name in BANNED_CELLS else before[name]
        if after[name] != expected:
            raise KitError(f"{where}: cell {name} has dont_use {after[name]} after editing")

    kit_dont_use = sorted(name for name, state in before.items() if state)
    return text, kit_dont_use


def write_liberty(path):
    text = read_text(path)
    text, kit_dont_use = ban_cells(text, path)
    library = re.search(r"^library\s*\(", text, re.M)
    if library is None:
        raise KitError(f"{path}: no library group")
    note = "/* sg13g2 kit update: dont_use added to the banned cells */\n"
    text = text[:library.start()] + note + text[library.start():]
    return text, kit_dont_use


# Routing RC

def write_set_rc(path):
    lines = read_text(path).splitlines()
    found = {}
    output = [
        "# sg13g2 kit update: the platform's setRC.tcl with Metal2 to Metal5 capacitance raised by 12%",
    ]
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            output.append(line)
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise KitError(f"{where}: unexpected command {words[0]}")

        options = {}
        position = 1
        while position < len(words):
            flag = words[position]
            if flag in ("-signal", "-clock"):
                options[flag] = None
                position += 1
            elif flag.startswith("-") and position + 1 < len(words):
                options[flag] = words[position + 1]
                position += 2
            else:
                raise KitError(f"{where}: cannot parse '{line}'")

        if words[0] == "set_wire_rc":
            kinds = [flag for flag in ("-signal", "-clock") if flag in options]
            if len(kinds) != 1:
                raise KitError(f"{where}: set_wire_rc without -signal or -clock")
            key = "wire" + kinds[0]
        elif options.get("-layer") in SCALED_LAYERS:
            key = options["-layer"]
        else:
            for value in (options.get("-resistance"), options.get("-capacitance")):
                if value is not None:
                    parse_number(value, where)
            output.append(line)
            continue

        if key in found:
            raise KitError(f"{where}: second line for {key}")
        if "-capacitance" not in options:
            raise KitError(f"{where}: no -capacitance for {key}")
        capacitance = parse_number(options["-capacitance"], where)
        parse_number(options.get("-resistance", "0"), where)
        scaled = f"{capacitance * CAPACITANCE_SCALE:.5E}"
        found[key] = (options["-capacitance"], scaled)

        if key == "wire-signal":
            output.append("# set_wire_rc gives averages over the routing layers, so its signal and clock "
                          "capacitance is raised by 12% too.")
        output.append(re.sub(r"(-capacitance\s+)\S+", lambda match: match.group(1) + scaled, line, count=1))

    needed = SCALED_LAYERS + ["wire-signal", "wire-clock"]
    missing = [key for key in needed if key not in found]
    if missing:
        raise KitError(f"{path}: no capacitance found for {', '.join(missing)}")
    return "\n".join(output) + "\n", found


# Extraction rules

RULE_HEADERS = {"Extraction", "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel"}


def rule_table(words):
    """The metal and section type of a table header such as 'Metal 2 OVER 1 UNDER 3'."""
    if not all(word.isdigit() for word in words[1::2]):
        return None
    if len(words) == 4 and words[2] in ("RESOVER", "OVER", "UNDER", "DIAGUNDER"):
        return int(words[1]), words[2]
    if len(words) == 6 and words[2] == "OVER" and words[4] == "UNDER":
        return int(words[1]), "OVERUNDER"
    return None


def write_rules(path):
    lines = read_text(path).splitlines()
    output = []
    sections = {}
    scaled_values = {metal: 0 for metal in SCALED_RULE_METALS}
    section = None
    table = None
    rows_expected = None
    rows_seen = 0

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()

        # Rows of a table
        if rows_expected is not None:
            if words == ["END", "DIST"]:
                if rows_seen != rows_expected:
                    raise KitError(f"{where}: {rows_seen} rows where DIST count is {rows_expected}")
                rows_expected = None
                output.append(line)
                continue
            if len(words) != 4:
                raise KitError(f"{where}: expected 4 columns, found '{line}'")
            values = [parse_number(word, where) for word in words]
            rows_seen += 1
            metal, kind = table
            if metal in SCALED_RULE_METALS:
                for column, role in enumerate(RULE_COLUMNS[kind]):
                    if role in CAPACITANCE_COLUMNS and values[column] != 0.0:
                        words[column] = f"{values[column] * CAPACITANCE_SCALE:g}"
                        scaled_values[metal] += 1
                output.append(" ".join(words))
            else:
                output.append(line)
            continue

        output.append(line)
        if not words or words[0] in RULE_HEADERS or words[:2] == ["END", "DensityModel"]:
            continue
        if words[0] == "WIDTH" and words[1:2] == ["Table"]:
            continue

        if words[0] == "Metal" and len(words) >= 3:
            if not words[1].isdigit():
                raise KitError(f"{where}: cannot parse '{line}'")
            if len(words) == 3:
                if words[2] not in RULE_COLUMNS:
                    raise KitError(f"{where}: unknown section type {words[2]}")
                section = (int(words[1]), words[2])
                sections.setdefault(section[0], set()).add(section[1])
                table = None
                continue
            table = rule_table(words)
            if table is None:
                raise KitError(f"{where}: cannot parse '{line}'")
            if table != section:
                raise KitError(f"{where}: table '{line}' outside its section")
            continue

        if words[:2] == ["DIST", "count"] and len(words) >= 3:
            if table is None:
                raise KitError(f"{where}: DIST outside a table")
            rows_expected = int(parse_number(words[2], where))
            rows_seen = 0
            continue

        raise KitError(f"{where}: cannot parse '{line}'")

    if rows_expected is not None:
        raise KitError(f"{path}: file ends inside a DIST table")
    for metal in SCALED_RULE_METALS:
        if metal not in sections:
            raise KitError(f"{path}: no Metal {metal} sections found")
        missing = sorted(set(RULE_COLUMNS) - sections[metal])
        if missing:
            raise KitError(f"{path}: Metal {metal} has no {' or '.join(missing)} section")
        if scaled_values[metal] == 0:
            raise KitError(f"{path}: Metal {metal} has no capacitance to scale")
    return "\n".join(output) + "\n", scaled_values


# Release

def main():
    parser = argparse.ArgumentParser(description=RELEASE)
    parser.add_argument("--out", required=True, type=Path, help="output folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), help="default: $PDK_ROOT")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"), help="default: $FLOW_HOME")
    arguments = parser.parse_args()
    if not arguments.pdk_root:
        raise KitError("no PDK root: set PDK_ROOT or give --pdk-root")
    if not arguments.flow_home:
        raise KitError("no flow home: set FLOW_HOME or give --flow-home")

    kit = Path(arguments.pdk_root) / "ihp-sg13g2"
    platform = Path(arguments.flow_home) / "platforms" / "ihp-sg13g2"
    liberty_folder = kit / "libs.ref" / "sg13g2_stdcell" / "lib"
    kit_rules = kit / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"
    platform_rules = platform / "rcx_patterns.rules"
    platform_set_rc = platform / "setRC.tcl"

    # Build everything in memory first, so a bad input leaves no partial release
    written = {}
    kit_dont_use = {}
    for corner in CORNERS:
        path = liberty_folder / f"sg13g2_stdcell_{corner}.lib"
        written[f"lib/{path.name}"], kit_dont_use[corner] = write_liberty(path)

    cell_list = " ".join(BANNED_CELLS)
    written["dont_use.tcl"] = (
        "# sg13g2 kit update: cells banned by the release\n"
        f"set banned_cells {{{cell_list}}}\n"
    )

    written["setRC.tcl"], set_rc_values = write_set_rc(platform_set_rc)

    # Sign-off reads the kit's rules and the flow the platform's, and one written file serves both
    rules_text = read_text(kit_rules)
    if read_text(platform_rules) != rules_text:
        raise KitError(f"{platform_rules} differs from {kit_rules}")
    written["rcx_patterns.rules"], scaled_values = write_rules(kit_rules)

    # Release notes
    read_files = [liberty_folder / f"sg13g2_stdcell_{corner}.lib" for corner in CORNERS]
    read_files += [platform_set_rc, kit_rules, platform_rules]
    notes = [
        f"release: {RELEASE}",
        f"script: flow/kit_update.py {sha256(Path(__file__).read_bytes())}",
        f"banned cells (dont_use): {cell_list}",
        f"capacitance scale: {CAPACITANCE_SCALE} on Metal2 to Metal5, resistance and other layers unchanged",
        "",
        "dont_use already in the kit:",
    ]
    for corner in CORNERS:
        notes.append(f"  {corner}: {' '.join(kit_dont_use[corner])}")
    notes += ["", "setRC.tcl capacitance (old, new):"]
    for key, (old, new) in set_rc_values.items():
        notes.append(f"  {key}: {old} {new}")
    notes += ["", "rcx_patterns.rules capacitance values scaled:"]
    for metal, count in scaled_values.items():
        notes.append(f"  Metal {metal}: {count}")
    notes += ["", "kit files read (sha256, path):"]
    for path in read_files:
        notes.append(f"{sha256(path.read_bytes())}  {path}")
    notes += ["", "files written (sha256, path in this folder):"]
    for name, text in written.items():
        notes.append(f"{sha256(text.encode(ENCODING))}  {name}")

    # Write
    try:
        (arguments.out / "lib").mkdir(parents=True, exist_ok=True)
        for name, text in written.items():
            (arguments.out / name).write_text(text, encoding=ENCODING)
        (arguments.out / "release.txt").write_text("\n".join(notes) + "\n", encoding=ENCODING)
    except OSError as error:
        raise KitError(f"cannot write {arguments.out}: {error.strerror}") from None
    print(f"kit_update: wrote {len(written) + 1} files to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"kit_update: error: {error}", file=sys.stderr)
        sys.exit(1)
