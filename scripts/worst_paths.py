#!/usr/bin/env python3
"""Five worst setup and hold paths of each mode and corner, from sign-off.

    worst_paths.py [--rst] SIGNOFF_FOLDER...    one level's build/signoff/LEVEL each
"""

import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = [("setup", "max"), ("hold", "min")]
COUNT = 5

DEPTH_SKEW_NOTE = ("Depth and skew are not in sign-off's reports, so both are read from each path's own detail: "
                   "depth counts the cells between start and end point, skew is capture less launch clock arrival, "
                   "each from its own edge at the clock pin (a port's reference pin), before uncertainty and "
                   "reconvergence credit; no path is timed again.")

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_ROW = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
INFO_ROW = re.compile(rf"^\s*(?:({NUMBER})\s+)?({NUMBER})\s+(?:([\^v])\s+)?(\S.*?)$")
INFO_LABELS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
                         r"|input external delay|output external delay|data arrival time|data required time"
                         r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time"
                         r"|clock gating (setup|hold) time|max_delay|min_delay|slack \((MET|VIOLATED)\))$")
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")


class Fault(Exception):
    pass


def read_rows(lines, start, where):
    """Rows of one path table from line index start, up to its slack line."""
    rows = []
    for index in range(start, len(lines)):
        line = lines[index]
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        pin = PIN_ROW.match(line)
        if pin:
            rows.append({"kind": "pin", "fanout": pin.group(1), "time": float(pin.group(5)), "name": pin.group(7),
                         "cell": pin.group(8), "line": index + 1})
            continue
        info = INFO_ROW.match(line)
        if info and INFO_LABELS.match(info.group(4)):
            rows.append({"kind": "info", "label": info.group(4), "time": float(info.group(2)), "line": index + 1})
            if info.group(4).startswith("slack ("):
                return rows, index + 1
            continue
        raise Fault(f"{where}:{index + 1}: cannot read '{line.strip()}'")
    raise Fault(f"{where}: the path at line {start} ends before its slack")


def split_sections(rows, where):
    """Launch and data rows up to the arrival, then the capture rows up to the required time."""
    labels = [row.get("label") for row in rows]
    if "data arrival time" not in labels or "data required time" not in labels:
        raise Fault(f"{where}:{rows[0]['line']}: a path without arrival or required time")
    arrival = labels.index("data arrival time")
    required = labels.index("data required time", arrival)
    return rows[:arrival], rows[arrival + 1:required], rows[-1]


def edge_time(section):
    for row in section:
        if row["kind"] == "info" and row["label"].startswith("clock ") and row["label"].endswith(" edge)"):
            return row["time"]
    return None


def clock_arrival(rows, edge):
    """Arrival at the last clock pin of a clock section, from its edge, or None without a clock."""
    if edge is None:
        return None
    pins = [row for row in rows if row["kind"] == "pin"]
    if pins:
        return pins[-1]["time"] - edge
    network = [row for row in rows if row["kind"] == "info" and row["label"].startswith("clock network delay")]
    return network[-1]["time"] - edge if network else None


def instance_of(pin_name):
    return pin_name.rsplit("/", 1)[0] if "/" in pin_name else None


