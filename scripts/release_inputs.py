#!/usr/bin/env python3
"""Inputs of the 1.125 GHz build against the release they were built from.

    release_inputs.py write [--set NAME] COMMIT MANIFEST    hash each input as COMMIT holds it
    release_inputs.py check [--set NAME] MANIFEST [ROOT]    the tree at ROOT must match
    release_inputs.py alter MANIFEST PATH OUT                a copy with PATH's hash altered, a bad input

The inputs are the RTL, the memory models, the constraints, the flow settings
and hooks, the synthesis and equivalence scripts of the tools, the pin-order
generator, and the design descriptions and sign-off configurations of both
levels. The check also fails on a file in one of the input folders that the
manifest doesn't name, because the release's file lists take every file there.
The ECO stage (flow/common/eco.tcl) serves variants only and is left out.

NAME selects the inputs: engine (the default) for the 1.125 GHz build above,
grade-tall for the files that the 1.25 GHz grade and the tall outline read
beyond those, m64 for those that the 64-bit-memory derivative reads beyond
the 1.125 GHz build, or compact for those that the compact derivative reads
beyond the 1.125 GHz build and the grade (whose clock gate swap it takes). grade_1250.mk is one, since the grade's flow configuration
takes its RTL lists from there, and m64.mk another, since synthesis takes the
derivative's RTL list and memory models from there; make includes that hold
only rules are not.
"""

import hashlib
import subprocess
import sys
from pathlib import Path

FOLDERS = ["rtl", "macros", "flow/cov_lane", "flow/cov_engine", "flow/common"]
FILES = [
    "constraints/cov_lane.sdc", "constraints/cov_engine.sdc", "constraints/cov_engine.pins",
    "constraints/units.sdc", "tools/synth.tcl", "tools/equivalence_job.tcl", "scripts/pin_order.tcl",
    "designs/cov_lane.json", "designs/cov_engine.json", "signoff/cov_lane.toml", "signoff/cov_engine.toml",
    "signoff/common/cov_lane.toml", "signoff/common/cov_engine.toml",
    "signoff/cov_lane.limits.toml", "signoff/cov_engine.limits.toml",
]
LEFT_OUT = {"flow/common/eco.tcl"}

GRADE_TALL_FOLDERS = ["rtl_1250", "flow/cov_lane_1250", "flow/cov_engine_1250", "flow/cov_engine_tall"]
GRADE_TALL_FILES = [
    "constraints/cov_lane_1250.sdc", "constraints/cov_engine_1250.sdc", "constraints/cov_engine_tall.pins",
    "scripts/pin_order_tall.tcl", "grade_1250.mk",
    "designs/cov_lane_1250.json", "designs/cov_engine_1250.json", "designs/cov_engine_tall.json",
    "signoff/cov_lane_1250.toml", "signoff/cov_engine_1250.toml", "signoff/cov_engine_tall.toml",
    "signoff/common/cov_lane_1250.toml", "signoff/common/cov_engine_1250.toml",
    "signoff/cov_lane_1250.limits.toml", "signoff/cov_engine_1250.limits.toml", "signoff/cov_engine_tall.limits.toml",
]

M64_FOLDERS = ["rtl_m64", "macros_m64", "flow/cov_engine_m64"]
M64_FILES = [
    "constraints/cov_engine_m64.sdc", "m64.mk", "designs/cov_engine_m64.json",
    "signoff/cov_engine_m64.toml", "signoff/common/cov_engine_m64.toml", "signoff/cov_engine_m64.limits.toml",
]

COMPACT_FOLDERS = ["flow/cov_engine_compact"]
COMPACT_FILES = [
    "designs/cov_engine_compact.json", "signoff/cov_engine_compact.toml", "signoff/cov_engine_compact.limits.toml",
]

SETS = {
    "engine": (FOLDERS, FILES, LEFT_OUT, "inputs of the 1.125 GHz build"),
    "grade-tall": (GRADE_TALL_FOLDERS, GRADE_TALL_FILES, set(), "inputs of the 1.25 GHz grade and the tall outline"),
    "m64": (M64_FOLDERS, M64_FILES, set(), "inputs of the 64-bit-memory derivative"),
    "compact": (COMPACT_FOLDERS, COMPACT_FILES, set(), "inputs of the compact derivative"),
}


def write(commit, manifest, name="engine"):
    folders, files, left_out, title = SETS[name]
    listed = subprocess.run(["git", "ls-tree", "-r", "--name-only", commit] + folders,
                            check=True, capture_output=True, text=True).stdout.split()
    paths = sorted(set(listed + files) - left_out)
    option = "" if name == "engine" else f"--set {name} "
    lines = [f"# Written by scripts/release_inputs.py write {option}{commit}: {title}"]
    for path in paths:
        data = subprocess.run(["git", "show", f"{commit}:{path}"], check=True, capture_output=True).stdout
        lines.append(f"{hashlib.sha256(data).hexdigest()}  {path}")
    Path(manifest).write_text("\n".join(lines) + "\n")
    print(f"release_inputs: {len(paths)} files of {commit} in {manifest}")


def check(manifest, root, name="engine"):
    folders, _, left_out, _ = SETS[name]
    root = Path(root)
    expected = {}
    for line in Path(manifest).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        digest, path = line.split(maxsplit=1)
        expected[path] = digest
    if not expected:
        print(f"release_inputs: {manifest} names no file")
        return 1
    faults = []
    for path, digest in sorted(expected.items()):
        file = root / path
        if not file.is_file():
            faults.append(f"{path} is missing")
        elif hashlib.sha256(file.read_bytes()).hexdigest() != digest:
            faults.append(f"{path} differs")
    for folder in folders:
        for file in sorted((root / folder).glob("*")):
            path = file.relative_to(root).as_posix()
            if file.is_file() and path not in expected and path not in left_out:
                faults.append(f"{path} is not an input of the release")
    for fault in faults:
        print(f"release_inputs: {fault}")
    if faults:
        print(f"release_inputs: {len(faults)} faults against {manifest}")
        return 1
    print(f"release_inputs: {len(expected)} files as in {manifest}")
    return 0


def alter(manifest, path, out):
    lines = Path(manifest).read_text().splitlines()
    for number, line in enumerate(lines):
        if line.endswith(f"  {path}"):
            digest = line.split()[0]
            digest = digest[:-1] + ("1" if digest[-1] == "0" else "0")
            lines[number] = f"{digest}  {path}"
            break
    else:
        sys.exit(f"release_inputs: {manifest} does not name {path}")
    lines[0] = (f"# Bad input of the release inputs check, written by scripts/release_inputs.py alter: "
                f"{Path(manifest).name} with the hash of {path} altered in its last digit")
    Path(out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    name = "engine"
    if arguments[1:2] == ["--set"] and len(arguments) > 2 and arguments[2] in SETS:
        name = arguments[2]
        del arguments[1:3]
    if len(arguments) == 3 and arguments[0] == "write":
        write(arguments[1], arguments[2], name)
    elif len(arguments) == 4 and arguments[0] == "alter":
        alter(arguments[1], arguments[2], arguments[3])
    elif len(arguments) in (2, 3) and arguments[0] == "check":
        sys.exit(check(arguments[1], arguments[2] if len(arguments) == 3 else ".", name))
    else:
        sys.exit(__doc__)
