#!/usr/bin/env python3
"""Table of a block abstract, and an abstract checked against such a table.

  abstract_table.py write LEF TABLE "SOURCE"
  abstract_table.py check TABLE LEF

FAULT=moved_pin checks a copy of the abstract, written to WORK_DIR, with
its first signal pin moved along its edge.
"""

import hashlib
import os
import re
import sys

NUMBER = r"(-?[0-9.]+)"
RECT = re.compile(rf"^\s*RECT\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;\s*$")
MOVE_NM = 288


def fail_read(text):
    sys.exit(f"ABSTRACT CHECK FAIL: {text}")


def nm(value):
    return round(float(value) * 1000)


def um(value):
    return f"{value / 1000:.3f}"


def read_lef(path):
    """Rows of the abstract's first macro: outline, pins in file order with
    their shapes, and obstructions."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail_read(str(error))
    macro = None
    outline = {}
    pins = []
    obstructions = []
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if macro is None:
            if words[0] == "MACRO":
                macro = words[1]
            continue
        if words == ["END", macro]:
            break
        if pin is None and section != "obs":
            if words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "", "shapes": []}
                layer = None
            elif words[0] == "OBS":
                section = "obs"
                layer = None
            elif words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                outline[words[0]] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                outline["SIZE"] = f"{um(nm(words[1]))} {um(nm(words[3]))}"
            else:
                fail_read(f"{path} line {number}: unparsed '{line.strip()}'")
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        found = RECT.match(line)
        if found:
            if layer is None:
                fail_read(f"{path} line {number}: a rectangle without a layer")
            box = tuple(nm(value) for value in found.groups())
            if section == "obs":
                obstructions.append((layer, box))
            else:
                pin["shapes"].append((layer, box))
            continue
        if section == "obs":
            if words == ["END"]:
                section = None
                continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
            continue
        elif words[0] == "USE":
            pin["use"] = words[1]
            continue
        elif words in (["PORT"], ["END"]) or words[0] == "SHAPE":
            continue
        elif words == ["END", pin["name"]]:
            pins.append(pin)
            pin = None
            continue
        fail_read(f"{path} line {number}: unparsed '{line.strip()}'")
    if macro is None:
        fail_read(f"{path} has no macro")
    if "SIZE" not in outline:
        fail_read(f"{path} gives macro {macro} no size")
    return {"macro": macro, "outline": outline, "pins": pins, "obstructions": obstructions}


def rows(abstract):
    """The table's lines, in micrometres."""
    lines = [f"macro {abstract['macro']}"]
    for key in sorted(abstract["outline"]):
        lines.append(f"outline {key} {abstract['outline'][key]}")
    for index, pin in enumerate(abstract["pins"], 1):
        lines.append(f"pin {index} {pin['name']} {pin['direction']} {pin['use']}")
        for layer, box in pin["shapes"]:
            lines.append(f"shape {pin['name']} {layer} {' '.join(um(value) for value in box)}")
    for layer, box in abstract["obstructions"]:
        lines.append(f"obstruction {layer} {' '.join(um(value) for value in box)}")
    return lines


def read_table(path):
    """The table's rows back as an abstract."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail_read(str(error))
    abstract = {"macro": None, "outline": {}, "pins": [], "obstructions": []}
    by_name = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro" and len(words) == 2:
            abstract["macro"] = words[1]
        elif words[0] == "outline" and len(words) >= 3:
            abstract["outline"][words[1]] = " ".join(words[2:])
        elif words[0] == "pin" and len(words) == 5:
            pin = {"name": words[2], "direction": words[3], "use": words[4], "shapes": []}
            abstract["pins"].append(pin)
            by_name[pin["name"]] = pin
        elif words[0] == "shape" and len(words) == 7 and words[1] in by_name:
            by_name[words[1]]["shapes"].append((words[2], tuple(nm(value) for value in words[3:])))
        elif words[0] == "obstruction" and len(words) == 6:
            abstract["obstructions"].append((words[1], tuple(nm(value) for value in words[2:])))
        else:
            fail_read(f"{path} line {number}: unparsed '{line.strip()}'")
    if abstract["macro"] is None or "SIZE" not in abstract["outline"]:
        fail_read(f"{path} has no macro or no size")
    return abstract


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    if x1 <= 0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0:
        return "south"
    if y2 >= height:
        return "north"
    return "inside"


def edge_order(abstract):
    """Signal pins on each edge, west and east from south to north, south
    and north from west to east."""
    width, height = (nm(value) for value in abstract["outline"]["SIZE"].split())
    edges = {}
    for pin in abstract["pins"]:
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, box = min(pin["shapes"], key=lambda shape: shape[1])
        edge = edge_of(box, width, height)
        along = box[1] if edge in ("west", "east") else box[0]
        edges.setdefault(edge, []).append((along, pin["name"]))
    return {edge: [name for _, name in sorted(members)] for edge, members in edges.items()}


def shapes_text(shapes):
    return "; ".join(f"{layer} {' '.join(um(value) for value in box)}" for layer, box in sorted(shapes))


def plant_moved_pin(path, work):
    """A copy of the abstract with the first signal pin's rectangles moved
    along its edge by MOVE_NM."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    abstract = read_lef(path)
    width, height = (nm(value) for value in abstract["outline"]["SIZE"].split())
    pin = next(pin for pin in abstract["pins"] if pin["use"] not in ("POWER", "GROUND") and pin["shapes"])
    edge = edge_of(min(box for _, box in pin["shapes"]), width, height)
    step = (0, MOVE_NM) if edge in ("west", "east") else (MOVE_NM, 0)
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin["name"]]:
            inside = True
        elif inside and words[:2] == ["END", pin["name"]]:
            break
        elif inside:
            found = RECT.match(line)
            if found:
                x1, y1, x2, y2 = (nm(value) for value in found.groups())
                moved = (x1 + step[0], y1 + step[1], x2 + step[0], y2 + step[1])
                lines[index] = line[:line.index("RECT")] + "RECT  " + " ".join(um(value) for value in moved) + " ;"
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, f"{abstract['macro']}_fault_moved_pin.lef")
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    print(f"fault moved_pin: {pin['name']} moved {um(MOVE_NM)} um along the {edge} edge in {copy}")
    return copy


