#!/usr/bin/env python3
"""Read the hand-off GDS back against the hand-off LEF.

usage: scripts/gds_readback.py GDS LEF LYT NETLIST [--black-box NAME ...]

Checks that the GDS has one top cell named as the LEF macro, with the LEF's
outline; that every LEF pin has a label of its name on its layer's label
layer, inside one of its shapes; that metal lies under every shape of each
pin that the netlist connects (an input that nothing reads has only its pin
shape, and is listed); and that the cells without any shape are exactly the
black boxes named. Prints a
PASS or FAIL line for each and exits 1 on any FAIL; a line of the LEF or
the layer map that cannot be read stops it with an error.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_map(lyt):
    text = open(lyt).read()
    entries = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text)
    if not entries:
        sys.exit("gds_readback: no layer map in %s" % lyt)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            if len(words) < 4 or words[2] != "BY":
                sys.exit("gds_readback: cannot read line %d of %s: %s" % (number, path, line.strip()))
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            if len(words) < 5:
                sys.exit("gds_readback: cannot read line %d of %s: %s" % (number, path, line.strip()))
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
    if macro is None or size is None or not pins:
        sys.exit("gds_readback: %s holds no macro with a size and pins" % path)
    return macro, size, pins


def connected_ports(path, names):
    """The port bits that an instance of the netlist connects."""
    body = []
    header = False
    for line in open(path):
        if re.match(r"\s*module\b", line):
            header = True
        if header:
            # the module's port list, up to its closing parenthesis
            header = ");" not in line
            continue
        if not re.match(r"\s*(input|output|inout|wire)\b", line):
            body.append(line)
    text = "".join(body)
    # every net name that the body names, cell pins (after a dot) and escaped names aside
    used = set(re.findall(r"(?<![\w$.\\\[])([A-Za-z_][\w$]*(?:\[\d+\])?)", text))
    return {name for name in names if name in used or name.split("[")[0] in used}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("lyt")
    parser.add_argument("netlist")
    parser.add_argument("--black-box", action="append", default=[])
    arguments = parser.parse_args()

    layers = layer_map(arguments.lyt)
    macro, size, pins = read_lef(arguments.lef)
    connected = connected_ports(arguments.netlist, pins)
    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    failures = 0

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        print("FAIL top: top cells %s, the LEF's macro is %s" % (tops, macro))
        sys.exit(1)
    top = layout.cell(macro)
    box = top.bbox().to_dtype(dbu)
    outline = (box.left, box.bottom, box.right, box.top)
    wanted = (0.0, 0.0) + size
    if max(abs(a - b) for a, b in zip(outline, wanted)) > dbu:
        print("FAIL outline: %.3f %.3f %.3f %.3f um against the LEF's %.3f x %.3f um" % (outline + size))
        failures += 1
    else:
        print("PASS outline %.3f x %.3f um" % size)

    # labels of the top cell, by label layer
    labels = {}
    for name, (layer, datatype) in layers.items():
        if not name.endswith(".LABEL"):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append(
                (name[:-len(".LABEL")], text.trans.disp.x * dbu, text.trans.disp.y * dbu))

    unread = []
    missing = []
    uncovered = []
    for pin, facts in sorted(pins.items()):
        shapes = facts["shapes"]
        if not shapes:
            missing.append("%s has no shape in the LEF" % pin)
            continue
        found = False
        for layer, x, y in labels.get(pin, []):
            for shape_layer, (x1, y1, x2, y2) in shapes:
                if shape_layer == layer and x1 - dbu <= x <= x2 + dbu and y1 - dbu <= y <= y2 + dbu:
                    found = True
        if not found:
            missing.append(pin)
        for layer, (x1, y1, x2, y2) in shapes:
            if layer not in layers:
                sys.exit("gds_readback: layer %s of pin %s is not in %s" % (layer, pin, arguments.lyt))
            index = layout.find_layer(*layers[layer])
            box = db.DBox(x1, y1, x2, y2).to_itype(dbu)
            under = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, box))
            if not (db.Region(box) - under).is_empty():
                if facts["use"] in ("POWER", "GROUND") or pin in connected:
                    uncovered.append("%s on %s" % (pin, layer))
                elif pin not in unread:
                    unread.append(pin)
    supplies = sum(1 for facts in pins.values() if facts["use"] in ("POWER", "GROUND"))
    if missing:
        print("FAIL labels: %d of %d LEF pins without a label of their name inside their shape: %s"
              % (len(missing), len(pins), " ".join(missing[:8])))
        failures += 1
    else:
        print("PASS labels: %d LEF pins (%d supplies) labelled inside their shapes" % (len(pins), supplies))
    if uncovered:
        print("FAIL metal: %d pin shapes without metal under them: %s" % (len(uncovered), " ".join(uncovered[:8])))
        failures += 1
    else:
        print("PASS metal under every shape of the %d pins that the netlist connects" % len(connected))
    if unread:
        print("NOTE %d inputs that the netlist leaves unconnected have only their pin shape: %s"
              % (len(unread), " ".join(unread)))

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty != sorted(arguments.black_box):
        print("FAIL black boxes: cells without shapes %s, expected %s" % (empty, sorted(arguments.black_box)))
        failures += 1
    else:
        print("PASS black boxes: %s have no layout, as expected" % " ".join(empty))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
