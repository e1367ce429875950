"""Short excerpts of the worst setup and hold path of each mode and corner in a sign-off run, or
of the worst path of each group in a layout trial's group reports.

usage: worst_paths.py SIGNOFF_RUN_FOLDER > excerpt.txt
       worst_paths.py --groups REPORTS_FOLDER PREFIX... > excerpt.txt
"""

import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")


def worst_path(report):
    paths = ["Startpoint:" + part for part in report.read_text().split("Startpoint:")[1:]]
    slacks = []
    for path in paths:
        match = re.search(r"^\s*(-?[\d.]+)\s+slack", path, re.M)
        if not match:
            sys.exit(f"worst_paths: a path without slack in {report}")
        slacks.append(float(match.group(1)))
    if not paths:
        sys.exit(f"worst_paths: no path in {report}")
    return paths[slacks.index(min(slacks))]


def summary(path, report):
    def field(pattern):
        match = re.search(pattern, path, re.M)
        if not match:
            sys.exit(f"worst_paths: no '{pattern}' in the first path of {report}")
        return match.group(1)

    lines = path.splitlines()
    arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    stages = [STAGE.match(line) for line in lines[:arrival_at]]
    stages = [match for match in stages if match]
    launch = next((index for index, m in enumerate(stages) if re.search(r"/\w*CLK$", m.group(4))), None)
    data = stages[launch + 1:] if launch is not None else [m for m in stages if m.group(5) != "in"]
    slowest = sorted(data, key=lambda m: -float(m.group(1)))[:3]
    arrival = float(field(r"^\s*(-?[\d.]+)\s+data arrival time"))
    required = float(field(r"^\s*(-?[\d.]+)\s+data required time"))
    slack = float(field(r"^\s*(-?[\d.]+)\s+slack"))
    return [
        f"  start    {field(r'^Startpoint: (.*)$')}",
        f"  end      {field(r'^Endpoint: (.*)$')}",
        f"  group    {field(r'^Path Group: (.*)$')}",
        f"  stages   {len(data)} cells after the launching clock pin"
        + (f", clock at the launching or reference pin {float(stages[launch].group(2)):.3f} ns" if launch is not None else ", from a port"),
        "  slowest  " + ", ".join(f"{m.group(4)} ({m.group(5)}) {float(m.group(1)):.3f} ns" for m in slowest),
        f"  arrival  {arrival:.3f} ns, required {required:.3f} ns, slack {slack:+.3f} ns",
    ]


def cell_lines(path):
    """The cells of a path after its launching clock pin, in order, as lines of a few each."""
    lines = path.splitlines()
    arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    stages = [match for match in (STAGE.match(line) for line in lines[:arrival_at]) if match]
    launch = next((index for index, m in enumerate(stages) if re.search(r"/\w*CLK$", m.group(4))), -1)
    cells = [m.group(5).replace("sg13g2_", "") for m in stages[launch + 1:]]
    rows = [", ".join(cells[index:index + 8]) for index in range(0, len(cells), 8)]
    return [("  cells    " if index == 0 else "           ") + row for index, row in enumerate(rows)]


def groups(folder, prefixes):
    print(f"# Worst path of each group in {folder}, written by scripts/worst_paths.py from the layout")
    print("# trial's group reports (the layout tool's timing, slow corner, wires as each report says).")
    for prefix in prefixes:
        summary_file = folder / f"{prefix}.txt"
        if not summary_file.exists():
            sys.exit(f"worst_paths: {summary_file} is missing")
        heading = summary_file.read_text().splitlines()[0]
        names = re.findall(r"^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+\d+\s+\d+$", summary_file.read_text(), re.M)
        if not names:
            sys.exit(f"worst_paths: no group lines in {summary_file}")
        print(f"\n## {heading}")
        for name in names:
            report = folder / f"{prefix}.{name}.txt"
            if not report.exists():
                sys.exit(f"worst_paths: {report} is missing")
            path = worst_path(report)
            print(f"\n{name}")
            print("\n".join(summary(path, report)))
            print("\n".join(cell_lines(path)))


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--groups":
        groups(pathlib.Path(sys.argv[2]), sys.argv[3:])
        return
    run = pathlib.Path(sys.argv[1])
    print(f"# Worst paths of the sign-off run in {run}, written by scripts/worst_paths.py from its")
    print("# setup.rpt and hold.rpt (sign-off's own timing reports, extracted parasitics).")
    for mode in MODES:
        for corner in CORNERS:
            for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                report = run / "timing" / mode / corner / name
                if not report.exists():
                    sys.exit(f"worst_paths: {report} is missing")
                print(f"\n{mode} {corner} {check}")
                print("\n".join(summary(worst_path(report), report)))


if __name__ == "__main__":
    main()
