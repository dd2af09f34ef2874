#!/usr/bin/env python3
# ============================================================================
# pin_table.py  -  pin tables of an abstract for the integration notes
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

from compare_pins import GRID_PER_UM, Unreadable, read_lef

EDGES     = ("north", "south", "west", "east")
DIRECTION = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
# Coordinate along each edge, its low end and its high end
ALONG     = {"north": ("x", "west", "east"), "south": ("x", "west", "east"),
             "west": ("y", "south", "north"), "east": ("y", "south", "north")}
BIT       = re.compile(r"^(.*)\[(\d+)\]$")
SUPPLY    = {"POWER", "GROUND"}


class Fault(Exception):
    pass


def microns(value):
    return f"{value / GRID_PER_UM:.3f}"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def bounds(shapes):
    xs = [value for _, _, numbers in shapes for value in numbers[0::2]]
    ys = [value for _, _, numbers in shapes for value in numbers[1::2]]
    return min(xs), min(ys), max(xs), max(ys)


# ============================================================================
# Signal pins
# ============================================================================

def edge_of(name, pin, size):
    width, height = size
    x0, y0, x1, y1 = bounds(pin["shapes"])
    touching = [edge for edge, touches in (("north", y1 == height), ("south", y0 == 0),
                                           ("west", x0 == 0), ("east", x1 == width)) if touches]
    if len(touching) != 1:
        raise Fault(f"pin {name} touches {len(touching)} die edges")
    return touching[0]


def position(pin, edge):
    x0, y0, x1, y1 = bounds(pin["shapes"])
    return (x0 + x1) / 2 if ALONG[edge][0] == "x" else (y0 + y1) / 2


def ports(macro):
    grouped = defaultdict(list)
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY:
            continue
        match = BIT.match(name)
        port, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped[port].append((bit, name, pin))

    rows = []
    for port, bits in grouped.items():
        if len(bits) > 1 and any(bit is None for bit, _, _ in bits):
            raise Fault(f"port {port} has both a bare pin and bits")
        edges = {edge_of(name, pin, macro["size"]) for _, name, pin in bits}
        if len(edges) != 1:
            raise Fault(f"port {port} is on the edges {', '.join(sorted(edges))}")
        edge = edges.pop()
        directions = {pin["direction"] for _, _, pin in bits}
        if len(directions) != 1:
            raise Fault(f"port {port} has the directions {', '.join(sorted(directions))}")
        layers = Counter(layer for _, _, pin in bits for layer in {shape[0] for shape in pin["shapes"]})
        places = sorted((position(pin, edge), bit) for bit, _, pin in bits)
        axis, low_end, high_end = ALONG[edge]
        indices = [bit for bit, _, _ in bits if bit is not None]

        title = f"``{port}[{max(indices)}:{min(indices)}]``" if indices else f"``{port}``"
        if len(layers) == 1:
            layer_text = next(iter(layers))
        else:
            layer_text = ", ".join(f"{layer} ({layers[layer]})" for layer in sorted(layers, key=natural))
        if len(places) == 1:
            span = f"{axis} {microns(places[0][0])}"
        else:
            span = f"{axis} {microns(places[0][0])} to {microns(places[-1][0])}"
        if not indices:
            order = ""
        else:
            along = [bit for _, bit in places]
            if along == sorted(along):
                order = f"bit {along[0]} at the {low_end} end, in order"
            elif along == sorted(along, reverse=True):
                order = f"bit {along[-1]} at the {high_end} end, in order"
            else:
                order = f"mixed, bit {along[0]} at the {low_end} end"
        direction = DIRECTION.get(directions.pop(), "?")
        rows.append(((EDGES.index(edge), natural(port)),
                     [title, direction, str(len(bits)), edge, layer_text, span, order]))
    return [row for _, row in sorted(rows)]


# ============================================================================
# Supply pins
# ============================================================================

def strap_rows(macro):
    rows = []
    for name, pin in sorted(macro["pins"].items(), key=lambda item: natural(item[0])):
        if pin["use"] not in SUPPLY:
            continue
        by_layer = defaultdict(list)
        for layer, kind, numbers in pin["shapes"]:
            if kind != "RECT":
                raise Fault(f"supply pin {name} has a {kind}")
            by_layer[layer].append(numbers)
        for layer in sorted(by_layer, key=natural):
            rects = sorted(by_layer[layer])
            vertical = all(y1 - y0 >= x1 - x0 for x0, y0, x1, y1 in rects)
            if vertical:
                across = sorted(((x0 + x1) / 2, x1 - x0) for x0, _, x1, _ in rects)
                extent = ("y", min(r[1] for r in rects), max(r[3] for r in rects))
                axis, run = "x", "north-south"
            else:
                across = sorted(((y0 + y1) / 2, y1 - y0) for _, y0, _, y1 in rects)
                extent = ("x", min(r[0] for r in rects), max(r[2] for r in rects))
                axis, run = "y", "east-west"
            widths = {width for _, width in across}
            steps = {round(b[0] - a[0]) for a, b in zip(across, across[1:])}
            rows.append([f"``{name}``", layer, run, str(len(rects)),
                         microns(widths.pop()) if len(widths) == 1 else "varies",
                         microns(steps.pop()) if len(steps) == 1 else ("\\-" if not steps else "varies"),
                         f"{axis} {microns(across[0][0])} to {microns(across[-1][0])}",
                         f"{extent[0]} {microns(extent[1])} to {microns(extent[2])}"])
    return rows


# ============================================================================
# Tables
# ============================================================================

def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(
        description="Writes the signal and supply pin tables of an abstract in reStructuredText.")
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        _, macro = read_lef(arguments.lef)
        signals = ports(macro)
        supplies = strap_rows(macro)
    except (Unreadable, Fault) as error:
        print(f"pin table: FAIL, {arguments.lef}: {error}")
        return 1
    if not supplies:
        print(f"pin table: FAIL, {arguments.lef} has no supply pins")
        return 1

    pins = sum(int(row[2]) for row in signals)
    text = [f".. Generated by scripts/pin_table.py from {arguments.lef}; do not edit by hand.",
            "",
            ".. signal pins",
            ""]
    text += simple_table(["Port", "Dir", "Pins", "Edge", "Layers (pins)", "Centres (um)", "Bit order"], signals)
    text += ["", ".. supply pins", ""]
    text += simple_table(["Net", "Layer", "Runs", "Shapes", "Width (um)", "Pitch (um)",
                          "Centres (um)", "Extent (um)"], supplies)
    with open(arguments.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print(f"pin table: {arguments.out}, {pins} signal pins in {len(signals)} ports, "
          f"{sum(int(row[3]) for row in supplies)} supply shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
