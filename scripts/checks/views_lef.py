#!/usr/bin/env python3
# ============================================================================
# views_lef.py : abstract LEF against the final database
# ============================================================================

import sys

SUPPLY_LAYER = "M9"
TOLERANCE = 0.0005


def cannot(message):
    for name in ("size", "pins", "supply", "obstructions"):
        print(f"FAIL views_lef_{name} - cannot run: {message}")
    sys.exit(1)


def read_facts(path):
    facts = {"die": None, "pins": {}, "straps": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot(f"no database facts ({error}), see the log beside {path}")
    for line in lines:
        fields = line.split("\t")
        try:
            if fields[0] == "die" and len(fields) == 5:
                facts["die"] = tuple(map(float, fields[1:]))
            elif fields[0] == "pin" and len(fields) == 9:
                name, iotype, sigtype, layer = fields[1:5]
                pin = facts["pins"].setdefault(name, {"io": iotype, "sig": sigtype, "shapes": []})
                pin["shapes"].append((layer, tuple(map(float, fields[5:]))))
            elif fields[0] == "strap" and len(fields) == 7:
                facts["straps"].setdefault(fields[1], []).append((fields[2], tuple(map(float, fields[3:]))))
            else:
                raise ValueError
        except ValueError:
            cannot(f"unparsed line in {path}: {line}")
    if facts["die"] is None or not facts["pins"]:
        cannot(f"{path} holds no die or no pin")
    return facts


def read_lef(path):
    # The subset that an abstract holds, one statement a line: one MACRO with
    # SIZE, PIN groups with DIRECTION, USE and PORT shapes, and OBS shapes
    lef = {"macros": [], "size": None, "pins": [], "obs": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot(str(error))
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, start=1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SHAPE"):
            continue
        if keyword == "MACRO" and len(words) == 2:
            lef["macros"].append(words[1])
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            lef["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            lef["pins"].append(pin)
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin" and len(words) == 2:
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin" and len(words) == 2:
            pin["use"] = words[1]
        elif keyword == "PORT" and section == "pin":
            section = "port"
        elif keyword == "OBS" and section is None:
            section = "obs"
        elif keyword == "LAYER" and section in ("port", "obs") and len(words) == 2:
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs") and len(words) == 5 and layer:
            shape = (layer, tuple(float(value) for value in words[1:]))
            (pin["shapes"] if section == "port" else lef["obs"]).append(shape)
        elif keyword == "END" and len(words) == 1 and section in ("port", "obs"):
            section = "pin" if section == "port" else None
            layer = None
        elif keyword == "END" and len(words) == 2 and section == "pin" and words[1] == pin["name"]:
            section, pin = None, None
        elif keyword == "END" and len(words) == 2 and section is None and words[1] in lef["macros"] + ["LIBRARY"]:
            pass
        else:
            cannot(f"unparsed line {number} of {path}: {line.strip()}")
    return lef


def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def side(box, die):
    touched = [name for name, hit in (("west", abs(box[0] - die[0]) <= TOLERANCE), ("south", abs(box[1] - die[1]) <= TOLERANCE),
                                      ("east", abs(box[2] - die[2]) <= TOLERANCE), ("north", abs(box[3] - die[3]) <= TOLERANCE)) if hit]
    return "/".join(touched) or "inside"


def overlaps(first, second):
    return first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE and \
        first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE


def report(name, problems, figure):
    if problems:
        shown = "; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else "")
        print(f"FAIL views_lef_{name} {len(problems)} faults: {shown}")
        return 1
    print(f"PASS views_lef_{name} {figure}")
    return 0


def main():
    if len(sys.argv) != 4:
        cannot("usage: views_lef.py FACTS LEF OBS_LAYERS")
    facts = read_facts(sys.argv[1])
    lef = read_lef(sys.argv[2])
    obs_layers = sys.argv[3].split()
    die = facts["die"]
    failed = 0

    # Size
    problems = []
    if len(lef["macros"]) != 1:
        problems.append(f"{len(lef['macros'])} macros")
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["size"] is None or not same(lef["size"], (width, height)):
        problems.append(f"SIZE {lef['size']} against the die {width:.4f} x {height:.4f}")
    failed += report("size", problems, f"{width:.3f} x {height:.3f} um, as the die")

    # Signal pins: each port exactly once, on its side and layer
    problems = []
    counted = {}
    for pin in lef["pins"]:
        counted[pin["name"]] = counted.get(pin["name"], 0) + 1
    signals = {name: pin for name, pin in facts["pins"].items() if pin["sig"] not in ("POWER", "GROUND")}
    for name, count in sorted(counted.items()):
        if name not in facts["pins"]:
            problems.append(f"{name} is no port of the database")
        elif count != 1:
            problems.append(f"{name} written {count} times")
    lef_pins = {pin["name"]: pin for pin in lef["pins"]}
    for name, port in sorted(signals.items()):
        pin = lef_pins.get(name)
        if pin is None:
            problems.append(f"{name} missing")
            continue
        if pin["direction"] != port["io"]:
            problems.append(f"{name} direction {pin['direction']}, database {port['io']}")
        expected = sorted((layer, side(box, die), box) for layer, box in port["shapes"])
        written = sorted((layer, side(box, die), box) for layer, box in pin["shapes"])
        if len(expected) != len(written) or not all(
                a[0] == b[0] and a[1] == b[1] and same(a[2], b[2]) for a, b in zip(expected, written)):
            problems.append(f"{name} on {[(layer, where) for layer, where, _ in written]}, "
                            f"database {[(layer, where) for layer, where, _ in expected]}")
    sides = {}
    for port in signals.values():
        for layer, box in port["shapes"]:
            key = f"{side(box, die)} {layer}"
            sides[key] = sides.get(key, 0) + 1
    failed += report("pins", problems, f"{len(signals)} ports once each, as placed: " +
                     ", ".join(f"{count} {key}" for key, count in sorted(sides.items())))

    # Supply pins on the top straps
    problems = []
    supplies = {name: port for name, port in facts["pins"].items() if port["sig"] in ("POWER", "GROUND")}
    if sorted(supplies) != ["VDD", "VSS"]:
        problems.append(f"database supply ports {sorted(supplies)}")
    summary = []
    for name, port in sorted(supplies.items()):
        pin = lef_pins.get(name)
        use = "POWER" if port["sig"] == "POWER" else "GROUND"
        if pin is None:
            problems.append(f"{name} missing")
            continue
        if pin["use"] != use:
            problems.append(f"{name} USE {pin['use']}, expected {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"{name} on {sorted(layers)}, expected {SUPPLY_LAYER}")
        straps = [box for layer, box in facts["straps"].get(name, []) if layer == SUPPLY_LAYER]
        shapes = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER]
        if not straps:
            problems.append(f"{name} has no {SUPPLY_LAYER} strap in the database")
        for box in straps:
            if not any(same(box, shape) for shape in shapes):
                problems.append(f"{name} strap {box} has no pin shape")
        for shape in shapes:
            if not any(same(box, shape) for box in straps):
                problems.append(f"{name} pin shape {shape} is no strap")
        summary.append(f"{name} {len(shapes)} straps")
    failed += report("supply", problems, f"{', '.join(summary)} on {SUPPLY_LAYER}, each strap a pin shape")

    # Obstructions on every listed layer, clear of the pins
    problems = []
    obstructed = {layer for layer, _ in lef["obs"]}
    for layer in obs_layers:
        if layer not in obstructed:
            problems.append(f"no obstruction on {layer}")
    for layer, box in lef["obs"]:
        for pin in lef["pins"]:
            for pin_layer, shape in pin["shapes"]:
                if pin_layer == layer and overlaps(box, shape):
                    problems.append(f"obstruction on {layer} covers {pin['name']}")
    failed += report("obstructions", problems, f"on {' '.join(obs_layers)}, every pin clear")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
