#!/usr/bin/env python3
"""Every list of a speed grade's RTL names the same files.

    grade_files.py GRADE_FOLDER LANE_DESIGN ENGINE_DESIGN LANE_FLOW -- LANE_RTL -- ENGINE_RTL

LANE_RTL and ENGINE_RTL are the make include's lists. The design
descriptions and the lane's flow configuration must name the same files, the
lane's files must all be the top's too, and a file that the grade's folder
holds must be read from there, never from rtl/.
"""
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"grade_files: FAIL: {message}")
    sys.exit(1)


def design_files(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not isinstance(design.get("files"), list) or not design["files"]:
        fail(f"{path}: no files")
    return design["files"]


def flow_files(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error}")
    match = re.search(r"^export VERILOG_FILES = ((?:.*\\\n)*.*)$", text, re.M)
    if not match:
        fail(f"{path}: no VERILOG_FILES")
    files = []
    for word in match.group(1).replace("\\\n", " ").split():
        if not word.startswith("$(PROJECT_DIR)/"):
            fail(f"{path}: VERILOG_FILES names {word}, not a project file")
        files.append(word[len("$(PROJECT_DIR)/"):])
    return files


def main(argv):
    try:
        head, lane_make, engine_make = " ".join(argv).split(" -- ")
        grade_folder, lane_design, engine_design, lane_flow = head.split()
    except ValueError:
        print(__doc__)
        return 2
    lane_make = lane_make.split()
    engine_make = engine_make.split()
    grade_names = {path.name for path in Path(grade_folder).glob("*.sv")}
    if not grade_names:
        fail(f"{grade_folder} holds no RTL")

    lists = {
        "the make include's lane list": lane_make,
        f"{lane_design}": design_files(lane_design),
        f"{lane_flow}": flow_files(lane_flow),
        "the make include's top list": engine_make,
        f"{engine_design}": design_files(engine_design),
    }
    faults = []
    for name, files in lists.items():
        if len(set(files)) != len(files):
            faults.append(f"{name} names a file twice")
        for file in files:
            if not Path(file).is_file():
                faults.append(f"{name} names {file}, which does not exist")
            base = Path(file).name
            if base in grade_names and Path(file).parent != Path(grade_folder):
                faults.append(f"{name} reads {file}, while {grade_folder}/{base} is the grade's")
        if not any(Path(file).parent == Path(grade_folder) for file in files):
            faults.append(f"{name} reads nothing from {grade_folder}")

    for name in (lane_design, lane_flow):
        if set(lists[name]) != set(lane_make):
            faults.append(f"{name} differs from the make include's lane list: "
                          f"{sorted(set(lists[name]) ^ set(lane_make))}")
    if set(lists[engine_design]) != set(engine_make):
        faults.append(f"{engine_design} differs from the make include's top list: "
                      f"{sorted(set(lists[engine_design]) ^ set(engine_make))}")
    if not set(lane_make) <= set(engine_make):
        faults.append(f"the top's list lacks lane files {sorted(set(lane_make) - set(engine_make))}")
    used = {Path(file).name for file in engine_make if Path(file).parent == Path(grade_folder)}
    if grade_names - used:
        faults.append(f"{grade_folder} holds {sorted(grade_names - used)}, which no list reads")

    for fault in faults:
        print(f"grade_files: {fault}")
    if faults:
        fail(f"{len(faults)} faults")
    print(f"grade_files: {len(lane_make)} lane files and {len(engine_make)} top files, "
          f"{len(grade_names)} of them from {grade_folder}, named alike in {len(lists)} lists")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
