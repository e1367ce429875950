#!/usr/bin/env python3
"""Pins of two LEF abstracts of thp_codec compared: names, direction, use, layers and shapes.

With --outline-change the candidate has a die of its own: its signal pins must keep their edges and
their order along each edge, and the west and east ones their heights, while its supply straps
are only counted.
"""

import argparse
import collections
import re
import sys
from decimal import Decimal

lines = []


def say(line=""):
    print(line, flush=True)
    lines.append(line)


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def text(value):
    return format(value.normalize(), "f")


class Tokens:
    def __init__(self, path):
        with open(path) as stream:
            source = re.sub(r"#[^\n]*", "", stream.read())
        self.words = re.findall(r'"[^"]*"|[^\s;]+|;', source)
        self.index = 0
        self.path = path

    def next(self):
        if self.index >= len(self.words):
            raise RuntimeError("%s ends inside a statement or block" % self.path)
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[:-1]

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and self.next() == name:
                return


TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE",
                    "FIXEDMASK", "DENSITY"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


def read_port(tokens, pin):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return tuple(sorted(shapes))
        words = tokens.statement(word)
        keyword = words[0]
        if keyword == "CLASS":
            continue
        if keyword == "LAYER":
            layer = words[1]
            continue
        if keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            values = words[1:]
            mask = ""
            if values[:1] == ["MASK"]:
                mask = values[1]
                values = values[2:]
            if keyword == "VIA":
                shapes.append(("VIA", values[-1], mask, tuple(Decimal(value) for value in values[:-1])))
                continue
            if layer is None:
                raise RuntimeError("pin %s: %s before any LAYER" % (pin, keyword))
            numbers = [Decimal(value) for value in values]
            if keyword == "RECT":
                if len(numbers) != 4:
                    raise RuntimeError("pin %s: RECT with %d values" % (pin, len(numbers)))
                x1, y1, x2, y2 = numbers
                numbers = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            shapes.append((layer, keyword, mask, tuple(numbers)))
            continue
        raise RuntimeError("pin %s: unparsed port statement: %s" % (pin, " ".join(words)))


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": [], "antenna": []}
    while True:
        word = tokens.next()
        if word == "END":
            end = tokens.next()
            if end != name:
                raise RuntimeError("pin %s ends as %s" % (name, end))
            pin["ports"] = tuple(sorted(pin["ports"]))
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement(word)
        if word.startswith("ANTENNA"):
            pin["antenna"].append(" ".join(words))
        elif word in ("DIRECTION", "USE"):
            pin[word.lower()] = " ".join(words[1:])
        elif word not in PIN_STATEMENTS:
            raise RuntimeError("pin %s: unparsed statement: %s" % (name, " ".join(words)))


def read_macro(tokens, name):
    macro = {"size": None, "origin": ("0", "0"), "pins": collections.OrderedDict()}
    while True:
        word = tokens.next()
        if word == "END":
            end = tokens.next()
            if end != name:
                raise RuntimeError("macro %s ends as %s" % (name, end))
            return macro
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                raise RuntimeError("pin %s is given twice" % pin)
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            skip_obs(tokens)
        elif word in MACRO_STATEMENTS:
            words = tokens.statement(word)
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise RuntimeError("unparsed SIZE: %s" % " ".join(words))
                macro["size"] = (Decimal(words[1]), Decimal(words[3]))
            elif word == "ORIGIN":
                macro["origin"] = (Decimal(words[1]), Decimal(words[2]))
        else:
            raise RuntimeError("macro %s: unparsed statement beginning %s" % (name, word))


def skip_obs(tokens):
    while True:
        word = tokens.next()
        if word == "END":
            return
        tokens.statement(word)


def read_lef(path, wanted):
    tokens = Tokens(path)
    macros = {}
    while tokens.index < len(tokens.words):
        word = tokens.next()
        if word == "END":
            if tokens.next() != "LIBRARY":
                raise RuntimeError("%s: END outside a block" % path)
            break
        if word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(word)
        elif word in TOP_STATEMENTS:
            tokens.statement(word)
        else:
            raise RuntimeError("%s: unparsed statement beginning %s" % (path, word))
    if wanted not in macros:
        raise RuntimeError("%s holds no macro %s" % (path, wanted))
    return macros[wanted]


def shape_text(shape):
    layer, kind, mask, numbers = shape
    masked = " mask %s" % mask if mask else ""
    return "%s %s%s (%s)" % (layer, kind.lower(), masked, " ".join(text(value) for value in numbers))


def pin_layers(pin):
    return sorted({shape[0] if shape[0] != "VIA" else "via " + shape[1] for port in pin["ports"] for shape in port})


