#!/usr/bin/env python3
"""Pin order, outline and supply straps of one level against a release's reference files."""

import argparse
import hashlib
import os
import sys

from release_reference import (LayoutError, OUTLINE_COLUMNS, STRAP_COLUMNS, outline_rows, read_def,
                               reference_names, strap_rows)

SHOWN = 10


class MatchError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def verified_references(level, reference_dir):
    sums_path = os.path.join(reference_dir, "SHA256SUMS")
    listed = {}
    try:
        with open(sums_path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if len(fields) != 2 or len(fields[0]) != 64:
                    raise MatchError(f"{sums_path} line {number} is not 'checksum  file'")
                listed[fields[1].lstrip("*")] = fields[0]
    except OSError as error:
        raise MatchError(f"cannot read the reference checksums: {error}")
    paths = {}
    for item, name in reference_names(level).items():
        path = os.path.join(reference_dir, name)
        if name not in listed:
            raise MatchError(f"{sums_path} does not list {name}")
        if not os.path.isfile(path):
            raise MatchError(f"reference {path} is missing")
        if sha256(path) != listed[name]:
            raise MatchError(f"reference {path} does not match its checksum")
        paths[item] = path
    return paths


def table_rows(path, columns):
    """Rows of a reference table, after its title and column lines."""
    with open(path) as file:
        lines = file.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# ") or lines[1] != "\t".join(columns):
        raise MatchError(f"{path} has no title and column lines")
    return [tuple(line.split("\t")) for line in lines[2:]]


def pin_rows(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise MatchError(f"cannot read {path}: {error}")
    if len(lines) < 2:
        raise MatchError(f"{path} holds no pins")
    header = lines[0].split("\t")
    if "pin" not in header:
        raise MatchError(f"{path} has no pin column")
    rows = {}
    order = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise MatchError(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
        row = dict(zip(header, fields))
        rows[row["pin"]] = row
        order.append(row["pin"])
    return header, lines, rows, order


def compare_pins(reference_path, new_path):
    reference_header, reference_lines, reference, _ = pin_rows(reference_path)
    new_header, new_lines, new, _ = pin_rows(new_path)
    if new_lines == reference_lines:
        return [], len(reference)
    notes = []
    if new_header != reference_header:
        notes.append(f"columns {' '.join(new_header)}, reference {' '.join(reference_header)}")
    for pin in sorted(set(reference) | set(new)):
        if pin not in new:
            notes.append(f"pin {pin} is missing")
        elif pin not in reference:
            notes.append(f"pin {pin} is not in the reference")
        elif new[pin] != reference[pin]:
            changed = [f"{key} {reference[pin].get(key)} -> {new[pin].get(key)}"
                       for key in reference_header if reference[pin].get(key) != new[pin].get(key)]
            notes.append(f"pin {pin}: {', '.join(changed)}")
    if not notes:
        notes.append("same pins in another line order")
    return notes, len(reference)


def compare_rows(reference, new, label):
    if new == reference:
        return []
    notes = [f"{label} {' '.join(row)} is missing" for row in reference if row not in set(new)]
    notes += [f"{label} {' '.join(row)} is not in the reference" for row in new if row not in set(reference)]
    return notes or [f"{label}s in another order"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("pin_order", help="the new hand-off pin order file")
    parser.add_argument("def_file", help="the new routed DEF")
    parser.add_argument("reference_dir")
    args = parser.parse_args()

    reference_name = os.path.basename(os.path.normpath(args.reference_dir))
    failed = False
    try:
        references = verified_references(args.level, args.reference_dir)
        print(f"reference files of {args.level} in {args.reference_dir} match SHA256SUMS")
        layout = read_def(args.def_file)
        outline = [tuple(row) for row in outline_rows(layout)]
        straps = [tuple(row) for row in strap_rows(layout)]
        results = [
            ("pin order", *compare_pins(references["pin_order"], args.pin_order), "pins"),
            ("outline", compare_rows(table_rows(references["outline"], OUTLINE_COLUMNS), outline, "point"),
             len(outline), "points"),
            ("supply straps", compare_rows(table_rows(references["straps"], STRAP_COLUMNS), straps, "strap"),
             len(straps), "straps"),
        ]
    except (MatchError, LayoutError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {args.level}: {error}")
        print("release-match FAIL")
        return 1

    for item, notes, count, unit in results:
        if notes:
            failed = True
            print(f"FAIL {args.level} {item}: {len(notes)} differences from {reference_name}")
            for note in notes[:SHOWN]:
                print(f"  {note}")
            if len(notes) > SHOWN:
                print(f"  and {len(notes) - SHOWN} more")
        else:
            print(f"PASS {args.level} {item}: {count} {unit} as in {reference_name}")
    print(f"release-match {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
