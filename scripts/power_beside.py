#!/usr/bin/env python3
"""Power of two tops side by side, from the text tables of power_tables.py.

With the cell area tables of power_tables.py --area in both, their areas too.

usage: power_beside.py TABLES TABLES [--rst]
"""

import argparse
import re
import sys
from pathlib import Path

from power_tables import Failure, fail, mw, paragraph, render

# Each part is rounded to 1 uW in the tables, and each area to 0.001 um2
ROUNDING_MW = 0.0005
ROUNDING_UM2 = 0.0005

PARTS = [
    ("own cells", "top's own cells"),
    ("memories' Liberty power", "memories, Liberty"),
    ("memories' allowances", "memories, allowances"),
    ("lanes", "lanes, own runs"),
]
OTHER_GROUPS = {group for _, group in PARTS} | {"total"}
AREA_PARTS = ("own cells", "memories", "lanes")


def table_rows(lines, title, path):
    if title not in lines:
        fail(f"{path} has no table '{title}'")
    start = lines.index(title) + 2
    rows = []
    for line in lines[start:]:
        if not line.strip():
            break
        rows.append(re.split(r"\s{2,}", line.strip()))
    if not rows:
        fail(f"{path}: table '{title}' is empty")
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: '{text}' is no number")


def read_tables(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    match = re.fullmatch(r"Power of (\S+) at TT", lines[0] if lines else "")
    if not match:
        fail(f"{path} is no text table of power_tables.py")
    level = match.group(1)
    source = re.search(r"^From (\S+), sign-off (\w+), on the run (.+?) \(mode ", " ".join(lines[2:8]))
    if not source:
        fail(f"{path} names no sign-off folder and workload run")

    figures = {}
    for row in table_rows(lines, f"Figures of {level} (mW, ns, nJ)", path):
        if len(row) != 2:
            fail(f"{path}: unparsed figure row {row}")
        label, value = row
        key = next((part for part, _ in PARTS if label.startswith(part)), label)
        figures[key] = (label, number(value, path))
    missing = [part for part, _ in PARTS if part not in figures] + \
        [name for name in ("power_mw", "workload_ns") if name not in figures]
    if missing:
        fail(f"{path}: figures lack {', '.join(missing)}")

    groups = {}
    for row in table_rows(lines, f"Power of {level} by group (mW)", path):
        if len(row) != 7:
            fail(f"{path}: unparsed group row {row}")
        groups[row[0]] = (int(number(row[1], path)), number(row[5], path))

    areas = None
    title = f"Cell area of {level} by group (um2)"
    if title in lines:
        areas = {}
        for row in table_rows(lines, title, path):
            if len(row) != 4:
                fail(f"{path}: unparsed area row {row}")
            areas[row[0]] = (int(number(row[1], path)), number(row[2], path))
        if "own cells" not in areas:
            fail(f"{path}: table '{title}' has no row of the own cells")
    return {"level": level, "folder": source.group(1), "verdict": source.group(2), "run": source.group(3),
            "figures": figures, "groups": groups, "areas": areas, "path": path}


def check_sums(tables):
    faults = []
    figures, groups = tables["figures"], tables["groups"]
    parts = sum(figures[part][1] for part, _ in PARTS)
    if abs(parts - figures["power_mw"][1]) > len(PARTS) * ROUNDING_MW:
        faults.append(f"its four parts add up to {parts:.3f} mW, not to power_mw {figures['power_mw'][1]:.3f}")
    own = [group for group in groups if group not in OTHER_GROUPS]
    own_sum = sum(groups[group][1] for group in own)
    if abs(own_sum - figures["own cells"][1]) > len(own) * ROUNDING_MW:
        faults.append(f"its own groups add up to {own_sum:.3f} mW, not to its own cells' {figures['own cells'][1]:.3f}")
    for part, group in PARTS[1:]:
        listed = groups.get(group, (0, 0.0))[1]
        if abs(listed - figures[part][1]) > ROUNDING_MW:
            faults.append(f"its group '{group}' is {listed:.3f} mW, its figure {figures[part][1]:.3f}")
    areas = tables["areas"]
    if areas is not None:
        own = [group for group in areas if group not in AREA_PARTS]
        count = sum(areas[group][0] for group in own)
        area = sum(areas[group][1] for group in own)
        if count != areas["own cells"][0] or abs(area - areas["own cells"][1]) > len(own) * ROUNDING_UM2:
            faults.append(f"its own groups add up to {count} cells and {area:.3f} um2, not to the own cells' "
                          f"{areas['own cells'][0]} and {areas['own cells'][1]:.3f}")
        if count != own_cells(tables):
            faults.append(f"its area table has {count} own cells, its power table {own_cells(tables)}")
    if faults:
        fail(f"{tables['path']}: " + "; ".join(faults))


def own_cells(tables):
    # Registers stand in two groups, their clock pins and their other power
    return sum(count for group, (count, _) in tables["groups"].items()
               if group not in OTHER_GROUPS and group != "register clock pins (estimate)")


def change(first, second):
    return f"{second - first:+.3f}"


def beside(first, second, rst):
    for tables in (first, second):
        check_sums(tables)
    if first["run"] != second["run"] or first["figures"]["workload_ns"][1] != second["figures"]["workload_ns"][1]:
        fail(f"{first['level']} ran '{first['run']}' over {first['figures']['workload_ns'][1]} ns, "
             f"{second['level']} '{second['run']}' over {second['figures']['workload_ns'][1]} ns")
    names = [first["level"], second["level"]]
    headers = ["part", f"{names[0]} cells", f"{names[0]} mW", f"{names[1]} cells", f"{names[1]} mW", "change mW"]

    def row(label, counts, values):
        return [label, counts[0], mw(values[0]), counts[1], mw(values[1]), change(*values)]

    # Parts that add up to sign-off's total
    rows = []
    for part, group in PARTS:
        counts = [own_cells(tables) if part == "own cells" else tables["groups"].get(group, (0, 0.0))[0]
                  for tables in (first, second)]
        values = [tables["figures"][part][1] for tables in (first, second)]
        rows.append(row(group, counts, values))
    totals = [sum(tables["figures"][part][1] for part, _ in PARTS) for tables in (first, second)]
    rows.append(row("total", ["", ""], totals))
    signed = [tables["figures"]["power_mw"][1] for tables in (first, second)]
    rows.append(row("sign-off's power_mw", ["", ""], signed))

    out = [] if rst else [f"Power of {names[0]} and {names[1]} at TT", ""]
    window = first["figures"]["workload_ns"][1]
    energies = [tables["figures"]["workload_energy_nj"][1] for tables in (first, second)]
    out += paragraph(f"Both levels on the run {first['run']} over the same {window:.1f} ns window, from "
                     f"{first['folder']} (sign-off {first['verdict']}) and {second['folder']} (sign-off "
                     f"{second['verdict']}). The memories' Liberty power, their allowances, "
                     f"the lanes' own runs and the top's own cells add up to sign-off's power_mw of each level "
                     f"to within the tables' rounding. Energy in the window: {energies[0]:.3f} nJ and "
                     f"{energies[1]:.3f} nJ.", rst)
    out += render(f"Power of {names[0]} and {names[1]} by part (mW)", headers, rows, rst)
    allowances = [tables["figures"]["memories' allowances"][0].partition(", ")[2] for tables in (first, second)]
    lanes = [tables["figures"]["lanes"][0].partition(", ")[2] for tables in (first, second)]
    out += paragraph(f"Allowances {allowances[0]} mW against {allowances[1]} mW; lanes {lanes[0]} mW against "
                     f"{lanes[1]} mW. The allowances are the [power] macro_mw of each level's locked limits, "
                     f"which sign-off adds to the memories' Liberty power.", rst)

    # Own cells by group
    own = [group for group in first["groups"] if group not in OTHER_GROUPS]
    own += [group for group in second["groups"] if group not in OTHER_GROUPS and group not in own]
    rows = []
    for group in own:
        counts = [tables["groups"].get(group, (0, 0.0))[0] for tables in (first, second)]
        values = [tables["groups"].get(group, (0, 0.0))[1] for tables in (first, second)]
        rows.append(row(group, counts, values))
    own_totals = [tables["figures"]["own cells"][1] for tables in (first, second)]
    rows.append(row("top's own cells", ["", ""], own_totals))
    headers[0] = "group"
    out += render(f"Own cells of {names[0]} and {names[1]} by group (mW)", headers, rows, rst)
    out += paragraph("Registers count in two groups, their clock pins (an estimate) and their other power.", rst)

    # Cell area by group
    missing = [tables["path"] for tables in (first, second) if tables["areas"] is None]
    if len(missing) == 1:
        fail(f"{missing[0]} has no cell area table, so it cannot stand beside the other's (power_tables.py --area)")
    if not missing:
        out += area_beside(first, second, names, rst)
    return out


def area_beside(first, second, names, rst):
    groups = [group for group in first["areas"] if group not in AREA_PARTS]
    groups += [group for group in second["areas"] if group not in AREA_PARTS and group not in groups]
    groups += [part for part in AREA_PARTS if part in first["areas"] or part in second["areas"]]
    rows = []
    for group in groups:
        counts, areas = zip(*(tables["areas"].get(group, (0, 0.0)) for tables in (first, second)))
        rows.append([group, counts[0], f"{areas[0]:.3f}", counts[1], f"{areas[1]:.3f}", f"{counts[1] - counts[0]:+d}",
                     change(*areas)])
    headers = ["group", f"{names[0]} cells", f"{names[0]} um2", f"{names[1]} cells", f"{names[1]} um2",
               "change cells", "change um2"]
    out = render(f"Cell area of {names[0]} and {names[1]} by group (um2)", headers, rows, rst)
    own = [tables["areas"]["own cells"][1] for tables in (first, second)]
    out += paragraph(f"The own cells are sign-off's cell_area_um2 of each level, so those of {names[1]} take "
                     f"{100 * own[1] / own[0]:.1f}% of the area of those of {names[0]}. Areas are the cells' LEF "
                     f"sizes.", rst)
    return out


def main():
    parser = argparse.ArgumentParser(description="Power of two tops side by side")
    parser.add_argument("tables", nargs=2, help="text tables of power_tables.py, the reference level first")
    parser.add_argument("--rst", action="store_true", help="reStructuredText tables")
    arguments = parser.parse_args()
    try:
        lines = beside(*(read_tables(path) for path in arguments.tables), arguments.rst)
    except Failure as failure:
        print(f"power_beside: FAIL: {failure}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
