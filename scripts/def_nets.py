#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_nets.py  -  routed entries of named nets spliced into a DEF
# ----------------------------------------------------------------------------
"""Writes TARGET with the NETS entries of the nets named in LIST (one a line)
taken from ROUTED, every other line as it is. Each named net must be found
once in both files, with the same pins, and routed in ROUTED. The other
nets of ROUTED, which the routing session held as special nets, are not
read. The supply pins move to the end of the PINS section."""

import argparse
import re
import sys


def net_entries(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    body = text.index("\n", start + 1) + 1
    end = text.index("\nEND NETS", start)
    entries = {}
    spans = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)[ \t]*$", text[body:end], re.S | re.M):
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if name in entries:
            sys.exit(f"def_nets: net {name} appears twice in {path}")
        entries[name] = match.group(0)
        spans[name] = (body + match.start(), body + match.end())
    return text, entries, spans


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target")
    parser.add_argument("routed")
    parser.add_argument("names")
    parser.add_argument("output")
    args = parser.parse_args()

    wanted = [line.strip() for line in open(args.names) if line.strip()]
    text, target, spans = net_entries(args.target)
    _, routed, _ = net_entries(args.routed)
    for name in wanted:
        for path, entries in ((args.target, target), (args.routed, routed)):
            if name not in entries:
                sys.exit(f"def_nets: net {name} is not in {path}")
        if "ROUTED" not in routed[name]:
            sys.exit(f"def_nets: net {name} has no wiring in {args.routed}")
        if pins(target[name]) != pins(routed[name]):
            sys.exit(f"def_nets: net {name} has other pins in {args.routed}")

    # From the end, so that the spans before stay valid
    for name in sorted(wanted, key=lambda name: spans[name][0], reverse=True):
        first, last = spans[name]
        text = text[:first] + routed[name] + text[last:]

    # The DEF writer puts the supply pins first, and the reader makes the
    # pins in the order of the file; the base's database has them last, and
    # so does its abstract. Moved to the end, they keep that order.
    start = text.index("\nPINS ")
    body = text.index("\n", start + 1) + 1
    end = text.index("\nEND PINS", start)
    entries = re.findall(r"^\s*- \S+.*?;[ \t]*\n", text[body:end + 1], re.S | re.M)
    if "".join(entries) != text[body:end + 1]:
        sys.exit(f"def_nets: the PINS section of {args.target} was not read in full")
    supply = [entry for entry in entries if re.search(r"\+ USE (POWER|GROUND)", entry)]
    signal = [entry for entry in entries if entry not in supply]
    text = text[:body] + "".join(signal + supply) + text[end + 1:]

    with open(args.output, "w") as out:
        out.write(text)
    print(f"def_nets: {len(wanted)} routed nets spliced into {args.output}")


if __name__ == "__main__":
    main()
