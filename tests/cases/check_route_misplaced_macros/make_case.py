#!/usr/bin/env python3
"""Write a copy of the routed DEF with three macros moved, and a copy of the
router log that ends with violations.

usage: make_case.py ROUTED.def BAD.def ROUTE.log BAD.log
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))


def placement(name):
    found = re.search(rf"^    - {re.escape(name)} \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M)
    if not found:
        sys.exit(f"no fixed macro {name}")
    return found


def move(name, x, y):
    global text
    found = placement(name)
    text = text[:found.start(1)] + f"{x} {y}" + text[found.end(2):]


line_sram = r"u_core.u_line_buffer.u_bank.g_macro\[{}\].u_sram.u_macro"
inner_sram = line_sram.format(4)

# one line SRAM a track east of its neighbour, on top of it
first = placement(line_sram.format(0))
move(line_sram.format(1), int(first.group(1)) + 480 * units // 1000, int(first.group(2)))

# one line SRAM of an inner row 5 nm east, off the routing tracks (the audio
# SRAMs' row lies on the core's lower edge, where the tracks are not held)
found = placement(inner_sram)
move(inner_sram, int(found.group(1)) + 5 * units // 1000, int(found.group(2)))

# the serializer PHY 100 um east, across the die's edge
found = placement("u_ser_phy")
move("u_ser_phy", int(found.group(1)) + 100 * units, int(found.group(2)))

Path(sys.argv[2]).write_text(text)
log = Path(sys.argv[3]).read_text()
Path(sys.argv[4]).write_text(log + "[INFO DRT-0199]   Number of violations = 12.\n")
