#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_copy.py : patched copy of the design and testbench for an ECO
# ----------------------------------------------------------------------------
import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--folders", nargs="+", required=True)
parser.add_argument("--patches", nargs="*", default=[])
args = parser.parse_args()

# Sources and patches
staging = tempfile.mkdtemp(prefix="eco_copy_")
try:
    for folder in args.folders:
        shutil.copytree(folder, os.path.join(staging, folder))
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-r", "-", "-d", staging, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco copy: {patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"eco copy: applied {patch}")

    # Design file of the copy, its paths under the copy
    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        top = path.split("/")[0]
        return os.path.join(args.out, path) if top in args.folders else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    with open(os.path.join(staging, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # Only changed files are written, so their dates follow their content
    written = 0
    kept = set()
    for root, _, files in os.walk(staging):
        for name in files:
            source = os.path.join(root, name)
            relative = os.path.relpath(source, staging)
            target = os.path.join(args.out, relative)
            kept.add(relative)
            if os.path.exists(target) and filecmp.cmp(source, target, shallow=False):
                continue
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            written += 1
    for root, _, files in os.walk(args.out):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), args.out)
            if relative not in kept:
                os.remove(os.path.join(root, name))
                written += 1
    print(f"eco copy: {len(kept)} files in {args.out}, {written} written or removed")
finally:
    shutil.rmtree(staging)
