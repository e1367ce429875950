#!/usr/bin/env python3
"""Reference and netlist as eqcheck reads them, with outputs dropped."""

import argparse
import re
import sys

def fail(message):
    sys.exit(f"equiv_inputs: {message}")


def split_header(text):
    match = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        fail("no module header")
    ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
    return match, ports


def rewrite_header(text, match, ports, declarations):
    header = f"module {match.group(1)} ({', '.join(ports)});\n" + "".join(declarations)
    return text[:match.start()] + header + text[match.end():].lstrip("\n")


def drop_outputs(text, names):
    match, ports = split_header(text)
    for name in names:
        if name not in ports:
            fail(f"the netlist has no port {name}")
        ports.remove(name)
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {name}")
        match, _ = split_header(text)
    return rewrite_header(text, match, ports, [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", nargs=2, metavar=("IN", "OUT"), required=True)
    parser.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"), required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    args = parser.parse_args()

    with open(args.reference[0]) as file:
        reference = file.read()
    with open(args.netlist[0]) as file:
        netlist = file.read()

    netlist = drop_outputs(netlist, args.drop_output)

    with open(args.reference[1], "w") as file:
        file.write(reference)
    with open(args.netlist[1], "w") as file:
        file.write(netlist)


if __name__ == "__main__":
    main()
