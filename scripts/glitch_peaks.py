"""Peak crosstalk glitch on the nets that scripts/glitch_check.tcl lists, from the SPEF's couplings.

usage: glitch_peaks.py DUMP REPORT [LIMIT]
"""

import math
import re
import sys
from collections import defaultdict

# An aggressor whose edge the timer does not know (an undriven net, a buffer of a constant), and a
# coupling to a node of no known net, get this transition time in ns. It is the sharpest edge of
# the fast library (sg13g2_inv_8 at its least load).
DEFAULT_SLEW = 0.006

# The tie cells have no timing. Each holds its output through one transistor at least as wide as
# the matching one of sg13g2_inv_1, with its gate at the rail, so it gets that inverter's
# resistance.
TIE_REFERENCE = ("sg13g2_inv_1", "Y")

LOAD_AXIS = "total_output_net_capacitance"
SLEW_AXES = ("input_net_transition", "input_transition_time")


def fail(message):
    print(f"glitch: {message}")
    print("glitch: FAIL")
    sys.exit(1)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if position + 1 >= len(tokens):
            fail(f"{path}: text ends after '{token}'")
        after = tokens[position + 1]
        if after == ":":
            # one value, and the semicolon may be left out at the end of a line
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif after == "(":
            end = tokens.index(")", position + 2)
            args = [item.strip('"') for item in "".join(
                "\0" if item == "," else item for item in tokens[position + 2:end]).split("\0") if item]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex[token].append(args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            fail(f"{path}: cannot read '{token} {after}'")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = root.named("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(item) for item in text.replace('"', "").replace(",", " ").split()]


class Library:
    def __init__(self, paths):
        self.cells = {}
        self.templates = {}
        for path in paths:
            library = read_liberty(path)
            if library.complex.get("capacitive_load_unit") != [["1", "pf"]] or library.attributes.get("time_unit") != "1ns":
                fail(f"{path}: units other than 1 ns and 1 pF")
            templates = {template.args[0]: template for template in library.named("lu_table_template")}
            for cell in library.named("cell"):
                self.cells[cell.args[0]] = cell
                self.templates[cell.args[0]] = templates

    def pin(self, cell_name, pin_name):
        """The pin group, or the bus group of a bit (A_DOUT[2])."""
        cell = self.cells.get(cell_name)
        if cell is None:
            fail(f"no cell {cell_name} in the libraries")
        bus_name = re.sub(r"\[\d+\]$", "", pin_name)
        for group in cell.groups:
            if group.kind == "pin" and pin_name in group.args:
                return group
            if group.kind == "bus" and bus_name in group.args:
                return next((pin for pin in group.named("pin") if pin_name in pin.args), group)
        fail(f"no pin {pin_name} on {cell_name}")

    def is_constant(self, cell_name, pin_name):
        return self.pin(cell_name, pin_name).attributes.get("function") in ("0", "1")

    def delay_slope(self, cell_name, table):
        """Slope of delay over load at the least input slew (ns/pF, that is kilohm)."""
        if table.args[0] == "scalar":
            return None
        template = self.templates[cell_name].get(table.args[0])
        if template is None:
            fail(f"no table template {table.args[0]}")
        axes = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
        indices = [table.complex.get(f"index_{index}") or template.complex.get(f"index_{index}") for index in (1, 2)]
        values = [numbers(row) for row in table.complex["values"][0]]
        if LOAD_AXIS not in axes:
            return None
        load_axis = axes.index(LOAD_AXIS)
        loads = numbers(",".join(indices[load_axis][0]))
        if axes[1 - load_axis] in SLEW_AXES:
            slews = numbers(",".join(indices[1 - load_axis][0]))
            first = slews.index(min(slews))
            delays = values[first] if load_axis == 1 else [row[first] for row in values]
        elif axes[1 - load_axis] is None:
            delays = values[0]
        else:
            fail(f"table axis {axes[1 - load_axis]} not understood")
        if len(loads) < 2 or len(loads) != len(delays):
            fail(f"table {table.args[0]} has {len(loads)} loads and {len(delays)} values")
        mean_load = sum(loads) / len(loads)
        mean_delay = sum(delays) / len(delays)
        return sum((c - mean_load) * (d - mean_delay) for c, d in zip(loads, delays)) / sum((c - mean_load) ** 2 for c in loads)

    def resistance(self, cell_name, pin_name):
        """Holding resistance in kilohm: the delay slope over ln 2, the weaker edge of every arc."""
        pin = self.pin(cell_name, pin_name)
        slopes = []
        for timing in pin.named("timing"):
            for table in timing.named("cell_rise") + timing.named("cell_fall"):
                slope = self.delay_slope(cell_name, table)
                if slope is not None:
                    slopes.append(slope)
        if slopes:
            return max(slopes) / math.log(2)
        if self.is_constant(cell_name, pin_name):
            return self.resistance(*TIE_REFERENCE)
        fail(f"{cell_name}/{pin_name} has no delay table to give its resistance")


def read_dump(path):
    fields = {"library": 2, "inputs": 3, "victim": 7, "net": 6, "end": 3}
    dump = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("\t")
            if parts[0] not in fields or len(parts) != fields[parts[0]]:
                fail(f"{path}:{number}: line not understood: {line.rstrip()}")
            dump[parts[0]].append(parts[1:])
    if len(dump["end"]) != 1 or not dump["library"]:
        fail(f"{path} is cut short")
    return dump


def plain(name):
    """Names without their escapes, which the SPEF and the database set differently."""
    return name.replace("\\", "")


C_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


class Parasitics:
    """Ground capacitance and couplings by neighbouring net, in fF, of the nets asked for."""

    def __init__(self, path, wanted):
        self.names = {}
        self.owners = {}
        self.ground = {}
        self.pairs = defaultdict(list)
        scale = None
        part = None
        current = None
        kept = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]
                if head == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in C_UNITS:
                        fail(f"{path}:{number}: capacitance unit not understood: {line.strip()}")
                    scale = float(fields[1]) * C_UNITS[fields[2].upper()]
                elif head == "*NAME_MAP":
                    part = "names"
                elif head == "*PORTS":
                    part = "ports"
                elif head == "*D_NET":
                    current = fields[1]
                    kept = self.net_name(current) in wanted
                    if kept:
                        self.ground[current] = 0.0
                    part = "net"
                elif head == "*CONN":
                    part = "conn"
                elif head == "*CAP":
                    part = "cap"
                elif head in ("*RES", "*INDUC"):
                    part = "res"
                elif head == "*END":
                    current = None
                    part = None
                elif part == "names":
                    self.names[head] = plain(fields[1])
                elif part == "conn" and head in ("*I", "*P"):
                    self.owners[fields[1]] = current
                elif part == "cap" and kept:
                    if len(fields) == 3:
                        self.ground[current] += float(fields[2])
                    elif len(fields) == 4:
                        self.pairs[current].append((fields[1], fields[2], float(fields[3])))
                    else:
                        fail(f"{path}:{number}: capacitance not understood: {line.strip()}")
        if scale is None:
            fail(f"{path} has no capacitance unit")
        self.scale = scale

    def net_name(self, index):
        return self.names.get(index, plain(index))

    def owner(self, node):
        """Net of a pin or port node, or of an inner node such as *7413:10."""
        if node in self.owners:
            return self.owners[node]
        prefix, _, suffix = node.partition(":")
        return prefix if suffix.isdigit() else None

    def nets(self):
        return {self.net_name(index): index for index in self.ground}

    def couplings(self, index):
        """Total capacitance and the couplings by neighbour name; None for a node of no known net."""
        by_net = defaultdict(float)
        for first, second, value in self.pairs[index]:
            if value <= 0:
                continue
            owners = (self.owner(first), self.owner(second))
            other = owners[1] if owners[0] == index else owners[0]
            if index not in owners:
                other = None
            by_net[None if other is None else self.net_name(other)] += value * self.scale
        total = self.ground[index] * self.scale + sum(value for _, _, value in self.pairs[index]) * self.scale
        return total, by_net


def slew(value):
    try:
        number = float(value)
    except ValueError:
        return None
    return number if 0 < number < 1e6 else None


def share(resistance, total, coupled, transition):
    """Peak of one aggressor as a share of the supply, with its limit Cc / C for a step."""
    ratio = transition / (resistance * total)
    return coupled / total * (-math.expm1(-ratio) / ratio if ratio > 1e-9 else 1.0)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    dump = read_dump(sys.argv[1])
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 0.20
    library = Library([row[0] for row in dump["library"]])
    checkpoint, spef = dump["inputs"][0]
    expected, net_count = (int(value) for value in dump["end"][0])
    if len(dump["victim"]) != expected or len(dump["net"]) != net_count:
        fail(f"{sys.argv[1]} holds {len(dump['victim'])} of {expected} nets to check and {len(dump['net'])} of {net_count} nets")

    # edges of every net: the sharper of rise and fall, none for a tie cell
    edges = {}
    display = {}
    unknown = set()
    constant = 0
    for name, cell, pin, rise, fall in dump["net"]:
        if plain(name) in display:
            fail(f"nets {display[plain(name)]} and {name} differ only in their escapes")
        display[plain(name)] = name
        if cell not in ("port", "-") and library.is_constant(cell, pin):
            edges[plain(name)] = None
            constant += 1
            continue
        known = [value for value in (slew(rise), slew(fall)) if value is not None]
        edges[plain(name)] = min(known) if known else DEFAULT_SLEW
        if not known:
            unknown.add(plain(name))

    parasitics = Parasitics(spef, {plain(row[0]) for row in dump["victim"]})
    annotated = parasitics.nets()

    resistances = {}
    rows = []
    missing = []
    defaulted = set()
    for name, kind, cell, pin, source, pin_cap in dump["victim"]:
        if plain(name) not in annotated:
            missing.append((name, kind))
            continue
        if (cell, pin) not in resistances:
            resistances[(cell, pin)] = library.resistance(cell, pin)
        resistance = resistances[(cell, pin)]
        wire, by_net = parasitics.couplings(annotated[plain(name)])
        total_cap = wire + float(pin_cap)
        terms = []
        for other, value in by_net.items():
            if other is not None and other not in edges:
                fail(f"{name} couples to {other}, which is not in the checkpoint")
            edge = DEFAULT_SLEW if other is None else edges[other]
            if edge is None:
                continue
            if other is None or other in unknown:
                defaulted.add(other)
            label = "(no net)" if other is None else display[other]
            terms.append((share(resistance, total_cap * 1e-3, value * 1e-3, edge), label))
        peak = sum(term for term, _ in terms)
        worst = max(terms)[1] if terms else "-"
        driver = f"{cell} (port)" if source == "port" else cell
        rows.append((peak, name, kind, driver, resistance * 1000, total_cap, sum(by_net.values()), worst))
    rows.sort(key=lambda row: (-row[0], row[1]))

    lines = [
        f"Crosstalk glitch on the reset and clock nets of {checkpoint}",
        f"Couplings from {spef} at the fast corner (1.32 V, -40 C), all aggressors switching together.",
        f"Peak share of the supply: sum over aggressors of (R Cc / t) (1 - exp(-t / (R C))), limit {limit:.0%}.",
        "R: holding resistance of the driver, from the fast Liberty's delay slope over load at the least input",
        "slew, divided by ln 2, the weaker edge. C: ground, coupling and pin capacitance. t: the sharper edge of",
        f"the aggressor's driver from the timer. Nets without an edge there take {DEFAULT_SLEW} ns ({len(defaulted)} of the",
        f"aggressors). Tie cells drive {constant} nets, which never switch.",
        "",
        f"{'net':44} {'kind':7} {'driver':26} {'R (ohm)':>8} {'C (fF)':>8} {'Cc (fF)':>8} {'peak':>6}  {'worst aggressor':40} verdict",
    ]
    header = len(lines)
    over = 0
    # Clock-gate enables are listed for reference only. A glitch there reaches the gated clock only
    # if it meets the clock edge, which timing covers, so the bar holds at RESET_B and clock pins.
    for peak, name, kind, driver, resistance, total_cap, coupled, worst in rows:
        if kind == "enable":
            verdict = "listed" if peak <= limit else "listed over"
        else:
            verdict = "PASS" if peak <= limit else "MISS"
        over += verdict == "MISS"
        lines.append(f"{name:44} {kind:7} {driver:26} {resistance:8.0f} {total_cap:8.2f} {coupled:8.2f} {peak:6.1%}  {worst:40} {verdict}")

    lines += ["", "Holding resistance by driver", f"{'cell':20} {'pin':6} {'R (ohm)':>8}"]
    for (cell, pin), resistance in sorted(resistances.items()):
        lines.append(f"{cell:20} {pin:6} {resistance * 1000:8.0f}")
    lines += ["", f"{'kind':8} {'nets':>5} {'over':>5} {'worst':>6}  worst net"]
    for kind in sorted({row[2] for row in rows}):
        members = [row for row in rows if row[2] == kind]
        misses = sum(row[0] > limit for row in members) if kind != "enable" else 0
        lines.append(f"{kind:8} {len(members):5} {misses:5} {members[0][0]:6.1%}  {members[0][1]}")
    lines.append("")

    failed = over > 0 or bool(missing) or not [row for row in rows if row[2] != "enable"]
    for name, kind in missing:
        lines.append(f"glitch: {name} ({kind}) has no parasitics in the SPEF")
    if not rows:
        lines.append("glitch: no net to check")
    held = [row for row in rows if row[2] != "enable"]
    worst_text = f", worst {held[0][1]} at {held[0][0]:.1%}" if held else ""
    lines.append(f"glitch: {len(held)} nets held to the bar, {over} over {limit:.0%}{worst_text}; "
                 f"{len(rows) - len(held)} clock-gate enables listed")
    lines.append(f"glitch: {'FAIL' if failed else 'PASS'}")

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:header + 15] + [line for line in lines if line.startswith("glitch:")]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(f"{type(error).__name__}: {error}")
