#!/usr/bin/env python3
"""Pins of two LEF abstracts of thp_codec compared: names, direction, use, layers and shapes"""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF abstract of the earlier release")
    parser.add_argument("candidate", help="LEF abstract to check against it")
    parser.add_argument("--report", required=True)
    parser.add_argument("--macro", default="thp_codec")
    arguments = parser.parse_args()
    try:
        status = compare(arguments)
    except Exception as error:
        say("FAIL error: %s: %s" % (type(error).__name__, error))
        say("lef pins: FAIL the comparison did not finish")
        status = 1
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
