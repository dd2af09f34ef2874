#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_share.py  -  SLVT share of placed standard cells
# ---------------------------------------------------------------------------
import re
import sys

LIMIT_PERCENT = 35.0
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\w*)_ASAP7_75t_\w+$")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL: no COMPONENTS section in {path}")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py DESIGN.def")
    placed = [(name, master) for name, master in components(sys.argv[1])
              if FLAVOR.search(master) and not PHYSICAL.match(master)]

    # Spare cells are known by name and counted apart
    cells = [master for name, master in placed if not name.startswith("spare_")]
    spares = len(placed) - len(cells)
    if not cells:
        sys.exit("FAIL: no standard cells found")

    # count by flavor
    counts = {}
    for master in cells:
        flavor = FLAVOR.search(master).group(1)
        counts[flavor] = counts.get(flavor, 0) + 1
    share = 100.0 * counts.get("SL", 0) / len(cells)
    print(f"cells {len(cells)}  " + "  ".join(f"{key} {value}" for key, value in sorted(counts.items()))
          + f"  spare cells {spares}, outside the share")
    print(f"FIGURE spare_cells {spares}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > LIMIT_PERCENT:
        print(f"FAIL: SLVT share {share:.2f}% is above {LIMIT_PERCENT}%")
        sys.exit(1)
    print(f"PASS: SLVT share {share:.2f}% is within {LIMIT_PERCENT}%")


main()
