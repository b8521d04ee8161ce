#!/usr/bin/env python3
"""Inputs of the 1.125 GHz build against the release they were built from.

    release_inputs.py write COMMIT MANIFEST    hash each input as COMMIT holds it
    release_inputs.py check MANIFEST [ROOT]    the tree at ROOT must match

The inputs are the RTL, the memory models, the constraints, the flow settings
and hooks, the synthesis and equivalence scripts of the tools, the pin-order
generator, and the design descriptions and sign-off configurations of both
levels. The check also fails on a file in one of the input folders that the
manifest doesn't name, because the release's file lists take every file there.
The ECO stage (flow/common/eco.tcl) serves variants only and is left out.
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


def write(commit, manifest):
    listed = subprocess.run(["git", "ls-tree", "-r", "--name-only", commit] + FOLDERS,
                            check=True, capture_output=True, text=True).stdout.split()
    paths = sorted(set(listed + FILES) - LEFT_OUT)
    lines = [f"# Written by scripts/release_inputs.py write {commit}: inputs of the 1.125 GHz build"]
    for path in paths:
        data = subprocess.run(["git", "show", f"{commit}:{path}"], check=True, capture_output=True).stdout
        lines.append(f"{hashlib.sha256(data).hexdigest()}  {path}")
    Path(manifest).write_text("\n".join(lines) + "\n")
    print(f"release_inputs: {len(paths)} files of {commit} in {manifest}")


def check(manifest, root):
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
    for folder in FOLDERS:
        for file in sorted((root / folder).glob("*")):
            path = file.relative_to(root).as_posix()
            if file.is_file() and path not in expected and path not in LEFT_OUT:
                faults.append(f"{path} is not an input of the release")
    for fault in faults:
        print(f"release_inputs: {fault}")
    if faults:
        print(f"release_inputs: {len(faults)} faults against {manifest}")
        return 1
    print(f"release_inputs: {len(expected)} files as in {manifest}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3])
    elif len(sys.argv) in (3, 4) and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else "."))
    else:
        sys.exit(__doc__)
