#!/usr/bin/env python3
"""Writes the pin order of each edge of the routed block as reStructuredText tables."""

import argparse
import os
import re
import sys

DESIGN = "queue_manager"
EDGES = [("west", "from the bottom"), ("east", "from the bottom"), ("south", "from the left"),
         ("north", "from the left")]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
# the pins stage prints positions to 1 nm, the DEF's resolution
TOLERANCE_UM = 0.0015


class Unreadable(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def orient(name, x, y):
    """A pin shape's corner after the DEF orientation of its placement."""
    turns = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
             "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}
    if name not in turns:
        raise Unreadable(f"unknown orientation {name}")
    return turns[name]


def read_def(path):
    """Every signal pin of the layout with its edge, direction, layer and centre along the edge."""
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path} has no units, rectangular die or pins")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"{path} announces {section.group(1)} pins and holds {len(entries)}")
    pins = {}
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or direction.group(1) not in DIRECTIONS or len(shapes) != 1 or not place:
            raise Unreadable(f"{path}: pin {name} lacks a direction, a placement or its one shape")
        layer, *corners = shapes[0]
        corners = [int(value) for value in corners]
        turned = [orient(place.group(3), corners[0], corners[1]), orient(place.group(3), corners[2], corners[3])]
        xs = sorted(int(place.group(1)) + point[0] for point in turned)
        ys = sorted(int(place.group(2)) + point[1] for point in turned)
        if xs[0] == x0:
            edge, along = "west", (ys[0] + ys[1]) / 2 - y0
        elif xs[1] == x1:
            edge, along = "east", (ys[0] + ys[1]) / 2 - y0
        elif ys[0] == y0:
            edge, along = "south", (xs[0] + xs[1]) / 2 - x0
        elif ys[1] == y1:
            edge, along = "north", (xs[0] + xs[1]) / 2 - x0
        else:
            raise Unreadable(f"{path}: pin {name} is on no edge of the die")
        pins[name] = {"edge": edge, "direction": DIRECTIONS[direction.group(1)], "layer": layer,
                      "position": along / scale}
    if not pins:
        raise Unreadable(f"{path} has no signal pin")
    return pins


def read_order(path):
    """Edge and position of each pin as the pins stage placed them."""
    order = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) not in (3, 4) or fields[0] not in dict(EDGES):
            raise Unreadable(f"{path}:{number}: not an edge, position and pin: {line}")
        try:
            order[fields[-1]] = (fields[0], float(fields[1]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: no position: {line}")
    return order


def compare(pins, order):
    """Pins that the routed layout has elsewhere than the pins stage put them."""
    moved = []
    for name in sorted(set(pins) | set(order)):
        if name not in pins or name not in order:
            moved.append(f"{name} is {'missing from the layout' if name not in pins else 'not in the pins stage'}")
            continue
        edge, position = order[name]
        if pins[name]["edge"] != edge or abs(pins[name]["position"] - position) > TOLERANCE_UM:
            moved.append(f"{name} is on the {pins[name]['edge']} edge at {pins[name]['position']:.3f} um, "
                         f"the pins stage put it on the {edge} edge at {position:.3f} um")
    return moved


def table(edge, along, pins):
    rows = [("pin", "direction", "layer", "position (um)")]
    for name, pin in sorted(pins.items(), key=lambda item: (item[1]["position"], item[0])):
        rows.append((f"``{name}``", pin["direction"], pin["layer"], f"{pin['position']:.3f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.ljust(width) for cell, width in zip(row[:3], widths)] + [row[3].rjust(widths[3])]
        return "   " + "  ".join(cells)

    text = [f".. table:: {edge.capitalize()} edge, {len(pins)} pins, positions {along}", "", rule, line(rows[0]), rule]
    text += [line(row) for row in rows[1:]]
    text += [rule, ""]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--run", required=True, help="name of the run, such as r09")
    parser.add_argument("--out", default="doc/pin_order.rst")
    args = parser.parse_args()

    layout = os.path.join("final", f"{DESIGN}.def")
    stage = os.path.join("pins", "pin_order.txt")
    try:
        pins = read_def(os.path.join(args.build, layout))
        order = read_order(os.path.join(args.build, stage))
    except Unreadable as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1
    moved = compare(pins, order)
    if moved:
        print("pin table: the routed layout differs from the pins stage:", file=sys.stderr)
        print("\n".join(moved[:20]), file=sys.stderr)
        return 1

    text = [f".. Generated by scripts/pin_table.py from {layout} of run {args.run}, whose pins are where "
            f"{stage} of the pins stage puts them.", ""]
    for edge, along in EDGES:
        found = {name: pin for name, pin in pins.items() if pin["edge"] == edge}
        if not found:
            print(f"pin table: no pin on the {edge} edge", file=sys.stderr)
            return 1
        text += table(edge, along, found)
    with open(args.out + ".new", "w") as file:
        file.write("\n".join(text).rstrip() + "\n")
    os.replace(args.out + ".new", args.out)
    counts = ", ".join(f"{edge} {sum(pin['edge'] == edge for pin in pins.values())}" for edge, _ in EDGES)
    print(f"pin table: {args.out}, {len(pins)} signal pins ({counts}), as the pins stage placed them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
