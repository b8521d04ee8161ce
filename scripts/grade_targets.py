#!/usr/bin/env python3
"""Release 1.3's targets of the 1.25 GHz grade, which the locked limits don't hold.

    grade_targets.py BUILD PENDING

BUILD is a build folder after make signoff of the grade, PENDING the list of
open items. A target that is missed must stand in PENDING under its key, with
its figure and cause, and a key whose target is met must not.
"""
import json
import re
import sys
from pathlib import Path

# Release 1.2's own cells of the top (run power-1)
TOP_OWN_RELEASE_MW = 32.151

TARGETS = [
    # key, what, limit, unit, sense
    ("cov_lane_1250-power", "lane power at TT, sustained case", 8.2, "mW", "max"),
    ("cov_engine_1250-own-power", "top's own cells at TT, balanced window", round(0.85 * TOP_OWN_RELEASE_MW, 3), "mW", "max"),
    ("cov_engine_1250-insertion", "top's registers, mean insertion at SS", 400.0, "ps", "max"),
    ("cov_lane_1250-insertion", "lane's registers, mean insertion at SS", 190.0, "ps", "max"),
    ("cov_lane_1250-setup", "lane setup, func at SS", 10.0, "ps", "min"),
    ("cov_engine_1250-setup", "top setup, func at SS", 10.0, "ps", "min"),
    ("cov_engine_1250-flat-setup", "flat setup, func at SS", 10.0, "ps", "min"),
    ("cov_lane_1250-hold", "lane hold at SS, TT and FF", 5.0, "ps", "min"),
    ("cov_engine_1250-hold", "top hold at SS, TT and FF", 5.0, "ps", "min"),
    ("cov_engine_1250-flat-hold", "flat hold at SS and FF", 5.0, "ps", "min"),
]


def fail(message):
    print(f"grade_targets: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(str(error))


def figures(build, level):
    path = Path(build) / "signoff" / level / "report.json"
    try:
        report = json.loads(read(path))
    except ValueError as error:
        fail(f"{path}: {error}")
    if report.get("verdict") not in ("PASS", "OPEN"):
        fail(f"{path}: sign-off says {report.get('verdict')}")
    return report["figures"]


def figure(values, key, path):
    if key not in values:
        fail(f"{path}: no figure {key}")
    return values[key]


def insertion(build, level, registers="registers"):
    path = Path(build) / level / "timing" / "clock_paths.log"
    match = re.search(rf"^Insertion of clk at \d+ {registers}: mean (-?[\d.]+) ps", read(path), re.M)
    if not match:
        fail(f"{path}: no insertion of clk at its {registers}")
    return float(match.group(1))


def own_power(build):
    path = Path(build) / "power_tables_1250" / "cov_engine_1250.txt"
    match = re.search(r"^own cells\s+([\d.]+)$", read(path), re.M)
    if not match:
        fail(f"{path}: no figure of the top's own cells")
    return float(match.group(1))


def flat(build):
    setups, holds = [], []
    for mode in ("func",):
        path = Path(build) / "cov_engine_1250" / "timing" / f"flat_{mode}.log"
        lines = re.findall(r"^Flat timing: mode \w+, (\w+) corner: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps",
                           read(path), re.M)
        corners = {corner for corner, _, _ in lines}
        if corners != {"slow", "fast"}:
            fail(f"{path}: corners {sorted(corners)}, not slow and fast")
        setups += [float(setup) for corner, setup, _ in lines if corner == "slow"]
        holds += [float(hold) for _, _, hold in lines]
    return min(setups), min(holds)


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 2
    build, pending_path = argv
    lane = figures(build, "cov_lane_1250")
    top = figures(build, "cov_engine_1250")
    lane_path = f"{build}/signoff/cov_lane_1250/report.json"
    top_path = f"{build}/signoff/cov_engine_1250/report.json"
    flat_setup, flat_hold = flat(build)
    measured = {
        "cov_lane_1250-power": figure(lane, "power_mw", lane_path),
        "cov_engine_1250-own-power": own_power(build),
        "cov_engine_1250-insertion": insertion(build, "cov_engine_1250"),
        "cov_lane_1250-insertion": insertion(build, "cov_lane_1250"),
        "cov_lane_1250-setup": 1000 * figure(lane, "setup_slack_func_SS_ns", lane_path),
        "cov_engine_1250-setup": 1000 * figure(top, "setup_slack_func_SS_ns", top_path),
        "cov_engine_1250-flat-setup": flat_setup,
        "cov_lane_1250-hold": 1000 * min(figure(lane, f"hold_slack_func_{c}_ns", lane_path) for c in ("SS", "TT", "FF")),
        "cov_engine_1250-hold": 1000 * min(figure(top, f"hold_slack_func_{c}_ns", top_path) for c in ("SS", "TT", "FF")),
        "cov_engine_1250-flat-hold": flat_hold,
    }

    pending = {}
    for line in read(pending_path).splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            pending[key] = reason.strip()

    faults = []
    for key, what, limit, unit, sense in TARGETS:
        value = measured[key]
        met = value <= limit if sense == "max" else value >= limit
        bound = "at most" if sense == "max" else "at least"
        state = "met" if met else "MISSED"
        listed = key in pending
        print(f"grade_targets: {key:28s} {value:9.3f} {unit}, {bound} {limit} {unit}: {state}"
              + (", listed as open" if listed else ""))
        if not met and not listed:
            faults.append(f"{key} is missed and {pending_path} does not list it")
        if met and listed:
            faults.append(f"{key} is met and {pending_path} still lists it")
        if listed and not pending[key]:
            faults.append(f"{key} stands in {pending_path} without its figure and cause")
    for fault in faults:
        print(f"grade_targets: {fault}")
    if faults:
        fail(f"{len(faults)} faults")
    print(f"grade_targets: {len(TARGETS)} targets, every miss listed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