def analyse(path, where):
    launch, capture, slack_row = split_sections(path["rows"], where)
    start, end = path["Startpoint"], path["Endpoint"]
    labels = [row.get("label") for row in launch]

    # Launch clock, up to the start point's clock pin or the port's
    # reference pin, then the data path
    if "input external delay" in labels:
        at = labels.index("input external delay")
        launch_clock, data = launch[:at], launch[at + 1:]
    else:
        clock_pins = [index for index, row in enumerate(launch)
                      if row["kind"] == "pin" and instance_of(row["name"]) == start and row["fanout"] is None]
        if clock_pins:
            at = clock_pins[0]
            launch_clock, data = launch[:at + 1], launch[at + 1:]
        else:
            first_pin = next((index for index, row in enumerate(launch) if row["kind"] == "pin"), None)
            if first_pin is None:
                raise Fault(f"{where}:{launch[0]['line']}: the path from {start} has no pin")
            launch_clock, data = launch[:first_pin], launch[first_pin:]
    data_pins = [row for row in data if row["kind"] == "pin"]
    if not data_pins:
        raise Fault(f"{where}:{launch[0]['line']}: the path from {start} has no data pin")

    # Capture clock, up to the end point's clock pin or the port's reference
    # pin; a bounded path (max_delay) has none
    capture_labels = [row.get("label") for row in capture]
    if "output external delay" in capture_labels:
        capture_clock = capture[:capture_labels.index("output external delay")]
    else:
        capture_clock = [row for row in capture if row["kind"] == "pin" or row["label"].startswith("clock ")]
        capture_pins = [row for row in capture_clock if row["kind"] == "pin"]
        if capture_pins and instance_of(capture_pins[-1]["name"]) != end:
            raise Fault(f"{where}:{capture_pins[-1]['line']}: the capture clock ends at {capture_pins[-1]['name']}, "
                        f"not at {end}")

    launch_at = clock_arrival(launch_clock, edge_time(launch_clock))
    capture_at = clock_arrival(capture_clock, edge_time(capture))
    skew = capture_at - launch_at if launch_at is not None and capture_at is not None else None

    cells = {instance_of(row["name"]) for row in data_pins if row["cell"] not in ("in", "out")}
    cells.discard(None)
    cells.discard(start)
    cells.discard(instance_of(data_pins[-1]["name"]))
    return {"slack": slack_row["time"], "slack_text": f"{slack_row['time']:.4f}", "depth": len(cells),
            "skew": skew, "group": path["Path Group"], "from": data_pins[0]["name"], "to": data_pins[-1]["name"]}


def read_report(file, path_type):
    """Every path of one of sign-off's setup or hold reports."""
    if not file.is_file():
        raise Fault(f"{file}: missing")
    lines = file.read_text().splitlines()
    paths = []
    index = 0
    path = None
    while index < len(lines):
        line = lines[index]
        header = HEADER.match(line)
        if header:
            if header.group(1) == "Startpoint":
                path = {}
            elif path is None or "Startpoint" not in path:
                raise Fault(f"{file}:{index + 1}: an end point without a start point")
            path[header.group(1)] = header.group(2)
            index += 1
            if index < len(lines) and re.match(r"^\s+\(.*\)$", lines[index]):
                index += 1
            continue
        if line.startswith("Path Group: ") or line.startswith("Path Type: "):
            if path is None:
                raise Fault(f"{file}:{index + 1}: '{line}' before a start point")
            key, value = line.split(": ", 1)
            path[key] = value
            index += 1
            continue
        if line.startswith("Fanout ") and line.split()[-1] == "Description":
            missing = [key for key in ("Startpoint", "Endpoint", "Path Group", "Path Type") if key not in (path or {})]
            if missing:
                raise Fault(f"{file}:{index + 1}: a path without {', '.join(missing)}")
            if path["Path Type"] != path_type:
                raise Fault(f"{file}:{index + 1}: path type {path['Path Type']}, expected {path_type}")
            path["rows"], index = read_rows(lines, index + 1, file)
            path["line"] = index
            paths.append(analyse(path, file))
            path = None
            continue
        if not line.strip():
            index += 1
            continue
        raise Fault(f"{file}:{index + 1}: cannot read '{line.strip()}'")
    if path is not None:
        raise Fault(f"{file}: the last path has no table")
    if not paths:
        raise Fault(f"{file}: no path")
    return paths


