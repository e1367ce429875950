#!/usr/bin/env python3
"""Bad case for the equivalence check: one NAND of the register file becomes a NOR.

Usage: equiv_bad_gate.py PLACED.v BAD.v
"""

import re
import sys

GOOD_CELL = "sg13g2_nand2_1"
BAD_CELL = "sg13g2_nor2_1"
UNIT = "u_reg_file."

source, target = sys.argv[1:3]
with open(source) as file:
    netlist = file.read()

# The two cells share their pins (A, B, Y), so only the cell name changes.
pattern = re.compile(rf"^(\s*){GOOD_CELL}(\s+\\{re.escape(UNIT)}\S+)", re.M)
match = pattern.search(netlist)
if match is None:
    sys.exit(f"equiv_bad_gate: no {GOOD_CELL} in {UNIT.rstrip('.')}")

netlist = netlist[:match.start()] + match.group(1) + BAD_CELL + match.group(2) + netlist[match.end():]
with open(target, "w") as file:
    file.write(netlist)
print(f"equiv_bad_gate: {match.group(2).strip()} is now {BAD_CELL}")
