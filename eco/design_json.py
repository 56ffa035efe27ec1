#!/usr/bin/env python3
"""Point a copy of design.json at a revision's patched sources."""

import json
import os
import sys

source, revision_dir, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(source))

# Take each RTL file from the patched copy
# A file that the patch adds goes ahead of the top, which stays last.
files = [os.path.join(revision_dir, "rtl", os.path.basename(name)) for name in design["files"]]
known = {os.path.basename(name) for name in files}
added = sorted(name for name in os.listdir(os.path.join(revision_dir, "rtl")) if name not in known)
files[-1:-1] = [os.path.join(revision_dir, "rtl", name) for name in added]
design["files"] = files

# Take the bench from the patched copy where the revision changes it
bench_dir = os.path.join(revision_dir, "tb")
if os.path.isdir(bench_dir):
    design["bench"]["files"] = [os.path.join(bench_dir, os.path.basename(name)) for name in design["bench"]["files"]]

# Add the revision's own runs to the base's run list
for run in runs:
    if run in design["bench"]["plusargs"]:
        sys.exit(f"design_json: {run} is already in the run list")
    design["bench"]["plusargs"].append(run)

for name in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(name):
        sys.exit(f"design_json: {name} is missing")
json.dump(design, open(os.path.join(revision_dir, "design.json"), "w"), indent=2)
print(f"design_json: wrote {revision_dir}/design.json with {len(files)} RTL files, {len(added)} added by the patch, "
      f"and {len(design['bench']['plusargs'])} runs, {len(runs)} added")
