#!/usr/bin/env python3
# ============================================================================
# power_report.py  -  power report of the final layout
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Targets of each speed grade: SLVT share in %, standard-cell leakage at SS
# and standard-cell power on the workload at SS in mW. The 850 MHz grade keeps
# release 1.1's. The 900 MHz grade may spend flavour up to the specification's
# 35%, and its power bar is release 1.1's 6.23 mW of switching power scaled to
# 900 MHz (6.60 mW) plus the 0.30 mW leakage bar.
GRADE_LIMITS = {
    "850": {"slvt_pct": 3.0,  "leakage_mw": 0.30, "power_mw": 6.5},
    "900": {"slvt_pct": 35.0, "leakage_mw": 0.30, "power_mw": 6.90},
}

# The specification's bar for the spare cells together, in either grade:
# at most 50 uW of standard-cell power on the workload at SS
SPARE_LIMIT_MW = 0.050

# The least share of pins that must get their activity from the dump
COVERAGE_LIMIT_PCT   = 95.0

CORNERS       = ("SS", "TT", "FF")
FLAVORS       = ("R", "L", "SL")
# The macro shapes and count of the build, from the Makefile's settings
# (MACRO_SHAPES, MACRO_COUNT): 14 macros in the strips, 22 in the 256x32
# derivative
MACROS        = tuple(os.environ["MACRO_SHAPES"].split())
MACRO_COUNT   = int(os.environ["MACRO_COUNT"])
PHYSICAL      = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\w*)_ASAP7_75t_\w+$")
FLAVOR        = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
GROUPS        = ("clock_tree", "register", "clock_gate", "other", "spare", "macro", "physical")
DESIGN_GROUPS = ("clock_tree", "register", "clock_gate", "other")
CELL_GROUPS   = DESIGN_GROUPS + ("spare",)
GROUP_TITLES  = {
    "clock_tree": "clock-tree cells",
    "register":   "registers",
    "clock_gate": "clock gates",
    "other":      "other logic",
    "spare":      "spare cells",
    "macro":      "macros",
    "physical":   "physical cells",
}
SLACK_BUCKETS = (("<20", None, 20.0), ("20-50", 20.0, 50.0), ("50-100", 50.0, 100.0), (">100", 100.0, None))
UNGATED_ROWS  = 20

# ============================================================================
# Report lines and failures
# ============================================================================


class Missing(Exception):
    pass


report = []
failures = []


def line(text=""):
    report.append(text)
    print(text)


def fail(text):
    failures.append(text)
    line(f"FAIL {text}")


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing file {path}")
    return path.read_text().splitlines()


