#!/usr/bin/env python3
"""Supply pins of a cut abstract against the uncut one.

Every supply pin rectangle of the uncut abstract must be tiled exactly by
the pieces of the cut one on the same layer and rows: the first piece
starts at its left edge, each next one where the last ended, the last ends
at its right edge, and no piece lies outside it. Every other line of the
two abstracts must be equal. FAULT=piece removes one piece of the cut
abstract first, which the check must find.
"""

import os
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def read_lef(path):
    """Lines outside supply pins, and each supply pin's rectangles."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        sys.exit(f"PIECES CHECK FAIL: {error}")
    rest = []
    pins = {}
    pin = None
    block = []
    layer = None
    for line in lines:
        words = line.split()
        if pin is None and len(words) == 2 and words[0] == "PIN":
            pin = words[1]
            block = [line]
            layer = None
            continue
        if pin is None:
            rest.append(line)
            continue
        block.append(line)
        if words[:2] == ["END", pin]:
            if any(re.match(r"^\s*USE\s+(POWER|GROUND)\s*;", text) for text in block):
                rects = []
                for text in block:
                    found = re.match(r"^\s*LAYER\s+(\S+)\s*;", text)
                    if found:
                        layer = found.group(1)
                        continue
                    found = RECT.match(text)
                    if found:
                        box = tuple(round(float(value) * 1000) for value in found.groups())
                        rects.append((layer, box))
                    elif not re.match(r"^\s*(PIN|DIRECTION|USE|PORT|END|SHAPE)\b", text):
                        sys.exit(f"PIECES CHECK FAIL: unparsed line in pin {pin} of {path}: {text.strip()}")
                pins[pin] = rects
                rest.append(f"PIN {pin} (supply)")
            else:
                rest.extend(block)
            pin = None
    if pin is not None:
        sys.exit(f"PIECES CHECK FAIL: pin {pin} of {path} has no END")
    return rest, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_pieces.py UNCUT.lef CUT.lef")
    uncut_rest, uncut_pins = read_lef(sys.argv[1])
    cut_rest, cut_pins = read_lef(sys.argv[2])
    faults = []

    if os.environ.get("FAULT") == "piece":
        name = sorted(cut_pins)[0]
        middle = len(cut_pins[name]) // 2
        removed = cut_pins[name].pop(middle)
        print(f"fault: piece {removed} of pin {name} removed")
    elif os.environ.get("FAULT"):
        sys.exit(f"PIECES CHECK FAIL: unknown fault {os.environ['FAULT']}")

    if not uncut_pins:
        faults.append("the uncut abstract has no supply pin")
    if uncut_rest != cut_rest:
        faults.append("the abstracts differ outside their supply pins")
    if sorted(uncut_pins) != sorted(cut_pins):
        faults.append(f"supply pins {sorted(uncut_pins)} against {sorted(cut_pins)}")

    for name in sorted(uncut_pins):
        pieces = list(cut_pins.get(name, []))
        used = set()
        for layer, (x1, y1, x2, y2) in uncut_pins[name]:
            row = sorted((box[0], box[2], index) for index, (piece_layer, box) in enumerate(pieces)
                         if piece_layer == layer and box[1] == y1 and box[3] == y2
                         and box[0] >= x1 and box[2] <= x2)
            edge = x1
            for left, right, index in row:
                if left != edge:
                    kind = "gap" if left > edge else "overlap"
                    faults.append(f"{name} {layer} row {y1 / 1000:.3f}: {kind} at x = {edge / 1000:.3f} um")
                if right <= left:
                    faults.append(f"{name} {layer} row {y1 / 1000:.3f}: empty piece at x = {left / 1000:.3f} um")
                edge = max(edge, right)
                used.add(index)
            if edge != x2 or not row:
                faults.append(f"{name} {layer} row {y1 / 1000:.3f}: covered to x = {edge / 1000:.3f} of {x2 / 1000:.3f} um")
        stray = [pieces[index] for index in range(len(pieces)) if index not in used]
        if stray:
            faults.append(f"{name}: {len(stray)} pieces outside the uncut pin, first {stray[0]}")
        print(f"{name}: {len(uncut_pins[name])} rectangles in {len(pieces)} pieces")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"PIECES CHECK FAIL: {len(faults)} faults")
        sys.exit(1)
    print("PIECES CHECK PASS")


if __name__ == "__main__":
    main()
