#!/usr/bin/env python3
"""Static drop at each lane's middle in a top's sign-off run, and in all.

    lane_drop.py TOP_SIGNOFF LANE_SIGNOFF [--top-limit PCT] [--all-limit PCT]

The drop analysis draws each hardened lane's current at one terminal in the
lane's middle, so the voltage there is the top's drop at that lane. The lane's
own worst drop of the same rail, from its sign-off report, is added for the
drop in all. Rows of lanes are told apart by the middle's height.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path


def fail(text):
    print(f"lane_drop: {text}")
    sys.exit(1)


def supply_mv(report):
    figures = report["checks"]["ir"]["figures"]
    percent = figures["ir_drop_pct"]["value"]
    millivolts = figures["ir_drop_mv"]["value"]
    if percent <= 0:
        fail("the top's report gives no drop to scale by")
    return millivolts / percent * 100.0


def lane_drops(report):
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        found = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("lane")
    parser.add_argument("--top-limit", type=float, default=1.5)
    parser.add_argument("--all-limit", type=float, default=2.5)
    parser.add_argument("--lanes", type=int, default=8)
    options = parser.parse_args()

    top = Path(options.top)
    for folder in (top, Path(options.lane)):
        if not (folder / "report.json").is_file():
            fail(f"{folder / 'report.json'} is missing")
    top_report = json.loads((top / "report.json").read_text())
    lane_report = json.loads((Path(options.lane) / "report.json").read_text())
    supply = supply_mv(top_report)
    own = lane_drops(lane_report)

    faults = []
    worst_anywhere = {}
    for item in top_report["checks"]["ir"]["items"]:
        found = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if found and value:
            worst_anywhere[found.group(1)] = float(value.group(1))
    for rail, ground in (("VDD", False), ("VSS", True)):
        if rail not in worst_anywhere:
            fail(f"the top's report has no drop of {rail}")
        path = top / "ir" / f"{rail}.voltage.csv"
        if not path.is_file():
            fail(f"{path} is missing")
        if rail not in own:
            fail(f"the lane's report has no drop of {rail}")
        lanes = {}
        with path.open() as table:
            for row in csv.DictReader(table):
                name = row["Instance"].replace("\\", "")
                found = re.fullmatch(r"g_slice\[(\d+)\]\.u_lane", name)
                if not found:
                    continue
                volts = float(row["Voltage"])
                drop = volts * 1000.0 if ground else supply - volts * 1000.0
                lanes[int(found.group(1))] = (float(row["Y location"]), 100.0 * drop / supply)
        if len(lanes) != options.lanes:
            fail(f"{rail}: {len(lanes)} lanes in {path}, not {options.lanes}")

        rows = {}
        for lane, (y, drop) in sorted(lanes.items()):
            rows.setdefault(round(y, 2), []).append((lane, drop))
        for y, members in sorted(rows.items(), reverse=True):
            worst_lane, worst = max(members, key=lambda member: member[1])
            total = worst + own[rail]
            text = ", ".join(f"lane {lane} {drop:.3f}%" for lane, drop in members)
            print(f"lane_drop: {rail} row at y {y:.2f} um: {text}; worst {worst:.3f}% at lane {worst_lane}, "
                  f"{total:.3f}% in all with the lane's own {own[rail]:.3f}%")
            if worst > options.top_limit:
                faults.append(f"{rail}: lane {worst_lane} {worst:.3f}% at the top, over {options.top_limit}%")
            if total > options.all_limit:
                faults.append(f"{rail}: lane {worst_lane} {total:.3f}% in all, over {options.all_limit}%")

        bound = worst_anywhere[rail] + own[rail]
        print(f"lane_drop: {rail} bound: the top's worst {worst_anywhere[rail]:.3f}% anywhere and the lane's own "
              f"{own[rail]:.3f}% add to {bound:.3f}%")
        if bound > options.all_limit:
            faults.append(f"{rail}: {bound:.3f}% in all as a bound, over {options.all_limit}%")

    for fault in faults:
        print(f"lane_drop: FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"lane_drop: every lane within {options.top_limit}% at the top and {options.all_limit}% in all")


if __name__ == "__main__":
    main()
