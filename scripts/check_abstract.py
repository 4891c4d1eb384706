#!/usr/bin/env python3
"""Abstract against the layout"""

import argparse
import re
import sys
import tomllib

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_LAYERS = ["TopMetal1", "TopMetal2"]
RAILS = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0005


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for raw in lef:
            line = raw.split("#")[0].strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "END" and pin is not None and len(words) == 2:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
    return macro


def orient(box, orientation, x, y):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda a, b: (a, b),
        "S": lambda a, b: (-a, -b),
        "W": lambda a, b: (-b, a),
        "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b),
        "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a),
        "FE": lambda a, b: (-b, -a),
    }[orientation]
    points = [turned(a, b) for a, b in corners]
    xs = [point[0] + x for point in points]
    ys = [point[1] + y for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    design = {"die": None, "pins": {}}
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in pins.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        pin = {
            "direction": re.search(r"\+ DIRECTION (\S+)", entry).group(1),
            "use": use.group(1) if use else "SIGNAL",
            "shapes": [],
        }
        # Each port has its own shapes and placement
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = orient(tuple(int(value) for value in corners), orientation, x, y)
                pin["shapes"].append((layer, tuple(value / units for value in box)))
        design["pins"][name.group(1)] = pin
    return design


def contains(box, x, y, half=0.0):
    x1, y1, x2, y2 = box
    return (x1 - TOLERANCE <= x - half and x + half <= x2 + TOLERANCE
            and y1 - TOLERANCE <= y - half and y + half <= y2 + TOLERANCE)


def overlaps(box, x, y, half):
    x1, y1, x2, y2 = box
    return x1 < x + half and x - half < x2 and y1 < y + half and y - half < y2


def covered(boxes, die, steps=64):
    # Sample the outline on a grid, cell centres and corners both
    x1, y1, x2, y2 = die
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = x1 + (x2 - x1) * i / steps
            y = y1 + (y2 - y1) * j / steps
            if not any(contains(box, x, y) for box in boxes):
                return (x, y)
    return None


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--taps", required=True, help="power_sources.toml of the grid step")
    parser.add_argument("--tap-size", type=float, default=6.0, help="square kept free at each tap (um)")
    args = parser.parse_args()

    faults = []
    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    with open(args.taps, "rb") as taps_file:
        sources = tomllib.load(taps_file)["power"]["sources"]

    # Size
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"check-abstract: outline {width:.2f} x {height:.2f} um, abstract {lef['size']}")
    if lef["size"] is None or abs(lef["size"][0] - width) > TOLERANCE or abs(lef["size"][1] - height) > TOLERANCE:
        faults.append(f"size {lef['size']} against the outline {width:.3f} x {height:.3f}")

    # Pin names
    lef_names = set(lef["pins"])
    def_names = set(design["pins"])
    for name in sorted(def_names - lef_names):
        faults.append(f"pin {name} is missing from the abstract")
    for name in sorted(lef_names - def_names):
        faults.append(f"pin {name} is not in the layout")
    print(f"check-abstract: {len(lef_names)} pins in the abstract, {len(def_names)} in the layout")

    # Signal pins: direction, layer and position
    signals = sorted((lef_names & def_names) - set(RAILS))
    for name in signals:
        lef_pin, def_pin = lef["pins"][name], design["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"pin {name} is {lef_pin['direction']} in the abstract, {def_pin['direction']} in the layout")
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        if len(lef_shapes) != len(def_shapes) or not all(
                a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)):
            faults.append(f"pin {name} shapes {lef_shapes} in the abstract, {def_shapes} in the layout")
    print(f"check-abstract: {len(signals)} signal pins compared by direction, layer and position")

    # Supply pins on TopMetal2 at every tap
    for rail, use in RAILS.items():
        pin = lef["pins"].get(rail)
        if pin is None:
            continue
        if pin["use"] != use:
            faults.append(f"pin {rail} has USE {pin['use']}, not {use}")
        for layer, box in design["pins"].get(rail, {"shapes": []})["shapes"]:
            if not any(layer == shape_layer and same_box(box, shape) for shape_layer, shape in pin["shapes"]):
                faults.append(f"{layer} shape {box} of {rail} is missing from the abstract")
        rail_taps = sources.get(rail, [])
        if len(rail_taps) != 5:
            faults.append(f"{len(rail_taps)} taps listed for {rail}, not five")
        half = args.tap_size / 2
        for layer, x, y in rail_taps:
            if layer != "TopMetal2":
                faults.append(f"tap of {rail} at ({x}, {y}) is on {layer}")
            if not any(shape_layer == "TopMetal2" and contains(box, x, y, half)
                       for shape_layer, box in pin["shapes"]):
                faults.append(f"no TopMetal2 shape of pin {rail} holds the tap at ({x}, {y})")
            for top_layer in TOP_LAYERS:
                for box in lef["obstructions"].get(top_layer, []):
                    if overlaps(box, x, y, half):
                        faults.append(f"{top_layer} obstruction {box} covers the {rail} tap at ({x}, {y})")
        print(f"check-abstract: {rail} as {pin['use']} pin, {len(rail_taps)} TopMetal2 taps checked")

    # Obstructions over the whole block on the signal layers
    for layer in SIGNAL_LAYERS:
        gap = covered(lef["obstructions"].get(layer, []), die)
        if gap is not None:
            faults.append(f"{layer} is not obstructed at ({gap[0]:.2f}, {gap[1]:.2f})")
    print(f"check-abstract: obstructions on {', '.join(SIGNAL_LAYERS)} checked over the outline")

    for fault in faults[:20]:
        print(f"check-abstract: {fault}")
    if faults:
        print(f"check-abstract: FAIL, {len(faults)} faults in {args.lef}")
        return 1
    print(f"check-abstract: PASS, {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
