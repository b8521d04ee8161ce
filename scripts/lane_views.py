#!/usr/bin/env python3
"""A top's sign-off and flow configurations name the released lane's views.

    lane_views.py SIGNOFF FLOW_CONFIG

The cov_lane macro of SIGNOFF must name the released lane's abstract, stream,
timing views and sign-off report and nothing else; no other string of SIGNOFF
may name a file of a lane. The flow configuration, with every make variable
expanded, may name no lane file but those views (RTL and flow hooks aside), and must name
its abstract, stream and slow and fast timing views.
"""
import os
import subprocess
import sys
import tomllib
from pathlib import Path

LANE = "build/cov_lane"
VIEWS = {
    "name": "cov_lane",
    "lef": f"{LANE}/cov_lane.lef",
    "gds": f"{LANE}/6_final.gds",
    "lib": {corner: f"{LANE}/cov_lane_{corner}.lib" for corner in ("slow", "typical", "fast")},
    "model": [],
    "report": "build/signoff/cov_lane/report.json",
}
FLOW_VIEWS = {VIEWS["lef"], VIEWS["gds"], VIEWS["lib"]["slow"], VIEWS["lib"]["fast"]}
ALLOWED = {LANE, VIEWS["lef"], VIEWS["gds"], VIEWS["report"], *VIEWS["lib"].values()}


def strings(value):
    if isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)
    elif isinstance(value, str):
        yield value


def signoff_faults(path):
    try:
        signoff = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        return [f"{path}: {error}"]
    faults = []
    lanes = [macro for macro in signoff.get("macro", []) if macro.get("name") == "cov_lane"]
    if len(lanes) != 1:
        return [f"{path} has {len(lanes)} cov_lane macros, not 1"]
    lane = lanes[0]
    for key in sorted(set(lane) | set(VIEWS)):
        if key == "lib" and isinstance(lane.get(key), dict):
            for corner in sorted(set(lane[key]) | set(VIEWS[key])):
                if lane[key].get(corner) != VIEWS[key].get(corner):
                    faults.append(f"{path}: cov_lane lib {corner} is {lane[key].get(corner)}, "
                                  f"not {VIEWS[key].get(corner)}")
        elif lane.get(key) != VIEWS.get(key):
            faults.append(f"{path}: cov_lane {key} is {lane.get(key)}, not {VIEWS.get(key)}")
    others = {key: value for key, value in signoff.items() if key != "macro"}
    others["macro"] = [macro for macro in signoff.get("macro", []) if macro is not lane]
    for value in strings(others):
        if "cov_lane" in value and value not in ALLOWED:
            faults.append(f"{path} names {value} beside the cov_lane macro")
    return faults


def flow_faults(path):
    """Expands every variable that the configuration sets, as the flow would."""
    root = Path.cwd().resolve()
    probe = ("include $(DESIGN_CONFIG)\n"
             "$(foreach name,$(.VARIABLES),$(if $(filter file override,$(origin $(name))),$(info $($(name)))))\n"
             "all: ;\n")
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    run = subprocess.run(["make", "-s", "-f", "-", f"DESIGN_CONFIG={Path(path).resolve()}",
                          f"FLOW_DIR={root}/flow", f"PROJECT_DIR={root}"],
                         input=probe, capture_output=True, text=True, env=environment)
    if run.returncode != 0:
        return [f"{path}: make could not read it: {run.stderr.strip()}"]
    # RTL and the flow's own hooks aside (the compact top reads the grade
    # lane's clock gate swap)
    named = {word.removeprefix(f"{root}/") for word in run.stdout.split()
             if "cov_lane" in word and not word.endswith((".sv", ".v"))
             and not (word.removeprefix(f"{root}/").startswith("flow/") and word.endswith(".tcl"))}
    faults = [f"{path} names {word}, not a view of the released lane" for word in sorted(named - ALLOWED)]
    faults += [f"{path} does not name {view}" for view in sorted(FLOW_VIEWS - named)]
    return faults


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 2
    signoff, flow_config = argv
    faults = signoff_faults(signoff) + flow_faults(flow_config)
    for fault in faults:
        print(f"lane_views: {fault}")
    if faults:
        print(f"lane_views: FAIL: {len(faults)} faults")
        return 1
    print(f"lane_views: {signoff} and {flow_config} name the views of {LANE} and its sign-off report, no other lane's")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
