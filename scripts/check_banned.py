#!/usr/bin/env python3
"""Instances of the kit release's banned cells in Verilog netlists and DEFs."""

import argparse
import fnmatch
import re
import sys

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
    "parameter", "localparam", "defparam", "specify", "endspecify", "function", "endfunction", "task",
    "endtask", "initial", "always", "generate", "endgenerate", "genvar", "integer", "real", "time",
    "timescale", "default_nettype", "primitive", "endprimitive",
}


class ReadError(Exception):
    pass


def banned_cells(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    match = re.search(r"^\s*set\s+banned_cells\s+\{([^}]*)\}", text, re.MULTILINE)
    if match is None:
        raise ReadError(f"{path} sets no banned_cells")
    names = match.group(1).split()
    if not names:
        raise ReadError(f"{path} bans no cell")
    return names


def verilog_masters(path):
    """Master name -> instance count over every module of a structural netlist."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    # Master, parameters, instance name (plain or escaped), then its connections
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s*(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
                          r"(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.DOTALL)
    masters = {}
    for statement in text.split(";"):
        match = instance.match(statement)
        if match is None or match.group(1) in VERILOG_KEYWORDS:
            continue
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def def_masters(path):
    """Master name -> instance count of a DEF's COMPONENTS section, checked against its declared count."""
    masters = {}
    declared = None
    words = []
    with open(path) as file:
        for line in file:
            parts = line.split()
            if declared is None:
                if parts[:1] == ["COMPONENTS"] and len(parts) >= 2:
                    declared = int(parts[1])
                continue
            if parts[:2] == ["END", "COMPONENTS"]:
                break
            words += parts
            if ";" in parts:
                if words[0] != "-" or len(words) < 3:
                    raise ReadError(f"{path}: unparsed component {' '.join(words[:6])}")
                masters[words[2]] = masters.get(words[2], 0) + 1
                words = []
        else:
            raise ReadError(f"{path}: no complete COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ReadError(f"{path}: read {sum(masters.values())} components, the section declares {declared}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dont_use", help="the release's dont_use.tcl")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists, and DEFs (by their .def name)")
    args = parser.parse_args()

    try:
        patterns = banned_cells(args.dont_use)
    except ReadError as error:
        print(f"FAIL {error}")
        print("banned-cells FAIL")
        return 1
    print(f"banned by {args.dont_use}: {' '.join(patterns)}")

    failed = 0
    for path in args.netlists:
        try:
            masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
        except (OSError, ValueError, ReadError) as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        instances = sum(masters.values())
        if instances == 0:
            print(f"FAIL {path}: no cell instance read")
            failed += 1
            continue
        banned = {master: count for master, count in sorted(masters.items())
                  if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)}
        if banned:
            failed += 1
            listing = ", ".join(f"{master} {count}" for master, count in banned.items())
            print(f"FAIL {path}: {sum(banned.values())} banned of {instances} instances ({listing})")
        else:
            print(f"PASS {path}: no banned cell in {instances} instances")
    print(f"banned-cells {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
