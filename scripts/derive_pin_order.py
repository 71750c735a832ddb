#!/usr/bin/env python3
"""Pin order of one level of revision 3.0, from release 1.0's pin order and the new outline.

Every pin keeps its edge, layer and place in release 1.0's order. The lane's pins keep their x, since
its buffer macros on the west side don't move; the top's north and south pins keep their distance from
the core's centre, and its west pins their distance from the top edge, each rounded to its layer's
tracks. A bus bit that release 1.0 lacks goes one pitch past its sibling on the same layer, and the pins
after it that would then stand closer than a pitch move along by as much.
"""

import argparse
import sys

COLUMNS = ("pin", "direction", "edge", "order", "layer", "x_um", "y_um")
TRACK = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48}
CORE_MARGIN_X = 5.28

LEVELS = {
    "arf_lane": {
        "pitch": 1.92,
        "centred": False,
        "added": {"gate_index[3]": "gate_index[2]", "out_gate[3]": "out_gate[2]"},
    },
    "arf_top": {
        "pitch": 0.96,
        "centred": True,
        "added": {"s_axis_tuser[2]": "s_axis_tuser[1]", "m_axis_tuser[12]": "m_axis_tuser[11]"},
    },
}


class PinOrderError(Exception):
    pass


def read_outline(path):
    with open(path) as file:
        rows = [line.split("\t") for line in file.read().splitlines() if not line.startswith("#")]
    if rows[:1] != [["point", "x_um", "y_um"]] or len(rows) != 3:
        raise PinOrderError(f"{path} is not an outline of two points")
    return float(rows[2][1]), float(rows[2][2])


def read_pins(path):
    with open(path) as file:
        lines = [line for line in file.read().splitlines() if not line.startswith("#")]
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise PinOrderError(f"{path} has no column line")
    pins = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise PinOrderError(f"{path} line {number} has {len(fields)} fields")
        pin, direction, edge, order, layer, x, y = fields
        if layer not in TRACK:
            raise PinOrderError(f"{path} line {number}: layer {layer} has no track pitch here")
        pins.append({"pin": pin, "direction": direction, "edge": edge, "order": int(order), "layer": layer,
                     "x": float(x), "y": float(y)})
    return pins


def along(pin):
    """Place of a pin along its edge."""
    return pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


def set_along(pin, value):
    pin["y" if pin["edge"] in ("west", "east") else "x"] = value


def sort_key(pin):
    return (pin["edge"], round(along(pin), 3), pin["layer"])


def snapped(value, track):
    return round(round(value / track) * track, 3)


def check_order(pins, path):
    """Release 1.0's order numbers must follow the pins' places, so that a new order can be counted the same way."""
    for edge in sorted({pin["edge"] for pin in pins}):
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        numbers = [pin["order"] for pin in sorted(on_edge, key=sort_key)]
        if numbers != list(range(1, len(on_edge) + 1)):
            raise PinOrderError(f"{path}: the order on the {edge} edge does not follow the pins' places")


def derive(level, pins, old_die, new_die):
    rules = LEVELS[level]
    old_width, old_height = old_die
    new_width, new_height = new_die
    shift_x = (new_width - old_width) / 2.0 if rules["centred"] else 0.0
    shift_y = new_height - old_height
    for pin in pins:
        track = TRACK[pin["layer"]]
        if pin["edge"] == "north":
            pin["x"] = round(pin["x"] + snapped(shift_x, track), 3)
            pin["y"] = round(pin["y"] + shift_y, 3)
        elif pin["edge"] == "south":
            pin["x"] = round(pin["x"] + snapped(shift_x, track), 3)
        elif pin["edge"] == "west":
            pin["y"] = round(pin["y"] + snapped(shift_y, track), 3)
        else:
            raise PinOrderError(f"{pin['pin']} is on the {pin['edge']} edge, which no rule here moves")

    pitch = rules["pitch"]
    for added, sibling in rules["added"].items():
        if any(pin["pin"] == added for pin in pins):
            raise PinOrderError(f"release 1.0 already has {added}")
        matches = [pin for pin in pins if pin["pin"] == sibling]
        if len(matches) != 1:
            raise PinOrderError(f"release 1.0 has no pin {sibling} to place {added} beside")
        new = dict(matches[0], pin=added)
        set_along(new, round(along(new) + pitch, 3))
        pins.append(new)
        row = sorted((pin for pin in pins if pin["edge"] == new["edge"] and pin["layer"] == new["layer"]),
                     key=lambda pin: (along(pin), pin is not new))
        previous = new
        for pin in row[row.index(new) + 1:]:
            if along(pin) < along(previous) + pitch - 0.001:
                set_along(pin, round(along(previous) + pitch, 3))
            previous = pin

    pins.sort(key=sort_key)
    for edge in sorted({pin["edge"] for pin in pins}):
        for order, pin in enumerate((pin for pin in pins if pin["edge"] == edge), 1):
            pin["order"] = order
    return pins


def check_fit(pins, new_die):
    width, height = new_die
    for pin in pins:
        if not (0.0 <= pin["x"] <= width and 0.0 <= pin["y"] <= height):
            raise PinOrderError(f"{pin['pin']} at ({pin['x']}, {pin['y']}) lies outside the {width} x {height} um outline")
    places = {}
    for pin in pins:
        key = (pin["edge"], pin["layer"], round(along(pin), 3))
        if key in places:
            raise PinOrderError(f"{pin['pin']} and {places[key]} share a place on {pin['layer']}")
        places[key] = pin["pin"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--reference", required=True, help="release 1.0's reference folder")
    parser.add_argument("--die", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pin_path = f"{args.reference}/{args.level}_pin_order.tsv"
        pins = read_pins(pin_path)
        check_order(pins, pin_path)
        old_die = read_outline(f"{args.reference}/{args.level}_outline.tsv")
        pins = derive(args.level, pins, old_die, tuple(args.die))
        check_fit(pins, tuple(args.die))
    except (OSError, PinOrderError) as error:
        print(f"derive_pin_order: {error}", file=sys.stderr)
        return 1

    width, height = args.die
    with open(args.out, "w") as file:
        file.write(f"# {args.level} pin order of revision 3.0 on its {width:g} x {height:g} um outline, written by "
                   f"scripts/derive_pin_order.py from release 1.0's\n")
        file.write("\t".join(COLUMNS) + "\n")
        for pin in pins:
            file.write(f"{pin['pin']}\t{pin['direction']}\t{pin['edge']}\t{pin['order']}\t{pin['layer']}\t"
                       f"{pin['x']:.3f}\t{pin['y']:.3f}\n")
    print(f"derive_pin_order: {len(pins)} pins of {args.level} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