def table(path, header):
    rows = []
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != header:
        raise Missing(f"{path}: header is not {' '.join(header)}")
    for number, text in enumerate(lines[1:], start=2):
        fields = text.split("\t")
        if len(fields) != len(header):
            raise Missing(f"{path} line {number}: unparsed line '{text[:80]}'")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise Missing(f"{path}: no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"{where}: '{text}' is not a number")


def mw(watts):
    return watts * 1e3


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


# ============================================================================
# Inputs
# ============================================================================


def simulation(work):
    lines = read_lines(work / "sim.log")
    status = read_lines(work / "sim.status")
    if len(status) != 1 or not status[0].strip().isdigit():
        raise Missing(f"{work / 'sim.status'}: unparsed exit status")
    bench = [text.strip() for text in lines if text.startswith("BENCH ")]
    cycles = [text.split()[2] for text in lines if text.startswith("FIGURE cycles ")]
    if int(status[0]) != 0:
        raise Missing(f"the simulation exited with status {status[0]}")
    if not bench or bench[-1] != "BENCH PASS" or "BENCH FAIL" in bench:
        raise Missing("the simulation does not end with the bench's pass line")
    if len(cycles) != 1:
        raise Missing("the simulation gives no cycle count")
    return int(cycles[0])


def instances(work):
    rows = table(work / "instances.tsv",
                 ["instance", "master", "group", "internal_w", "switching_w", "leakage_w"])
    for index, row in enumerate(rows, start=2):
        if row["group"] not in GROUPS:
            raise Missing(f"instances.tsv line {index}: unknown group {row['group']}")
        if spare(row["instance"]) != (row["group"] == "spare"):
            raise Missing(f"instances.tsv line {index}: {row['instance']} in group {row['group']}")
        for kind in ("internal_w", "switching_w", "leakage_w"):
            row[kind] = number(row[kind], f"instances.tsv line {index}")
    return rows


def spare(name):
    return name.startswith("spare_")


def standard(master):
    return bool(FLAVOR.search(master)) and not PHYSICAL.match(master)


def flavor(master):
    found = FLAVOR.search(master)
    return found.group(1) if found else None


# ============================================================================
# 1. Power on the workload at SS
# ============================================================================


def power_section(work, cells, cycles):
    coverage = {}
    for text in read_lines(work / "coverage.txt"):
        fields = text.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise Missing(f"coverage.txt: unparsed line '{text}'")
        coverage[fields[0]] = int(fields[1])
    if set(coverage) != {"pins", "annotated"} or not coverage["pins"]:
        raise Missing("coverage.txt: no pin counts")
    annotated = share(coverage["annotated"], coverage["pins"])

    origins = Counter()
    masters = defaultdict(Counter)
    for index, text in enumerate(read_lines(work / "unannotated.txt"), start=1):
        fields = text.split()
        if len(fields) != 5:
            raise Missing(f"unannotated.txt line {index}: unparsed line '{text[:80]}'")
        origins[fields[4]] += 1
        masters[fields[4]][fields[1]] += 1

    design = read_lines(work / "design_power.txt")
    if len(design) != 1 or not design[0].startswith("design_w "):
        raise Missing("design_power.txt: unparsed")
    design_total = number(design[0].split()[4], "design_power.txt")

    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in cells:
        total = totals[row["group"]]
        total[0] += 1
        total[1] += row["internal_w"]
        total[2] += row["switching_w"]
        total[3] += row["leakage_w"]
    if totals["macro"][0] != MACRO_COUNT:
        raise Missing(f"found {totals['macro'][0]} macros, expected {MACRO_COUNT}")

    line("The workload run of the bench on the final netlist, with the parasitics of the final layout")
    line(f"and the constraints of mode func, at SS. {cycles} cycles.")
    line()
    line(f"  pins with activity from the dump   {coverage['annotated']} of {coverage['pins']} ({annotated:.2f}%)")
    for origin, count in sorted(origins.items()):
        listed = ", ".join(f"{master} {pins}" for master, pins in masters[origin].most_common(3))
        line(f"  pins without, activity '{origin}'{'':<{max(0, 12 - len(origin))}} {count}: {listed}")
    line()
    line(f"  {'group':<18} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total mW':>10}")
    for group in GROUPS:
        count, internal, switching, leakage = totals[group]
        line(f"  {GROUP_TITLES[group]:<18} {count:>7} {mw(internal):>10.4f} {mw(switching):>10.4f} "
             f"{mw(leakage):>10.4f} {mw(internal + switching + leakage):>10.4f}")
    for title, groups in (("standard cells", CELL_GROUPS), ("without spares", DESIGN_GROUPS)):
        kinds = [sum(totals[group][index] for group in groups) for index in (1, 2, 3)]
        line(f"  {title:<18} {sum(totals[group][0] for group in groups):>7} {mw(kinds[0]):>10.4f} "
             f"{mw(kinds[1]):>10.4f} {mw(kinds[2]):>10.4f} {mw(sum(kinds)):>10.4f}")
    cell_power = sum(sum(totals[group][1:]) for group in CELL_GROUPS)
    design_power = sum(sum(totals[group][1:]) for group in DESIGN_GROUPS)
    everything = sum(sum(totals[group][1:]) for group in GROUPS)
    line(f"  {'all':<18} {len(cells):>7} {'':>10} {'':>10} {'':>10} {mw(everything):>10.4f}")
    line()
    line("Standard cells include the spare cells, which are counted apart in every other row.")

    if annotated < COVERAGE_LIMIT_PCT:
        raise Missing(f"activity from the dump on {annotated:.2f}% of pins, under {COVERAGE_LIMIT_PCT}%")
    physical = sum(totals["physical"][1:])
    if physical != 0.0:
        raise Missing(f"physical cells draw {mw(physical):.6f} mW")
    if abs(everything - design_total) > 1e-3 * design_total:
        raise Missing(f"the instances add up to {mw(everything):.4f} mW, the design to {mw(design_total):.4f} mW")
    return {"cell_power": cell_power, "design_power": design_power, "spare_power": sum(totals["spare"][1:]),
            "spare_leakage": totals["spare"][3], "spare_cells": totals["spare"][0],
            "total_power": everything, "coverage": annotated}


# ============================================================================
# 2. Standard-cell leakage by corner
# ============================================================================


def leakage_section(work, cells):
    leakage = {}
    spares = {}
    for corner in CORNERS:
        rows = table(work / f"leakage_{corner}.tsv", ["instance", "master", "leakage_w"])
        total = 0.0
        count = 0
        spares[corner] = [0, 0.0]
        for index, row in enumerate(rows, start=2):
            value = number(row["leakage_w"], f"leakage_{corner}.tsv line {index}")
            if standard(row["master"]):
                total += value
                count += 1
                if spare(row["instance"]):
                    spares[corner][0] += 1
                    spares[corner][1] += value
        leakage[corner] = (count, total)
    counts = {count for count, total in leakage.values()}
    if len(counts) != 1:
        raise Missing(f"the corners count different standard cells: {sorted(counts)}")

    line("Each corner in a session of its own, with that corner's libraries alone.")
    line()
    line(f"  {'corner':<8} {'cells':>7} {'leakage mW':>12} {'spare cells':>12} {'their mW':>10}")
    for corner in CORNERS:
        count, total = leakage[corner]
        line(f"  {corner:<8} {count:>7} {mw(total):>12.4f} {spares[corner][0]:>12} {mw(spares[corner][1]):>10.4f}")
    found = {f"leakage_{corner}_default": total for corner, (count, total) in leakage.items()}
    found["leakage_TT"] = found["leakage_TT_default"]
    found["leakage_FF"] = found["leakage_FF_default"]
    if cells:
        workload = sum(row["leakage_w"] for row in cells if row["group"] in CELL_GROUPS)
        line()
        line(f"Leakage depends on the cells' input states. The sessions above take the timer's default")
        line(f"states; with the states of the workload (section 1), standard-cell leakage at SS is")
        line(f"{mw(workload):.4f} mW. That figure is the one judged, as the sign-off power counts it.")
        found["leakage_SS"] = workload
    return found


# ============================================================================
# 3. Threshold flavours
# ============================================================================


def flavor_section(cells):
    counts = Counter()
    leakage = defaultdict(float)
    power = defaultdict(float)
    groups = Counter()
    spares = Counter()
    spare_leakage = 0.0
    spare_power = 0.0
    placed = 0
    for row in cells:
        if not standard(row["master"]):
            continue
        kind = flavor(row["master"])
        if row["group"] == "spare":
            spares[kind] += 1
            spare_leakage += row["leakage_w"]
            spare_power += row["internal_w"] + row["switching_w"] + row["leakage_w"]
            continue
        placed += 1
        counts[kind] += 1
        if kind == "SL":
            groups[row["group"]] += 1
        leakage[kind] += row["leakage_w"]
        power[kind] += row["internal_w"] + row["switching_w"] + row["leakage_w"]
    if not placed:
        raise Missing("no placed standard cells")
    other = set(counts) - set(FLAVORS)
    if other:
        raise Missing(f"cells of flavour {' '.join(sorted(other))}")

    slvt = share(counts["SL"], placed)
    line(f"Placed standard cells, physical and spare cells left out: {placed}. Power and leakage on the")
    line("workload at SS, the leakage with the workload's state probabilities. The spare cells follow")
    line("in a row of their own, outside the shares.")
    line()
    line(f"  {'flavour':<8} {'cells':>7} {'share':>8} {'leakage mW':>12} {'power mW':>10}")
    for kind in FLAVORS:
        line(f"  {kind:<8} {counts[kind]:>7} {share(counts[kind], placed):>7.2f}% "
             f"{mw(leakage[kind]):>12.4f} {mw(power[kind]):>10.4f}")
    by_flavor = " ".join(f"{kind} {spares[kind]}" for kind in FLAVORS if spares[kind])
    line(f"  {'spare':<8} {sum(spares.values()):>7} {'':>8} {mw(spare_leakage):>12.4f} {mw(spare_power):>10.4f}"
         f"  ({by_flavor or 'none'})")
    line()
    line("SLVT cells by group: " + ", ".join(f"{GROUP_TITLES[group]} {groups[group]}" for group in DESIGN_GROUPS))
    return {"slvt_share": slvt}


# ============================================================================
# 4. Clock gating
# ============================================================================


def stem(name):
    name = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def gating_section(work, cells):
    registers = table(work / "registers.tsv", ["register", "master", "gate"])
    spare_flops = [row for row in registers if spare(row["register"])]
    registers = [row for row in registers if not spare(row["register"])]
    strays = read_lines(work / "clock_strays.txt")
    power = {row["instance"]: row["internal_w"] + row["switching_w"] + row["leakage_w"]
             for row in cells if row["group"] == "register"}
    if set(power) != {row["register"] for row in registers}:
        raise Missing("the registers of registers.tsv and instances.tsv differ")
    unclocked = [row["register"] for row in registers if row["gate"] == "none"]
    if unclocked:
        raise Missing(f"{len(unclocked)} registers get no clock from the port, first {unclocked[0]}")

    gated = [row for row in registers if row["gate"] != "clk"]
    gates = {row["gate"] for row in gated}
    ungated = defaultdict(lambda: [0, 0, 0.0])
    for row in registers:
        if row["gate"] == "clk":
            group = ungated[stem(row["register"])]
            group[0] += 1
            group[1] += "DFFE" in row["register"]
            group[2] += power[row["register"]]
    gated_share = share(len(gated), len(registers))

    line("Each register's clock pin traced back through buffers and inverters to a clock gate or")
    line("to the clock port.")
    line()
    line(f"  registers                      {len(registers)}")
    line(f"  behind a clock gate            {len(gated)} ({gated_share:.2f}%), {len(gates)} gates")
    line(f"  on the ungated clock           {len(registers) - len(gated)}, "
         f"{mw(sum(group[2] for group in ungated.values())):.4f} mW")
    line(f"  spare flops, not counted above {len(spare_flops)}, "
         f"{sum(row['gate'] == 'clk' for row in spare_flops)} on the ungated clock")
    line(f"  clock pins of other cells      {len(strays)}")
    for text in strays:
        line(f"    {text}")
    line()
    line(f"Ungated register groups by power, the {min(UNGATED_ROWS, len(ungated))} highest of {len(ungated)}.")
    line("Registers with an enable were synthesized as enable flip-flops.")
    line()
    line(f"  {'register stem':<40} {'count':>6} {'enable':>7} {'power mW':>10}")
    ranked = sorted(ungated.items(), key=lambda item: -item[1][2])
    for name, (count, enabled, watts) in ranked[:UNGATED_ROWS]:
        line(f"  {name:<40} {count:>6} {enabled:>7} {mw(watts):>10.4f}")
    rest = ranked[UNGATED_ROWS:]
    if rest:
        line(f"  {f'{len(rest)} more groups':<40} {sum(group[0] for name, group in rest):>6} "
             f"{sum(group[1] for name, group in rest):>7} {mw(sum(group[2] for name, group in rest)):>10.4f}")
    return {"gated_share": gated_share}


# ============================================================================
# 5. SLVT cells by stage of origin
# ============================================================================

DECLARATION = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|reg|assign|supply0|supply1)\b")
INSTANCE    = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def netlist_cells(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing file {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for statement in text.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise Missing(f"{path}: unparsed statement '{' '.join(statement.split())[:80]}'")
        cells[found.group(2).replace("\\", "")] = found.group(1)
    if not cells:
        raise Missing(f"{path}: no cells")
    return cells


def bucket(slack):
    if slack is None:
        return "unconstrained"
    for name, low, high in SLACK_BUCKETS:
        if (low is None or slack >= low) and (high is None or slack < high):
            return name
    raise Missing(f"slack {slack} falls in no bucket")


def origin_section(work, cells, stages):
    netlists = [(name, netlist_cells(path)) for name, path in stages]
    final = netlists[-1][1]
    layout = {row["instance"]: row["master"] for row in cells if standard(row["master"])}
    slvt = sorted(name for name, master in layout.items() if flavor(master) == "SL")
    if {name for name, master in final.items() if master.endswith("_SL")} != set(slvt):
        raise Missing(f"the SLVT cells of {stages[-1][1]} and of the final DEF differ")

    slacks = {}
    for index, row in enumerate(table(work / "slack.tsv", ["instance", "master", "slack_ps"]), start=2):
        value = row["slack_ps"]
        slacks[row["instance"]] = None if value == "none" else number(value, f"slack.tsv line {index}")
    if set(slacks) != set(slvt):
        raise Missing("slack.tsv does not hold exactly the SLVT cells of the final DEF")

    # The earliest stage from which the cell is SLVT in every later netlist
    first = {}
    for name in slvt:
        start = len(netlists) - 1
        while start > 0:
            master = netlists[start - 1][1].get(name)
            if master is None or not master.endswith("_SL"):
                break
            start -= 1
        first[name] = start

    line("Each SLVT cell of the final layout by the first stage from which its instance is SLVT in")
    line("every later netlist, with the worst setup slack at SS on its pins in the final layout in ps")
    line("(none: no path through the cell is timed in mode func). A stage's own count is that of its")
    line("netlist.")
    line()
    header = "".join(f"{name:>8}" for name, low, high in SLACK_BUCKETS)
    line(f"  {'stage':<28} {'SLVT in':>8} {'came in':>8}{header}{'none':>6}")
    for index, (name, netlist) in enumerate(netlists):
        arrived = [cell for cell in slvt if first[cell] == index]
        spread = Counter(bucket(slacks[cell]) for cell in arrived)
        row = "".join(f"{spread[bucket_name]:>8}" for bucket_name, low, high in SLACK_BUCKETS)
        present = sum(1 for master in netlist.values() if master.endswith("_SL"))
        line(f"  {name:<28} {present:>8} {len(arrived):>8}{row}{spread['unconstrained']:>6}")
    line(f"  {'final layout':<28} {len(slvt):>8}")
    line()
    line("Cell types that came in at each stage, top five:")
    line()
    for index, (name, netlist) in enumerate(netlists):
        types = Counter(layout[cell] for cell in slvt if first[cell] == index)
        listed = ", ".join(f"{master} {count}" for master, count in types.most_common(5)) or "none"
        line(f"  {name:<28} {listed}")
    return {}


# ============================================================================
# 6. Figures and verdict
# ============================================================================


def verdicts(found):
    line()
    line("== 6. Figures and verdict")
    line()
    names = [
        ("std_cell_power_ss_mw", "cell_power", mw, "{:.3f}"),
        ("std_cell_power_ss_without_spares_mw", "design_power", mw, "{:.3f}"),
        ("spare_power_ss_mw", "spare_power", mw, "{:.4f}"),
        ("spare_leakage_ss_mw", "spare_leakage", mw, "{:.4f}"),
        ("spare_cells", "spare_cells", int, "{}"),
        ("std_cell_leakage_ss_mw", "leakage_SS", mw, "{:.4f}"),
        ("std_cell_leakage_ss_default_states_mw", "leakage_SS_default", mw, "{:.4f}"),
        ("std_cell_leakage_tt_mw", "leakage_TT", mw, "{:.4f}"),
        ("std_cell_leakage_ff_mw", "leakage_FF", mw, "{:.4f}"),
        ("slvt_share_pct", "slvt_share", float, "{:.2f}"),
        ("gated_register_share_pct", "gated_share", float, "{:.2f}"),
        ("power_mw", "total_power", mw, "{:.3f}"),
    ]
    for figure, key, scale, form in names:
        if key in found:
            line(f"FIGURE {figure} {form.format(scale(found[key]))}")
        else:
            line(f"FIGURE {figure} missing")
    line()
    targets = [
        ("SLVT share", "slvt_share", float, "%", LIMITS["slvt_pct"], "{:.2f}"),
        ("standard-cell leakage at SS, workload states", "leakage_SS", mw, " mW", LIMITS["leakage_mw"], "{:.4f}"),
        ("standard-cell power on the workload at SS", "cell_power", mw, " mW", LIMITS["power_mw"], "{:.3f}"),
        ("spare-cell power on the workload at SS", "spare_power", mw, " mW", SPARE_LIMIT_MW, "{:.4f}"),
    ]
    missed = 0
    for title, key, scale, unit, limit, form in targets:
        if key not in found:
            fail(f"{title}: not measured")
            missed += 1
            continue
        value = scale(found[key])
        if value <= limit:
            line(f"PASS {title} {form.format(value)}{unit} is within {limit}{unit}")
        else:
            fail(f"{title} {form.format(value)}{unit} is above {limit}{unit}")
            missed += 1
    return missed, len(targets)


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="power report of the final layout")
    parser.add_argument("--grade", required=True, choices=sorted(GRADE_LIMITS), help="speed grade, which sets the targets")
    parser.add_argument("--work", required=True, type=Path, help="folder of the session outputs")
    parser.add_argument("--stages", required=True, metavar="NAME=NETLIST;...",
                        help="netlist of each stage in flow order, the final layout last")
    parser.add_argument("--report", required=True, type=Path)
    arguments = parser.parse_args()
    global LIMITS
    LIMITS = GRADE_LIMITS[arguments.grade]
    line(f"speed grade {arguments.grade} MHz")
    stages = [tuple(part.strip() for part in item.split("=", 1)) for item in arguments.stages.split(";")]
    if len(stages) < 2 or any(len(item) != 2 or not all(item) for item in stages):
        sys.exit("FAIL: power report: --stages needs NAME=NETLIST for every stage")

    found = {}
    missing = []

    def section(title, work):
        line()
        line(f"== {title}")
        line()
        try:
            found.update(work())
        except Missing as reason:
            missing.append(title)
            line(f"MISSING {reason}")
            fail(f"section {title}: {reason}")
        except Exception as error:
            missing.append(title)
            line(f"MISSING the section stopped on {type(error).__name__}: {error}")
            fail(f"section {title}: stopped on {type(error).__name__}: {error}")

    cells = []
    cycles = 0

    def load():
        nonlocal cells, cycles
        cycles = simulation(arguments.work)
        cells = instances(arguments.work)
        line(f"Bench workload passed, {cycles} cycles; {len(cells)} instances in the final layout.")
        return {}

    section("0. Simulation and layout", load)
    if cells:
        section("1. Power on the workload at SS", lambda: power_section(arguments.work, cells, cycles))
    else:
        missing.append("1. Power on the workload at SS")
        fail("section 1. Power on the workload at SS: no instance data")
    section("2. Standard-cell leakage by corner",
            lambda: leakage_section(arguments.work, cells))
    for title, work in (("3. Threshold flavours", lambda: flavor_section(cells)),
                        ("4. Clock gating", lambda: gating_section(arguments.work, cells)),
                        ("5. SLVT cells by stage of origin", lambda: origin_section(arguments.work, cells, stages))):
        if cells:
            section(title, work)
        else:
            missing.append(title)
            fail(f"section {title}: no instance data")

    missed, targets = verdicts(found)
    line()
    if missing or missed:
        line(f"power report: FAIL, {missed} of {targets} targets missed, {len(missing)} sections missing")
    else:
        line("power report: PASS")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(report) + "\n")
    sys.exit(1 if missing or missed else 0)


main()
