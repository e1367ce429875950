#!/usr/bin/env python3
"""Patched copy of the design and testbench sources. Usage: sources.py FOLDER PATCH..."""
import json
import os
import shutil
import subprocess
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder = sys.argv[1]
    patches = sys.argv[2:]
    with open("design.json") as listing:
        design = json.load(listing)
    sources = ["design.json"] + design["files"] + design["bench"]["files"]
    if os.path.exists(folder):
        shutil.rmtree(folder)
    for path in sources:
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copy2(path, os.path.join(folder, path))
    for patch in patches:
        with open(patch) as changes:
            applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", folder], stdin=changes,
                                     capture_output=True, text=True)
        if applied.returncode != 0:
            sys.exit(f"sources: {patch} does not apply\n{applied.stdout}{applied.stderr}")
        print(applied.stdout.strip())

    # the patched design description, with paths from the project's root
    with open(os.path.join(folder, "design.json")) as listing:
        patched = json.load(listing)
    for key in ("files", "inc"):
        patched[key] = [os.path.join(folder, path) for path in patched[key]]
    for key in ("files", "inc", "data"):
        patched["bench"][key] = [os.path.join(folder, path) for path in patched["bench"][key]]
    patched["model"] = os.path.join(folder, patched["model"])
    for path in patched["files"] + patched["bench"]["files"]:
        if not os.path.isfile(path):
            sys.exit(f"sources: {path} is missing after the patch")
    with open(os.path.join(folder, "design.json"), "w") as listing:
        json.dump(patched, listing, indent=2)
        listing.write("\n")


if __name__ == "__main__":
    main()
