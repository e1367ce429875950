#!/usr/bin/env python3
"""Copies a SPEF file without the nets named in a list, so that a timer keeps its own estimate for
those nets. Usage: spef_without.py IN.spef NETS.txt OUT.spef (one net a line, escapes ignored)."""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    with open(sys.argv[2]) as listing:
        dropped = {plain(line.strip()) for line in listing if line.strip()}
    names = {}
    kept = skipped = 0
    in_map = False
    skipping = False
    with open(sys.argv[1]) as source, open(sys.argv[3], "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line.strip():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                net = line.split()[1]
                skipping = plain(names.get(net, net)) in dropped
                if skipping:
                    skipped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if kept == 0:
        sys.exit(f"spef_without: no net kept from {sys.argv[1]}")
    print(f"spef_without: {kept} nets kept, {skipped} left out")


if __name__ == "__main__":
    main()
