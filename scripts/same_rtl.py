#!/usr/bin/env python3
"""Compares the RTL files of two patched copies byte for byte. Usage: same_rtl.py REFERENCE.json COPY.json"""
import filecmp
import json
import os
import sys


def rtl_files(listing):
    with open(listing) as handle:
        design = json.load(handle)
    files = design["files"] + design.get("inc", [])
    if not files:
        sys.exit(f"same_rtl: {listing} lists no RTL files")
    root = os.path.dirname(os.path.abspath(listing))
    # sources.py writes paths from the project's root; the part after the copy's folder is the name
    names = {}
    for path in files:
        name = os.path.relpath(os.path.abspath(path), root) if os.path.abspath(path).startswith(root + os.sep) else path
        names[name] = path
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference = rtl_files(sys.argv[1])
    copy = rtl_files(sys.argv[2])
    failures = 0
    for name in sorted(set(reference) | set(copy)):
        if name not in copy:
            print(f"missing {name}: in {sys.argv[1]} only")
            failures += 1
        elif name not in reference:
            print(f"added {name}: in {sys.argv[2]} only")
            failures += 1
        elif not filecmp.cmp(reference[name], copy[name], shallow=False):
            print(f"differs {name}: {reference[name]} and {copy[name]}")
            failures += 1
        else:
            print(f"same {name} ({os.path.getsize(copy[name])} bytes)")
    if list(reference) != list(copy) and not failures:
        print("order: the two copies list their files in another order")
        failures += 1
    verdict = "FAIL" if failures else "PASS"
    print(f"rtl identity: {verdict} {len(copy)} files against {len(reference)}, {failures} differ")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
