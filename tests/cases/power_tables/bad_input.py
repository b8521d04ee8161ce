#!/usr/bin/env python3
"""Bad inputs of the power tables, each a patched copy in a scratch folder.

usage: bad_input.py CASE SIGNOFF_FOLDER OUT

OUT/root takes a copy of the project's signoff/ and designs/, and OUT/signoff a
copy of the level's report.json beside links to the rest of its sign-off
folder and to the other levels'. One file of the copies then changes:

    power_table  the banks' allowance in the top's [power] table, 0.5 mW up
    plusargs     the lane's workload run, with +seed=2 added
    window       the window (workload_ns) of the report, 8 ns longer
    sums         the report's power_mw, 1 mW up (and its energy with it)
    area         the report's cell_area_um2, 1 um2 up
"""

import json
import re
import shutil
import sys
from pathlib import Path


def patch_report(report, figure, step, check="power"):
    data = json.loads(report.read_text())
    data["checks"][check]["figures"][figure]["value"] += step
    data["figures"][figure] += step
    report.write_text(json.dumps(data, indent=1))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    case, folder, out = sys.argv[1], Path(sys.argv[2]).resolve(), Path(sys.argv[3])
    if not (folder / "report.json").is_file():
        sys.exit(f"bad_input: missing {folder}/report.json")
    # The folder may be a link to a run kept elsewhere, such as a trial, so
    # the level's name and the other levels are those beside the link
    given = Path(sys.argv[2]).absolute()
    level = given.name
    if out.exists():
        shutil.rmtree(out)
    for part in ("signoff", "designs"):
        shutil.copytree(part, out / "root" / part)
    copy = out / "signoff" / level
    copy.mkdir(parents=True)
    for entry in folder.iterdir():
        if entry.name != "report.json":
            (copy / entry.name).symlink_to(entry)
    for other in given.parent.iterdir():
        if other.name != level:
            (out / "signoff" / other.name).symlink_to(other.resolve())
    report = copy / "report.json"
    shutil.copy(folder / "report.json", report)

    if case == "power_table":
        limits = out / "root" / "signoff" / f"{level}.limits.toml"
        text = limits.read_text()
        changed = re.sub(r"^(macro_mw\.fakeregfile_\w+\s*=\s*)([\d.]+)",
                         lambda match: f"{match.group(1)}{float(match.group(2)) + 0.5}", text, flags=re.MULTILINE)
        if changed == text:
            sys.exit(f"bad_input: no allowance of the banks in {limits}")
        limits.write_text(changed)
    elif case == "plusargs":
        design_path = out / "root" / "designs" / f"{level}.json"
        design = json.loads(design_path.read_text())
        runs = design["bench"]["plusargs"]
        chosen = [index for index, run in enumerate(runs) if "+case=sustained" in run.split()]
        if len(chosen) != 1:
            sys.exit(f"bad_input: no single sustained run in {design_path}")
        runs[chosen[0]] += " +seed=2"
        design_path.write_text(json.dumps(design, indent=2))
    elif case == "window":
        patch_report(report, "workload_ns", 8.0)
    elif case == "sums":
        window = json.loads(report.read_text())["checks"]["power"]["figures"]["workload_ns"]["value"]
        patch_report(report, "power_mw", 1.0)
        patch_report(report, "workload_energy_nj", window * 1e-3)
    elif case == "area":
        patch_report(report, "cell_area_um2", 1.0, check="placement")
    else:
        sys.exit(f"bad_input: unknown case {case}")


if __name__ == "__main__":
    main()
