#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_report.py  -  spare cells of a layout and their reach
# ---------------------------------------------------------------------------
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# The specification wants every logic cell within this distance of the
# centre of a spare gate group
REACH_LIMIT_UM = 20.0

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\w*)_ASAP7_75t_\w+$")
FLAVOR   = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
GATE     = re.compile(r"^spare_(g\d+)_")
FLOP     = re.compile(r"^spare_(config|selector)_flop")
ROTATED  = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


# ===========================================================================
# Inputs
# ===========================================================================


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for text in Path(path).read_text().splitlines():
            fields = text.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif master and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[master] = (float(fields[1]), float(fields[3].rstrip(";")))
    return sizes


def statements(lines):
    """Statements of a DEF section, each as its list of tokens."""
    tokens = []
    for text in lines:
        tokens.extend(text.split())
        if tokens and tokens[-1].endswith(";"):
            yield tokens
            tokens = []
    if tokens:
        raise Unreadable(f"statement without its end: {' '.join(tokens[:6])}")


def components(path):
    units = None
    cells = []
    inside = False
    section = []
    with open(path) as handle:
        for text in handle:
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            section.append(text)
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if not inside:
        raise Unreadable(f"{path}: no COMPONENTS section")
    for tokens in statements(section):
        if tokens[0] != "-" or len(tokens) < 3:
            raise Unreadable(f"{path}: unparsed component '{' '.join(tokens[:6])}'")
        cell = {"name": tokens[1].replace("\\", ""), "master": tokens[2], "place": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                cell["place"] = (x / units, y / units, tokens[index + 5].rstrip(";"))
        cells.append(cell)
    if not cells:
        raise Unreadable(f"{path}: no components")
    return cells


def centre(cell, sizes):
    x, y, orient = cell["place"]
    width, height = sizes[cell["master"]]
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


# ===========================================================================
# Report
# ===========================================================================


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout and their reach")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    report = []
    failures = []

    def line(text=""):
        report.append(text)

    def fail(text):
        failures.append(text)
        line(f"FAIL {text}")

    try:
        sizes = cell_sizes(arguments.lef)
        cells = components(arguments.def_file)
    except (OSError, Unreadable) as error:
        print(f"FAIL: spare report: {error}")
        sys.exit(1)

    spares = [cell for cell in cells if cell["name"].startswith("spare_")]
    logic = [cell for cell in cells if not cell["name"].startswith("spare_")
             and FLAVOR.search(cell["master"]) and not PHYSICAL.match(cell["master"])]
    unsized = sorted({cell["master"] for cell in spares + logic if cell["master"] not in sizes})
    unplaced = [cell["name"] for cell in spares + logic if cell["place"] is None]

    # Groups
    gates = defaultdict(list)
    flops = defaultdict(list)
    loose = []
    for cell in spares:
        found = GATE.match(cell["name"])
        if found:
            gates[found.group(1)].append(cell)
            continue
        found = FLOP.match(cell["name"])
        if found:
            flops[found.group(1)].append(cell)
        else:
            loose.append(cell)

    line(f"Spare cells of {arguments.def_file}")
    line()
    if unsized:
        fail(f"no size in the LEFs for {len(unsized)} masters, first {unsized[0]}")
    if unplaced:
        fail(f"{len(unplaced)} cells are not placed, first {unplaced[0]}")
    if not gates:
        fail("no spare gate groups (no instance named spare_gNN_*)")
    if loose:
        fail(f"{len(loose)} spare cells in no group, first {loose[0]['name']}")
    if failures:
        finish(arguments.report, report, failures)

    centres = {}
    for group, members in sorted(gates.items()):
        points = [centre(cell, sizes) for cell in members]
        centres[group] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    # Nearest group of each logic cell
    nearest = {}
    served = defaultdict(list)
    for cell in logic:
        x, y = centre(cell, sizes)
        group, distance = min(((group, math.hypot(x - gx, y - gy)) for group, (gx, gy) in centres.items()),
                              key=lambda item: item[1])
        nearest[cell["name"]] = (group, distance)
        served[group].append(distance)
    if not nearest:
        fail("no logic cells")
        finish(arguments.report, report, failures)
    farthest = max(nearest, key=lambda name: nearest[name][1])
    reach = nearest[farthest][1]

    # ---------------------------------------------------------------------
    # Types and groups
    # ---------------------------------------------------------------------

    flop_cells = [cell for members in flops.values() for cell in members]
    flop_count = sum(1 for cell in flop_cells if not cell["name"].endswith("_tie"))
    line(f"{len(spares)} spare cells: {sum(len(members) for members in gates.values())} in "
         f"{len(gates)} gate groups with their tie cells, {flop_count} spare flops and "
         f"{len(flop_cells) - flop_count} tie cells of theirs. {len(logic)} logic cells.")
    line()
    line("The following table gives the spare cells by type.")
    line()
    line(f"  {'master':<26} {'cells':>6}")
    for master, count in sorted(Counter(cell["master"] for cell in spares).items()):
        line(f"  {master:<26} {count:>6}")
    line(f"  {'all':<26} {len(spares):>6}")
    line()
    line("The following table gives each gate group with its centre, the logic cells to which it is")
    line("the nearest group and the farthest of them, in um.")
    line()
    line(f"  {'group':<10} {'cells':>6} {'x':>8} {'y':>8} {'served':>7} {'farthest':>9}")
    for group, (x, y) in centres.items():
        distances = served.get(group, [])
        line(f"  {group:<10} {len(gates[group]):>6} {x:>8.2f} {y:>8.2f} {len(distances):>7} "
             f"{max(distances, default=0.0):>9.2f}")
    line()
    line("The spare flops stand in two groups.")
    line()
    line(f"  {'group':<10} {'cells':>6} {'x':>8} {'y':>8}")
    for group, members in sorted(flops.items()):
        points = [centre(cell, sizes) for cell in members]
        line(f"  {group:<10} {len(members):>6} {sum(x for x, y in points) / len(points):>8.2f} "
             f"{sum(y for x, y in points) / len(points):>8.2f}")

    # ---------------------------------------------------------------------
    # Reach and verdict
    # ---------------------------------------------------------------------

    line()
    line(f"Farthest logic cell from its nearest gate group: {farthest} "
         f"({nearest[farthest][0]}, {reach:.2f} um).")
    line()
    line(f"FIGURE spare_cells {len(spares)}")
    line(f"FIGURE spare_gate_groups {len(gates)}")
    line(f"FIGURE spare_flops {flop_count}")
    line(f"FIGURE spare_reach_um {reach:.2f}")
    if reach <= REACH_LIMIT_UM:
        line(f"PASS every logic cell within {REACH_LIMIT_UM} um of a spare group: farthest {reach:.2f} um")
    else:
        far = sum(1 for group, distance in nearest.values() if distance > REACH_LIMIT_UM)
        fail(f"{far} logic cells farther than {REACH_LIMIT_UM} um from every spare group: "
             f"{farthest} {reach:.2f} um from {nearest[farthest][0]}")

    # ---------------------------------------------------------------------
    # Cells
    # ---------------------------------------------------------------------

    line()
    line("Each spare cell with its master and the lower-left corner of its place in um.")
    line()
    for cell in sorted(spares, key=lambda cell: cell["name"]):
        x, y, orient = cell["place"]
        line(f"  {cell['name']:<28} {cell['master']:<22} {x:>9.3f} {y:>8.3f} {orient}")
    finish(arguments.report, report, failures)


def finish(path, report, failures):
    if failures:
        report.append("")
        report.append(f"spare report: FAIL, {len(failures)} failures")
    else:
        report.append("")
        report.append("spare report: PASS")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(report) + "\n")
    for text in report:
        if text.startswith(("FIGURE", "PASS", "FAIL", "Farthest", "spare report")) or "spare cells:" in text:
            print(text)
    sys.exit(1 if failures else 0)


main()