def check(table_path, lef_path):
    reference = read_table(table_path)
    if os.environ.get("FAULT") == "moved_pin":
        lef_path = plant_moved_pin(lef_path, os.environ.get("WORK_DIR", "."))
    elif os.environ.get("FAULT"):
        fail_read(f"unknown fault {os.environ['FAULT']}")
    found = read_lef(lef_path)
    title = f"ABSTRACT CHECK {reference['macro']}"
    faults = []

    def fail(text):
        faults.append(text)
        print(f"FAIL {text}")

    # outline
    if found["macro"] != reference["macro"]:
        fail(f"macro {found['macro']}, the table's is {reference['macro']}")
    for key in sorted(set(reference["outline"]) | set(found["outline"])):
        wanted = reference["outline"].get(key, "none")
        given = found["outline"].get(key, "none")
        if wanted != given:
            fail(f"outline {key} {given}, the table's is {wanted}")

    # pins and their order in the abstract
    reference_pins = {pin["name"]: pin for pin in reference["pins"]}
    found_pins = {pin["name"]: pin for pin in found["pins"]}
    missing = [name for name in reference_pins if name not in found_pins]
    extra = [name for name in found_pins if name not in reference_pins]
    if missing:
        fail(f"pins missing: {len(missing)}, first {missing[0]}")
    if extra:
        fail(f"pins not in the table: {len(extra)}, first {extra[0]}")
    common = [pin["name"] for pin in found["pins"] if pin["name"] in reference_pins]
    wanted_order = [pin["name"] for pin in reference["pins"] if pin["name"] in found_pins]
    if common != wanted_order:
        at = next(index for index, (a, b) in enumerate(zip(common, wanted_order)) if a != b)
        fail(f"pin order: {common[at]} is pin {at + 1}, where the table has {wanted_order[at]}")

    # shapes and layers
    for name in common:
        wanted = reference_pins[name]
        given = found_pins[name]
        for key in ("direction", "use"):
            if wanted[key] != given[key]:
                fail(f"pin {name} {key} {given[key]}, the table's is {wanted[key]}")
        if sorted(wanted["shapes"]) != sorted(given["shapes"]):
            wanted_layers = sorted({layer for layer, _ in wanted["shapes"]})
            given_layers = sorted({layer for layer, _ in given["shapes"]})
            if wanted_layers != given_layers:
                fail(f"pin {name} on {' '.join(given_layers)}, the table's on {' '.join(wanted_layers)}")
            else:
                fail(f"pin {name} moved: {shapes_text(given['shapes'])}, the table's {shapes_text(wanted['shapes'])}")

    # order along each edge
    wanted_edges = edge_order(reference)
    given_edges = edge_order(found)
    for edge in sorted(set(wanted_edges) | set(given_edges)):
        wanted = [name for name in wanted_edges.get(edge, []) if name in found_pins]
        given = [name for name in given_edges.get(edge, []) if name in reference_pins]
        if wanted != given:
            at = next((index for index, (a, b) in enumerate(zip(given, wanted)) if a != b), min(len(given), len(wanted)))
            here = given[at] if at < len(given) else "none"
            there = wanted[at] if at < len(wanted) else "none"
            fail(f"{edge} edge order: pin {at + 1} is {here}, the table's {there}")

    if sorted(found["obstructions"]) != sorted(reference["obstructions"]):
        fail(f"obstructions differ from the table's, {len(found['obstructions'])} against {len(reference['obstructions'])}")

    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in found["pins"])
    print(f"abstract {lef_path}: outline {found['outline']['SIZE'].replace(' ', ' x ')} um, {signals} signal pins, "
          f"{len(found['pins']) - signals} supply pins, {sum(len(pin['shapes']) for pin in found['pins'])} pin shapes, "
          f"{len(found['obstructions'])} obstructions")
    if faults:
        print(f"{title} FAIL: {len(faults)} differences from {table_path}")
        sys.exit(1)
    print(f"{title} PASS: equal to {table_path}")


def write(lef_path, table_path, source):
    abstract = read_lef(lef_path)
    with open(lef_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    header = [
        f"# {abstract['macro']} abstract of {source}",
        f"# written by tests/views/abstract_table.py from a LEF of sha256 {digest}, do not edit",
        "# micrometres, pins in the LEF's order, each shape a layer and its rectangle",
    ]
    with open(table_path, "w") as handle:
        handle.write("\n".join(header + rows(abstract)) + "\n")
    print(f"{table_path}: {len(abstract['pins'])} pins of {abstract['macro']} from {lef_path}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
