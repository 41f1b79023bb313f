#!/usr/bin/env python3
import argparse
import sys

SUPPLY_USES = {"POWER", "GROUND"}
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "PINS":
                text = []
                for pin_line in stream:
                    if pin_line.startswith("END PINS"):
                        break
                    text.append(pin_line)
                pins = parse_def_pins(" ".join(text).split())
                break
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA ahead of the pins")
    if not pins:
        raise SystemExit(f"{path}: no PINS section")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(round(value * scale, 4) for value in box)) for layer, box in pin["shapes"]]
    return die, pins


def parse_def_pins(words):
    pins = {}
    pin = None
    port = []
    index = 0

    def place(x, y, orient):
        if orient not in TRANSFORMS:
            raise SystemExit(f"pin {pin['name']}: orientation {orient} is not handled")
        for layer, (x1, y1, x2, y2) in port:
            ax, ay = TRANSFORMS[orient](x1, y1)
            bx, by = TRANSFORMS[orient](x2, y2)
            pin["shapes"].append((layer, (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)))
        port.clear()

    while index < len(words):
        word = words[index]
        if word == "-" and index + 1 < len(words) and (pin is None or words[index - 1] == ";"):
            pin = {"name": words[index + 1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[pin["name"]] = pin
            index += 2
            continue
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            x1, y1 = int(words[start + 1]), int(words[start + 2])
            x2, y2 = int(words[start + 5]), int(words[start + 6])
            port.append((layer, (x1, y1, x2, y2)))
            index = start + 8
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            place(int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
            continue
        elif word == "POLYGON":
            raise SystemExit(f"pin {pin['name']}: polygon shapes are not handled")
        index += 1
    return pins


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[pin["name"]] = pin
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif keyword == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif in_obs:
                continue
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT":
                box = tuple(round(float(value), 4) for value in words[1:5])
                pin["shapes"].append((layer, box))
    if size is None:
        raise SystemExit(f"{path}: no SIZE")
    if not pins:
        raise SystemExit(f"{path}: no pins")
    return size, pins


def inside(inner, outer):
    return (inner[0] >= outer[0] - 1e-4 and inner[1] >= outer[1] - 1e-4
            and inner[2] <= outer[2] + 1e-4 and inner[3] <= outer[3] + 1e-4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    args = parser.parse_args()

    die, def_pins = read_def(args.def_file)
    size, lef_pins = read_lef(args.lef)
    faults = []

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        faults.append(f"size {size[0]} x {size[1]} um, the DEF's die {width} x {height} um")

    # NAMES AND DIRECTIONS
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the LEF, not in the DEF")

    # SHAPES
    # A signal pin has exactly the DEF's shapes. A supply pin of the abstract may be a part of the
    # DEF's shape, such as the piece of a strap under a bump.
    signal_count = 0
    supply_count = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"{name}: direction {lef_pin['direction']}, in the DEF {def_pin['direction']}")
        if not lef_pin["shapes"]:
            faults.append(f"{name}: no shape in the LEF")
        if def_pin["use"] in SUPPLY_USES:
            for layer, box in lef_pin["shapes"]:
                if not any(layer == def_layer and inside(box, def_box) for def_layer, def_box in def_pin["shapes"]):
                    faults.append(f"{name}: {layer} {box} lies on no DEF shape of the pin")
                supply_count += 1
            continue
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            faults.append(f"{name}: LEF {sorted(lef_pin['shapes'])}, DEF {sorted(def_pin['shapes'])}")
        signal_count += 1

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{args.lef}: {signal_count} signal pins, {supply_count} supply shapes, {len(faults)} faults against {args.def_file}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