def compare(arguments):
    say("lef pins of %s" % arguments.macro)
    macros = []
    for role, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        macro = read_lef(path, arguments.macro)
        size = "%s x %s um" % tuple(text(value) for value in macro["size"]) if macro["size"] else "no size"
        say("%-9s %s: %s, %s" % (role, path, counted(len(macro["pins"]), "pin"), size))
        macros.append(macro)
    reference, candidate = macros

    failures = []
    if reference["size"] is None or candidate["size"] is None:
        failures.append("FAIL size: a macro gives no SIZE")
    elif reference["size"] != candidate["size"] or reference["origin"] != candidate["origin"]:
        failures.append("FAIL size: %s x %s um at origin (%s %s) against %s x %s um at origin (%s %s)" % tuple(
            text(value) for value in reference["size"] + reference["origin"] + candidate["size"] + candidate["origin"]))
    if not reference["pins"]:
        failures.append("FAIL pins: the reference has none")

    for name in reference["pins"]:
        if name not in candidate["pins"]:
            failures.append("FAIL pin %s: only in the reference" % name)
    for name in candidate["pins"]:
        if name not in reference["pins"]:
            failures.append("FAIL pin %s: only in the candidate" % name)

    by_layer = collections.OrderedDict()
    antenna_changes = 0
    for name, pin in reference["pins"].items():
        if name not in candidate["pins"]:
            continue
        other = candidate["pins"][name]
        layers = " ".join(pin_layers(pin)) or "none"
        by_layer.setdefault(layers, []).append(name)
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                failures.append("FAIL pin %s: %s %s, %s in the candidate" % (name, key, pin[key], other[key]))
        if not pin["ports"] or not any(pin["ports"]):
            failures.append("FAIL pin %s: no shapes in the reference" % name)
        if pin["ports"] != other["ports"]:
            before = collections.Counter(shape for port in pin["ports"] for shape in port)
            after = collections.Counter(shape for port in other["ports"] for shape in port)
            gone = sorted((before - after).elements())
            new = sorted((after - before).elements())
            if gone or new:
                detail = []
                if gone:
                    detail.append("%s only in the reference: %s" % (counted(len(gone), "shape"),
                                                                     "; ".join(shape_text(shape) for shape in gone[:4])))
                if new:
                    detail.append("%s only in the candidate: %s" % (counted(len(new), "shape"),
                                                                     "; ".join(shape_text(shape) for shape in new[:4])))
                failures.append("FAIL pin %s: %s" % (name, ", ".join(detail)))
            else:
                failures.append("FAIL pin %s: the same shapes grouped into other ports (%d against %d)"
                                % (name, len(pin["ports"]), len(other["ports"])))
        if pin["antenna"] != other["antenna"]:
            antenna_changes += 1

    say()
    say("%-24s %5s  %s" % ("layers", "pins", "such as"))
    for layers, names in by_layer.items():
        say("%-24s %5d  %s" % (layers, len(names), " ".join(names[:4])))
    say()
    say("antenna values, which the layout sets and this check does not compare: %s of %s differ"
        % (antenna_changes, counted(sum(len(names) for names in by_layer.values()), "pin")))
    for failure in failures:
        say(failure)
    if failures:
        say("lef pins: FAIL %s" % counted(len(failures), "difference"))
        return 1
    say("lef pins: PASS %s with the same names, directions, uses, layers and shapes, in a macro of the same size"
        % counted(len(reference["pins"]), "pin"))
    return 0


EDGES = ("west", "east", "south", "north")
SUPPLY_USES = ("POWER", "GROUND")


def pin_edge(name, pin, size):
    """Edge that the pin's shapes touch, and their lower left corner"""
    shapes = [shape for port in pin["ports"] for shape in port if shape[1] == "RECT"]
    if not shapes or len(shapes) != sum(len(port) for port in pin["ports"]):
        raise RuntimeError("pin %s: shapes other than rectangles" % name)
    x_low = min(shape[3][0] for shape in shapes)
    y_low = min(shape[3][1] for shape in shapes)
    x_high = max(shape[3][2] for shape in shapes)
    y_high = max(shape[3][3] for shape in shapes)
    touched = [edge for edge, touches in zip(EDGES, (x_low == 0, x_high == size[0], y_low == 0, y_high == size[1]))
               if touches]
    return (touched[0] if len(touched) == 1 else None), (x_low, y_low), shapes


def moved(shapes, dx, dy):
    return sorted((layer, kind, mask, (numbers[0] + dx, numbers[1] + dy, numbers[2] + dx, numbers[3] + dy))
                  for layer, kind, mask, numbers in shapes)


