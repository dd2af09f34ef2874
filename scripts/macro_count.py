#!/usr/bin/env python3
# ============================================================================
# macro_count.py  -  the macros of a final layout against the build's set
# ============================================================================
# Counts every instance of the final DEF and of the final netlist whose
# master is not one of the kit's standard cells, by master, and fails unless
# the counts equal the expected ones: 8 fakeram_256x64 and 6
# fakeregfile_64x64 in the strips and the 2:1 derivative, 16 fakeram7_256x32
# and 6 fakeregfile_64x64 in the 256x32 derivative, and no macro of any
# other shape (the withdrawn 256x128 included).
#
#   python3 scripts/macro_count.py DEF NETLIST --expect fakeram7_256x32=16 \
#       --expect fakeregfile_64x64=6
#
# A file that cannot be read, or that holds no component section or no
# instance, fails.

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The kit's standard cells, physical cells included
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# An instance line of the netlist: master, then the (escaped) name and "("
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "logic"}


class Unreadable(Exception):
    pass


def def_masters(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    masters = Counter()
    listed = 0
    for line in section.group(2).splitlines():
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            listed += 1
            masters[match.group(2)] += 1
    if listed != int(section.group(1)) or not listed:
        raise Unreadable(f"{path} lists {listed} components against its count of {section.group(1)}")
    return masters


def netlist_masters(path):
    masters = Counter()
    instances = 0
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            instances += 1
            masters[match.group(1)] += 1
    if not instances:
        raise Unreadable(f"{path} holds no instance")
    return masters


def judge(name, masters, expected):
    macros = Counter({master: count for master, count in masters.items() if not STANDARD_CELL.search(master)})
    faults = []
    for master, count in sorted(expected.items()):
        if macros.get(master, 0) != count:
            faults.append(f"{macros.get(master, 0)} x {master}, expected {count}")
    for master, count in sorted(macros.items()):
        if master not in expected:
            faults.append(f"{count} x {master}, a shape outside the set")
    listing = ", ".join(f"{count} x {master}" for master, count in sorted(macros.items())) or "none"
    total = sum(macros.values())
    if faults:
        print(f"FAIL {name}: {total} macros ({listing}): {'; '.join(faults)}")
        return False
    print(f"ok   {name}: {total} macros ({listing})")
    return True


def main():
    parser = argparse.ArgumentParser(description="macros of a final layout against the build's set")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--expect", action="append", required=True, metavar="MASTER=COUNT")
    args = parser.parse_args()

    expected = {}
    for item in args.expect:
        master, _, count = item.partition("=")
        if not master or not count.isdigit():
            print(f"macro set: FAIL, --expect {item} is not MASTER=COUNT")
            sys.exit(1)
        expected[master] = int(count)

    ok = True
    try:
        ok &= judge(f"final layout {args.def_file}", def_masters(args.def_file), expected)
        ok &= judge(f"final netlist {args.netlist}", netlist_masters(args.netlist), expected)
    except (OSError, Unreadable) as error:
        print(f"macro set: FAIL, {error}")
        sys.exit(1)
    total = sum(expected.values())
    print(f"FIGURE macros {total if ok else 'missing'}")
    print(f"macro set: {'PASS' if ok else 'FAIL'}, {total} macros expected")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
