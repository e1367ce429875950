"""Bad cases of the glitch check: a SPEF copy in which one buffered reset net couples ten times as
strongly, or has lost its parasitics.

usage: glitch_coupled_reset.py couple|drop SPEF BAD_SPEF

The net is the buffer-driven net into RESET_B pins with the most coupling of its own section, with
a plain name. Its name is printed.
"""

import re
import sys

FACTOR = 10.0


def sections(lines):
    """Start and end line of every net section, by net index."""
    found = {}
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET "):
            start = number
        elif line.startswith("*END") and start is not None:
            found[lines[start].split()[1]] = (start, number)
            start = None
    return found


def coupling_lines(lines, start, end):
    caps = False
    for number in range(start, end):
        parts = lines[number].split()
        if lines[number].startswith("*CAP"):
            caps = True
        elif lines[number].startswith("*"):
            caps = False
        elif caps and len(parts) == 4:
            yield number, parts


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("couple", "drop"):
        sys.exit(__doc__.strip())
    mode, source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split("\n")

    names = {}
    for line in lines:
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            break

    best = None
    for index, (start, end) in sections(lines).items():
        name = names.get(index, index)
        text = lines[start:end]
        if not re.fullmatch(r"[A-Za-z0-9_]+", name):
            continue
        if not any(re.search(r":RESET_B I", line) for line in text):
            continue
        if not any(re.search(r" O \*D sg13g2_buf_\d+$", line) for line in text):
            continue
        coupled = sum(float(parts[3]) for _, parts in coupling_lines(lines, start, end))
        if best is None or coupled > best[0]:
            best = (coupled, index, name, start, end)
    if best is None or best[0] == 0:
        sys.exit("glitch case: no buffered reset net with coupling in the SPEF")
    coupled, index, name, start, end = best

    if mode == "couple":
        for number, parts in coupling_lines(lines, start, end):
            parts[3] = f"{float(parts[3]) * FACTOR:.6g}"
            lines[number] = " ".join(parts)
        header = lines[start].split()
        header[2] = f"{float(header[2]) + (FACTOR - 1) * coupled:.6g}"
        lines[start] = " ".join(header)
    else:
        del lines[start:end + 1]

    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(name)


if __name__ == "__main__":
    main()
