"""Layers whose drawn shapes differ between a base GDS and a fixed one, by XOR of each layer."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Interconnect above the contacts: a metal-only fix may change these and nothing else.
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


def layer_names(path):
    """(layer, datatype) -> name, from a KLayout layer properties file."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        try:
            names.setdefault((int(layer), int(datatype)), name)
        except ValueError:
            continue
    return names


def shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), 0
    region = db.Region(top.begin_shapes_rec(index))
    texts = db.Texts(top.begin_shapes_rec(index))
    return region, texts.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit (.lyp)")
    parser.add_argument("--top", required=True)
    parser.add_argument("base")
    parser.add_argument("fixed")
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.base, args.fixed):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            print(f"masks FAIL: {path} has no cell {args.top}")
            return 1
        layouts.append((layout, top))
    dbu = layouts[0][0].dbu
    keys = set()
    for layout, _ in layouts:
        for info in layout.layer_infos():
            keys.add((info.layer, info.datatype))

    print(f"{'layer':24} {'number':>8} {'base um2':>14} {'fixed um2':>14} {'xor um2':>12} {'texts':>11}  result")
    changed = []
    for layer, datatype in sorted(keys):
        name = names.get((layer, datatype), "unnamed")
        base, base_texts = shapes(*layouts[0], layer, datatype)
        fixed, fixed_texts = shapes(*layouts[1], layer, datatype)
        difference = base ^ fixed
        xor_area = difference.area() * dbu * dbu
        same = difference.is_empty() and base_texts == fixed_texts
        if not same:
            changed.append(name)
        print(f"{name:24} {layer:>5}/{datatype:<2} {base.area() * dbu * dbu:14.3f} {fixed.area() * dbu * dbu:14.3f} "
              f"{xor_area:12.3f} {base_texts:>5}/{fixed_texts:<5}  {'same' if same else 'CHANGED'}")

    base_changed = [name for name in changed if name.split(".")[0] not in METAL_LAYERS]
    print(f"changed: {', '.join(changed) if changed else 'none'}")
    if base_changed:
        print(f"masks FAIL: base layers changed: {', '.join(base_changed)}")
        return 1
    print("masks PASS: only interconnect layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
