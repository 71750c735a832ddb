#!/usr/bin/env python3
"""Copy of the base RTL, model, bench and cases with a revision's patches applied, for its build."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "designs", "tests/cases"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("patches", nargs="+", help="unified diffs for patch -p1 from the repository's root")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for folder in COPIED:
        shutil.copytree(folder, out / folder)

    for patch in args.patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "-d", str(out), "--forward", "--no-backup-if-mismatch",
                                     "--reject-file=-"], stdin=handle, capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            print(result.stderr.strip())
            sys.exit(f"revision_source: {patch} does not apply")

    # Cases of the patched model, for every run
    result = subprocess.run([sys.executable, str(out / "model" / "gen_cases.py"), "--cases", str(out / "tests" / "cases")],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        print(result.stderr.strip())
        sys.exit("revision_source: the patched model did not write its cases")

    # The design's files, named from the repository's root
    design_path = out / "designs" / "arf_top.json"
    design = json.loads(design_path.read_text())
    design["files"] = [str(out / name) for name in design["files"]]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [str(out / name) for name in design["bench"]["data"]]
    design["model"] = str(out / design["model"])
    for name in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]:
        if not Path(name).exists():
            sys.exit(f"revision_source: {name} is missing from the copy")
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"revision_source: {len(args.patches)} patches applied in {out}, design {design_path}")


if __name__ == "__main__":
    main()
