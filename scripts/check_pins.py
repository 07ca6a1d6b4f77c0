#!/usr/bin/env python3
"""The block's LEF abstract and pin order file against the pins of the final DEF: name, direction, layer, edge and centre."""

import argparse
import csv
import re
import sys

MACRO = "moonstone_tl"
SUPPLIES = ("POWER", "GROUND")
EDGES = ("west", "south", "east", "north")
SHOWN = 20

# DEF orientation as a map of a shape's offset from the pin's placement point
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def read_def(path):
    """Database units, die box and {pin: (direction, use, [(layer, box)])} with boxes in database units."""
    units = die = None
    pins = {}
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError("the die area is not one rectangle")
                    die = tuple(numbers)
                elif line.startswith("PINS "):
                    inside = True
            elif line.startswith("END PINS"):
                break
            else:
                text.append(line)
    if units is None or die is None or not inside:
        raise ValueError("no UNITS, DIEAREA or PINS section")

    for entry in " ".join(text).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                raise ValueError(f"pin {name} is not placed")
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\S+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x1, y1, x2, y2 = (int(value) for value in corners)
                points = [ORIENT[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
                xs = sorted(origin_x + x for x, _ in points)
                ys = sorted(origin_y + y for _, y in points)
                shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1).upper() if use else "SIGNAL", shapes)
    if not pins:
        raise ValueError("the PINS section holds no pin")
    return units, die, pins


def read_lef(path, units):
    """Macro size and {pin: (direction, use, [(layer, box)])} in database units from the macro's origin."""
    size = None
    pins = {}
    macro = pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", MACRO]:
                macro = MACRO
            elif macro and words[:2] == ["END", MACRO]:
                break
            elif macro and words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", "SIGNAL", []]
            elif pin and words[:2] == ["END", pin]:
                pin = layer = None
            elif pin and words[0] == "DIRECTION":
                pins[pin][0] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin][1] = words[1].upper()
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and layer:
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                pins[pin][2].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    if macro is None or size is None:
        raise ValueError(f"no MACRO {MACRO} with a SIZE")
    return size, {name: tuple(fields) for name, fields in pins.items()}


def read_order(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    needed = {"edge", "order", "pin", "direction", "layer", "x_um", "y_um"}
    if not rows or not needed <= set(rows[0]):
        raise ValueError(f"no rows with the columns {', '.join(sorted(needed))}")
    return rows


def edge_of(box, die):
    """Die edge that a pin shape touches, or None."""
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final DEF of the block")
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--pins", required=True, help="pin order file (CSV)")
    arguments = parser.parse_args()

    try:
        units, die, placed = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"check_pins: FAIL, cannot read {arguments.def_file}: {error}")
        return 2
    try:
        size, abstract = read_lef(arguments.lef, units)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_pins: FAIL, cannot read {arguments.lef}: {error}")
        return 2
    try:
        rows = read_order(arguments.pins)
    except (OSError, ValueError, csv.Error) as error:
        print(f"check_pins: FAIL, cannot read {arguments.pins}: {error}")
        return 2

    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        faults.append(f"outline: the LEF abstract is {size[0] / units:g} x {size[1] / units:g} um, "
                      f"the die {width / units:g} x {height / units:g} um")

    # the abstract against the layout, supply straps included
    for name in sorted(set(placed) | set(abstract)):
        if name not in abstract:
            faults.append(f"pin {name}: in the DEF, not in the LEF abstract")
            continue
        if name not in placed:
            faults.append(f"pin {name}: in the LEF abstract, not in the DEF")
            continue
        direction, use, shapes = placed[name]
        lef_direction, lef_use, lef_shapes = abstract[name]
        moved = sorted((layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])) for layer, (x1, y1, x2, y2) in shapes)
        if (lef_direction, lef_use) != (direction, use):
            faults.append(f"pin {name}: {lef_use.lower()} {lef_direction} in the LEF abstract, {use.lower()} {direction} in the DEF")
        if sorted(lef_shapes) != moved:
            shown = "; ".join(f"{layer} {' '.join(f'{value / units:g}' for value in box)}" for layer, box in sorted(lef_shapes)[:2])
            wanted = "; ".join(f"{layer} {' '.join(f'{value / units:g}' for value in box)}" for layer, box in moved[:2])
            faults.append(f"pin {name}: the LEF abstract has {shown or 'no shape'}, the DEF {wanted or 'no shape'}")

    # the pin order against the layout
    signals = {name: fields for name, fields in placed.items() if fields[1] not in SUPPLIES}
    listed = {}
    for row in rows:
        name = row["pin"]
        if name in listed:
            faults.append(f"pin {name}: listed twice in the pin order")
        listed[name] = row
    for name in sorted(set(signals) | set(listed)):
        if name not in listed:
            faults.append(f"pin {name}: in the DEF, not in the pin order")
            continue
        if name not in signals:
            faults.append(f"pin {name}: in the pin order, not a signal pin of the DEF")
            continue
        row = listed[name]
        direction, _, shapes = signals[name]
        if len(shapes) != 1:
            faults.append(f"pin {name}: {len(shapes)} shapes in the DEF, the pin order gives one")
            continue
        layer, box = shapes[0]
        edge = edge_of(box, die)
        try:
            x, y = round(float(row["x_um"]) * units), round(float(row["y_um"]) * units)
        except ValueError:
            faults.append(f"pin {name}: centre {row['x_um']}, {row['y_um']} in the pin order is not a number")
            continue
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if row["direction"] != direction:
            faults.append(f"pin {name}: {row['direction']} in the pin order, {direction} in the DEF")
        if row["layer"] != layer:
            faults.append(f"pin {name}: on {row['layer']} in the pin order, on {layer} in the DEF")
        if row["edge"] != edge:
            faults.append(f"pin {name}: on the {row['edge']} edge in the pin order, on the {edge or 'no'} edge in the DEF")
        if abs(x - centre_x) > 1 or abs(y - centre_y) > 1:
            faults.append(f"pin {name}: centre ({x / units:.3f}, {y / units:.3f}) um in the pin order, "
                          f"({centre_x / units:.3f}, {centre_y / units:.3f}) um in the DEF")

    # each edge counted from its lower end
    for edge in EDGES:
        along = sorted((float(row["y_um"] if edge in ("west", "east") else row["x_um"]), row["pin"])
                       for row in listed.values() if row["edge"] == edge)
        for place, (_, name) in enumerate(along):
            if listed[name]["order"] != str(place):
                faults.append(f"pin {name}: order {listed[name]['order']} on the {edge} edge, {place} by its place along it")

    count = len(signals)
    for fault in faults[:SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"... and {len(faults) - SHOWN} more")
    if faults:
        print(f"check_pins: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''} over {count} signal pins, LEF {arguments.lef}, pin order {arguments.pins}")
        return 1
    supplies = ", ".join(f"{name} {len(placed[name][2])} straps" for name in sorted(placed) if placed[name][1] in SUPPLIES)
    print(f"check_pins: pass, {count} signal pins agree in name, direction, layer, edge and centre, and {supplies}, "
          f"in the DEF, the LEF abstract and the pin order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