def read_level(folder):
    folder = Path(folder)
    report_file = folder / "report.json"
    if not report_file.is_file():
        raise Fault(f"{report_file}: missing")
    report = json.loads(report_file.read_text())
    level = report.get("name") or folder.name
    figures = report.get("figures", {})

    # Modes and corners: the project's, and whatever sign-off timed
    slack_items = [item["name"] for item in report.get("checks", {}).get("slack", {}).get("items", [])]
    timed = {tuple(name.split("/")[1:]) for name in slack_items if re.match(r"^(setup|hold)/[^/]+/[^/]+$", name)}
    modes = MODES + sorted({mode for mode, _ in timed} - set(MODES))
    corners = CORNERS + sorted({corner for _, corner in timed} - set(CORNERS))
    for mode in modes:
        if not (folder / "timing" / mode).is_dir():
            raise Fault(f"{level}: mode {mode} has no folder {folder / 'timing' / mode}")
        for corner in corners:
            if (mode, corner) not in timed:
                raise Fault(f"{level}: report.json has no slack of mode {mode} at corner {corner}")
            if not (folder / "timing" / mode / corner).is_dir():
                raise Fault(f"{level}: corner {corner} of mode {mode} has no folder {folder / 'timing' / mode / corner}")

    tables = []
    for mode in modes:
        for corner in corners:
            rows = []
            for check, path_type in CHECKS:
                paths = read_report(folder / "timing" / mode / corner / f"{check}.rpt", path_type)
                paths.sort(key=lambda path: path["slack"])

                # The report rounds to 0.1 ps; report.json keeps the timer's figure
                figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                if figure is None:
                    raise Fault(f"{level}: report.json has no figure {check}_slack_{mode}_{corner}_ns")
                if abs(paths[0]["slack"] - figure) > 0.00006:
                    raise Fault(f"{level}: worst {check} slack of {mode} at {corner} is {paths[0]['slack_text']} ns "
                                f"in {check}.rpt and {figure} ns in report.json")
                for rank, path in enumerate(paths[:COUNT], 1):
                    rows.append(dict(path, check=check, rank=rank))
            tables.append((mode, corner, rows))
    return level, report.get("verdict", "none"), folder, tables


COLUMNS = [("check", "check"), ("rank", "#"), ("slack_text", "slack"), ("depth", "depth"), ("skew_text", "skew"),
           ("group", "group"), ("from", "startpoint"), ("to", "endpoint")]


def cells_of(row):
    row = dict(row, skew_text="-" if row["skew"] is None else f"{row['skew']:.4f}")
    return [str(row[key]) for key, _ in COLUMNS]


def print_text(level, verdict, folder, tables):
    print(f"Worst paths of {level} from {folder} (sign-off verdict {verdict}); times in ns")
    print(DEPTH_SKEW_NOTE)
    for mode, corner, rows in tables:
        cells = [cells_of(row) for row in rows]
        widths = [max(len(title), *(len(row[column]) for row in cells)) for column, (_, title) in enumerate(COLUMNS)]
        right = {1, 2, 3, 4}
        print()
        print(f"{level}, mode {mode}, corner {corner}")
        print("  ".join(title.rjust(width) if column in right else title.ljust(width)
                        for column, ((_, title), width) in enumerate(zip(COLUMNS, widths))).rstrip())
        for row in cells:
            print("  ".join(cell.rjust(width) if column in right else cell.ljust(width)
                            for column, (cell, width) in enumerate(zip(row, widths))).rstrip())


def print_rst(level, verdict, folder, tables):
    title = f"Worst paths of {level}"
    print(title)
    print("-" * len(title))
    print()
    print(f"From sign-off's reports in ``{folder}`` (verdict {verdict}). Times are in ns.")
    print(DEPTH_SKEW_NOTE)
    for mode, corner, rows in tables:
        print()
        print(f".. list-table:: {level}, {mode}, {corner}")
        print("   :header-rows: 1")
        print()
        names = {column for column, (key, _) in enumerate(COLUMNS) if key in ("from", "to")}
        print("   * - " + "\n     - ".join(title for _, title in COLUMNS))
        for row in [cells_of(row) for row in rows]:
            print("   * - " + "\n     - ".join(f"``{cell}``" if column in names else cell for column, cell in enumerate(row)))
    print()


def main(arguments):
    rst = "--rst" in arguments
    folders = [argument for argument in arguments if argument != "--rst"]
    if not folders or any(folder.startswith("-") for folder in folders):
        sys.exit(__doc__)
    try:
        levels = [read_level(folder) for folder in folders]
    except (Fault, OSError, ValueError, KeyError) as fault:
        print(f"worst_paths: {fault}")
        return 1
    for number, level in enumerate(levels):
        if number:
            print()
        (print_rst if rst else print_text)(*level)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
