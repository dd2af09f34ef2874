#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# base_digest.py  -  digest of a frozen base layout, and its check
# ---------------------------------------------------------------------------
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

SECTIONS  = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
WIRING    = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRE_KEYS = {"SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE", "RECT", "VIRTUAL", "POLYGON", "VIA"}
PHYSICAL  = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\w*)_ASAP7_75t_\w+$")
FLAVOR    = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
UNIT      = re.compile(r"^(u_\w+)[./]")
SHOWN     = 5

# Parts in the order that the digest and the check give them
PARTS = (
    ("components",  "cells",    "name, master, place and orientation of every component"),
    ("pins",        "pins",     "every pin statement"),
    ("connections", "nets",     "pins on every regular net and its other attributes"),
    ("nets",        "segments", "routed shapes and vias of every regular net"),
    ("specialnets", "segments", "every special net, its connections and shapes"),
    ("floorplan",   "lines",    "die, rows, tracks, via definitions, regions and blockages"),
)


class Unreadable(Exception):
    pass


# ===========================================================================
# DEF reading
# ===========================================================================


def sha(lines):
    digest = hashlib.sha256()
    for text in lines:
        digest.update(text.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def sections(path):
    """Statements of each section as token lists, and the lines outside them."""
    found = {name: [] for name in SECTIONS}
    outside = []
    current = None
    tokens = []
    opener = re.compile(r"^(%s) \d+ ;" % "|".join(SECTIONS))
    with open(path) as handle:
        for text in handle:
            if current is None:
                started = opener.match(text)
                if started:
                    current = started.group(1)
                elif text.strip() and not text.startswith("#"):
                    outside.append(" ".join(text.split()))
                continue
            if text.startswith(f"END {current}"):
                if tokens:
                    raise Unreadable(f"{path}: {current} ends inside a statement")
                current = None
                continue
            tokens.extend(text.split())
            if tokens and tokens[-1].endswith(";"):
                found[current].append(tokens)
                tokens = []
    if current is not None:
        raise Unreadable(f"{path}: no END {current}")
    if not found["COMPONENTS"]:
        raise Unreadable(f"{path}: no components")
    return found, outside


def component_line(tokens):
    name, master = tokens[1], tokens[2]
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
            return f"{name} {master} {tokens[index + 2]} {tokens[index + 3]} {tokens[index + 5].rstrip(';')}"
    return f"{name} {master} unplaced"


def component_group(name, master):
    if name.startswith("spare_"):
        return "(spare)"
    if PHYSICAL.match(master):
        return "(tap)" if master.startswith("TAPCELL") else "(fill)"
    if not FLAVOR.search(master):
        return "(macro)"
    found = UNIT.match(name.replace("\\", ""))
    return found.group(1) if found else "(top)"


def split_net(tokens):
    """Connections and attributes of a net, and its wire segments sorted."""
    body = tokens[2:]
    if body and body[-1] == ";":
        body = body[:-1]
    elif body:
        body[-1] = body[-1].rstrip(";")
    rest = []
    segments = []
    wire = None
    index = 0
    while index < len(body):
        token = body[index]
        following = body[index + 1] if index + 1 < len(body) else ""
        if token == "+" and following in WIRING:
            wire = [following]
            segments.append(wire)
            index += 2
            continue
        if wire is not None and token == "NEW":
            wire = [wire[0]]
            segments.append(wire)
            index += 1
            continue
        if token == "+" and following not in WIRE_KEYS:
            wire = None
        (wire if wire is not None else rest).append(token)
        index += 1
    connections = []
    attributes = []
    index = 0
    while index < len(rest):
        if rest[index] == "(":
            end = rest.index(")", index)
            connections.append(" ".join(rest[index + 1:end]))
            index = end + 1
        else:
            attributes.append(rest[index])
            index += 1
    return sorted(connections), attributes, sorted(" ".join(segment) for segment in segments)


def digest_def(path):
    found, outside = sections(path)
    parts = {}
    groups = defaultdict(list)

    cells = sorted(component_line(tokens) for tokens in found["COMPONENTS"])
    for text in cells:
        name, master = text.split()[:2]
        groups[component_group(name, master)].append(text)
    parts["components"] = (len(cells), sha(cells))

    pins = sorted(" ".join(tokens) for tokens in found["PINS"])
    parts["pins"] = (len(pins), sha(pins))

    # Each net is hashed alone, so that one line stands for it in the part's hash
    connected = []
    routed = []
    segment_count = 0
    for tokens in found["NETS"]:
        connections, attributes, segments = split_net(tokens)
        connected.append(f"{tokens[1]} {sha(connections + [' '.join(attributes)])}")
        routed.append(f"{tokens[1]} {sha(segments)}")
        segment_count += len(segments)
    parts["connections"] = (len(connected), sha(sorted(connected)))
    parts["nets"] = (segment_count, sha(sorted(routed)))

    special = []
    special_segments = 0
    for tokens in found["SPECIALNETS"]:
        connections, attributes, segments = split_net(tokens)
        special.append(f"{tokens[1]} {sha(connections + [' '.join(attributes)] + segments)}")
        special_segments += len(segments)
    parts["specialnets"] = (special_segments, sha(sorted(special)))

    floorplan = [text for text in outside if not text.startswith(("VERSION", "END DESIGN"))]
    parts["floorplan"] = (len(floorplan), sha(floorplan))

    group_lines = {group: (len(lines), sha(lines)[:16]) for group, lines in sorted(groups.items())}
    design = next((text.split()[1] for text in outside if text.startswith("DESIGN ")), "?")
    return design, parts, group_lines, cells


# ===========================================================================
# Digest file
# ===========================================================================


def write(arguments):
    design, parts, groups, cells = digest_def(arguments.def_file)
    name = arguments.out.name
    # The strip's digests carry no outline or memory line; the 2:1
    # derivative's carries its outline, the 256x32 derivative's its memory.
    derivative = arguments.outline != "strip"
    memory = arguments.memory != "256x64"
    title = f"frozen base layout of the {arguments.grade} MHz grade"
    if derivative:
        title = f"frozen base layout of the {arguments.grade} MHz grade's {arguments.outline} derivative"
    if memory:
        title = f"frozen base layout of the {arguments.grade} MHz grade's {arguments.memory} derivative"
    lines = [
        "# " + "=" * 75,
        f"# {name}  -  {title}",
        "# " + "=" * 75,
        "# Generated by scripts/base_digest.py (make base-digest) from the base's final",
        "# DEF; make base-digest-check compares a rebuilt base with it.",
        "",
        f"design       {design}",
        f"grade        {arguments.grade}",
    ]
    if derivative:
        lines.append(f"outline      {arguments.outline}")
    if memory:
        lines.append(f"memory       {arguments.memory}")
    for part, unit, title in PARTS:
        count, value = parts[part]
        lines.append(f"{part:<12} {count:>8} {unit:<8} {value}")
    lines.append("")
    lines.append("# Components by unit or kind, for the check's account of a difference")
    for group, (count, value) in groups.items():
        lines.append(f"group        {count:>8} {group:<24} {value}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"base digest: {arguments.out} written from {arguments.def_file}")
    if arguments.cells:
        with gzip.open(arguments.cells, "wt") as handle:
            handle.write("\n".join(cells) + "\n")
        print(f"base digest: {len(cells)} component lines in {arguments.cells}")


def read_digest(path):
    parts = {}
    groups = {}
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        fields = text.split()
        if not fields or fields[0].startswith("#") or fields[0] in ("design", "grade", "outline", "memory"):
            continue
        if fields[0] == "group" and len(fields) == 4:
            groups[fields[2]] = (int(fields[1]), fields[3])
        elif fields[0] in dict((part, 1) for part, unit, title in PARTS) and len(fields) == 4:
            parts[fields[0]] = (int(fields[1]), fields[3])
        else:
            raise Unreadable(f"{path} line {number}: unparsed '{text}'")
    absent = [part for part, unit, title in PARTS if part not in parts]
    if absent:
        raise Unreadable(f"{path}: no line for {', '.join(absent)}")
    return parts, groups


def check(arguments):
    if not arguments.digest.is_file():
        print(f"FAIL: base digest: no digest {arguments.digest}; the base of this grade is not frozen "
              f"(make base-digest records it)")
        sys.exit(1)
    expected, expected_groups = read_digest(arguments.digest)
    design, parts, groups, cells = digest_def(arguments.def_file)
    print(f"base digest: {arguments.def_file} against {arguments.digest}")

    differing = []
    for part, unit, title in PARTS:
        count, value = parts[part]
        frozen_count, frozen_value = expected[part]
        if value == frozen_value:
            print(f"  {part:<12} equal    {count} {unit}")
            continue
        differing.append(part)
        print(f"  {part:<12} DIFFERS  {count} {unit}, {frozen_count} frozen ({title})")
        print(f"  {'':<12}          sha256 {value[:16]}, frozen {frozen_value[:16]}")

    if "components" in differing:
        names = sorted(set(groups) | set(expected_groups))
        changed = [group for group in names if groups.get(group) != expected_groups.get(group)]
        listed = ", ".join(f"{group} ({groups.get(group, (0,))[0]} cells, "
                           f"{expected_groups.get(group, (0,))[0]} frozen)" for group in changed[:8])
        print(f"  groups that differ: {len(changed)}, {listed}")
        show_cells(arguments.cells, cells, expected["components"][1])

    if differing:
        print(f"FAIL: base digest: {', '.join(differing)} differ from the frozen base")
        sys.exit(1)
    print("PASS: base digest: the base equals the frozen base")


def show_cells(path, cells, frozen_value):
    """The first differing cells, against the frozen base's component lines."""
    if path is None or not path.is_file():
        print("  the frozen base's component lines are not at hand, so the cells are not named")
        return
    with gzip.open(path, "rt") as handle:
        frozen = handle.read().splitlines()
    if sha(frozen) != frozen_value:
        print(f"  {path} is not the frozen base's component list, so the cells are not named")
        return
    now = {text.split()[0]: text for text in cells}
    before = {text.split()[0]: text for text in frozen}

    # Fill and taps follow every other cell, which tells more
    def order(name):
        master = (now.get(name) or before.get(name)).split()[1]
        return (component_group(name, master) in ("(fill)", "(tap)"), name)

    changed = sorted((name for name in set(now) | set(before) if now.get(name) != before.get(name)), key=order)
    print(f"  cells that differ: {len(changed)}, the first {min(SHOWN, len(changed))} (fill and taps last)")
    for name in changed[:SHOWN]:
        print(f"    now    {now.get(name, name + ' absent')}")
        print(f"    frozen {before.get(name, name + ' absent')}")


# ===========================================================================
# Main
# ===========================================================================


def main():
    parser = argparse.ArgumentParser(description="digest of a frozen base layout, and its check")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the digest of a base's final DEF")
    writer.add_argument("def_file", type=Path, metavar="DEF")
    writer.add_argument("--grade", required=True)
    writer.add_argument("--outline", default="strip", help="strip, or the derivative's outline (2to1)")
    writer.add_argument("--memory", default="256x64", help="256x64, or the derivative's table macros (256x32)")
    writer.add_argument("--out", type=Path, required=True)
    writer.add_argument("--cells", type=Path, help="also write the sorted component lines here (gzip)")
    checker = commands.add_parser("check", help="compare a base's final DEF with a digest")
    checker.add_argument("def_file", type=Path, metavar="DEF")
    checker.add_argument("--digest", type=Path, required=True)
    checker.add_argument("--cells", type=Path, help="the frozen base's component lines, to name differing cells")
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            write(arguments)
        else:
            check(arguments)
    except (OSError, Unreadable) as error:
        print(f"FAIL: base digest: {error}")
        sys.exit(1)


main()