def edge_order(places):
    """Names on each edge, west and east from south to north, south and north from west to east"""
    order = {edge: [] for edge in EDGES}
    for name, (edge, corner, _) in places.items():
        order[edge].append((corner[1] if edge in ("west", "east") else corner[0], name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in order.items()}


def compare_outline(arguments):
    say("lef pins of %s, outline change" % arguments.macro)
    macros = []
    for role, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        macro = read_lef(path, arguments.macro)
        if macro["size"] is None:
            raise RuntimeError("%s gives no SIZE" % path)
        origin = tuple(Decimal(value) for value in macro["origin"])
        if origin != (0, 0):
            raise RuntimeError("%s has its origin at (%s %s)" % ((path,) + tuple(text(value) for value in origin)))
        say("%-9s %s: %s, %s x %s um" % ((role, path, counted(len(macro["pins"]), "pin"))
                                         + tuple(text(value) for value in macro["size"])))
        macros.append(macro)
    reference, candidate = macros
    failures = []

    signals = [name for name, pin in reference["pins"].items() if pin["use"] not in SUPPLY_USES]
    supplies = [name for name, pin in reference["pins"].items() if pin["use"] in SUPPLY_USES]
    if not signals:
        failures.append("FAIL pins: the reference has no signal pin")
    for name in candidate["pins"]:
        if name not in reference["pins"]:
            failures.append("FAIL pin %s: only in the candidate" % name)
    for name in reference["pins"]:
        if name not in candidate["pins"]:
            failures.append("FAIL pin %s: only in the reference" % name)

    # edges and places of the signal pins
    places = ({}, {})
    for name in signals:
        if name not in candidate["pins"]:
            continue
        for side, macro in enumerate((reference, candidate)):
            pin = macro["pins"][name]
            places[side][name] = pin_edge(name, pin, macro["size"])
            if places[side][name][0] is None:
                failures.append("FAIL pin %s: on no single edge of the %s" % (name, ("reference", "candidate")[side]))
    common = [name for name in places[0] if places[0][name][0] and places[1][name][0]]

    for name in common:
        before, after = reference["pins"][name], candidate["pins"][name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                failures.append("FAIL pin %s: %s %s, %s in the candidate" % (name, key, before[key], after[key]))
        (edge, corner, shapes), (new_edge, new_corner, new_shapes) = places[0][name], places[1][name]
        if edge != new_edge:
            failures.append("FAIL pin %s: on the %s edge, the reference has it on the %s edge" % (name, new_edge, edge))
            continue
        if edge in ("west", "east") and corner[1] != new_corner[1]:
            failures.append("FAIL pin %s: at y = %s um on the %s edge, the reference at y = %s um"
                            % (name, text(new_corner[1]), edge, text(corner[1])))
            continue
        if moved(shapes, new_corner[0] - corner[0], new_corner[1] - corner[1]) != sorted(new_shapes):
            failures.append("FAIL pin %s: its shapes differ in layer or size: %s against %s"
                            % (name, "; ".join(shape_text(shape) for shape in sorted(new_shapes)[:2]),
                               "; ".join(shape_text(shape) for shape in sorted(shapes)[:2])))

    # order along each edge
    orders = [edge_order({name: places[side][name] for name in common}) for side in (0, 1)]
    say()
    say("%-6s %5s  %-22s %s" % ("edge", "pins", "first", "last"))
    for edge in EDGES:
        before, after = orders[0][edge], orders[1][edge]
        if before:
            say("%-6s %5d  %-22s %s" % (edge, len(before), before[0], before[-1]))
        start = "at its %s end" % ("south" if edge in ("west", "east") else "west")
        after_previous = {name: ("after " + after[index - 1] if index else start) for index, name in enumerate(after)}
        for index, name in enumerate(before):
            previous = "after " + before[index - 1] if index else start
            if name in after_previous and after_previous[name] != previous:
                failures.append("FAIL pin %s: out of order on the %s edge, %s, the reference %s"
                                % (name, edge, after_previous[name], previous))

    # supply straps, which the narrower die has fewer of
    say()
    say("%-6s %-10s %9s %9s" % ("supply", "layers", "reference", "candidate"))
    straps = []
    for name in supplies:
        if name not in candidate["pins"]:
            continue
        before, after = reference["pins"][name], candidate["pins"][name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                failures.append("FAIL pin %s: %s %s, %s in the candidate" % (name, key, before[key], after[key]))
        layers, new_layers = pin_layers(before), pin_layers(after)
        counts = [sum(len(port) for port in pin["ports"]) for pin in (before, after)]
        say("%-6s %-10s %9d %9d" % (name, " ".join(new_layers), counts[0], counts[1]))
        straps.append("%s %d to %d" % (name, counts[0], counts[1]))
        if layers != new_layers:
            failures.append("FAIL pin %s: on %s, the reference on %s" % (name, " ".join(new_layers), " ".join(layers)))
        if not counts[1]:
            failures.append("FAIL pin %s: no straps in the candidate" % name)

    say()
    for failure in failures:
        say(failure)
    if failures:
        say("lef pins: FAIL %s" % counted(len(failures), "difference"))
        return 1
    say("lef pins: PASS %s on the same edges in the same order, west and east ones at the same heights; "
        "supply straps %s" % (counted(len(common), "signal pin"), ", ".join(straps)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF abstract of the earlier release")
    parser.add_argument("candidate", help="LEF abstract to check against it")
    parser.add_argument("--report", required=True)
    parser.add_argument("--macro", default="thp_codec")
    parser.add_argument("--outline-change", action="store_true",
                        help="the candidate's die differs: compare edges, order along them and heights")
    arguments = parser.parse_args()
    try:
        status = compare_outline(arguments) if arguments.outline_change else compare(arguments)
    except Exception as error:
        say("FAIL error: %s: %s" % (type(error).__name__, error))
        say("lef pins: FAIL the comparison did not finish")
        status = 1
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
