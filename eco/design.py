#!/usr/bin/env python3
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design file of release 2.0")
parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

COPIED = ("rtl/", "tb/", "model/", "tests/")

# The sign-off takes twelve runs at most, so release 2.1's test runs after the table test.
ADDED_RUNS = {"+test=table": "+test=table,null_packets"}


def moved(path):
    if path.startswith(COPIED):
        return os.path.join(args.copy, path)
    return path


with open(args.design) as file:
    design = json.load(file)

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

runs = design["bench"]["plusargs"]
for run, joined in ADDED_RUNS.items():
    if run not in runs:
        raise SystemExit(f"design: no run {run} to extend")
    runs[runs.index(run)] = joined
for name in ("inc", "data"):
    if name in design["bench"]:
        design["bench"][name] = [moved(path) for path in design["bench"][name]]

missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
if missing:
    raise SystemExit(f"design: missing sources {' '.join(missing)}")

os.makedirs(os.path.dirname(args.out), exist_ok=True)
with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
