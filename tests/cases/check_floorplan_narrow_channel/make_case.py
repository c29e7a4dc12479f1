#!/usr/bin/env python3
"""Write a copy of the placed DEF with one inner SRAM row moved 200 um west.

usage: make_case.py PLACED.def BAD.def
"""

import re
import sys
from pathlib import Path

SHIFT = 200000
text = Path(sys.argv[1]).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))


def move(match):
    return f"{match.group(1)}{int(match.group(2)) - SHIFT * units // 1000} {match.group(3)}"


pattern = r"(- u_core\.u_line_buffer\.u_bank\.g_macro\\\[[45]\\\]\.u_sram\.u_macro \S+ \+ \w+ \( )(-?\d+) (-?\d+ \) \w+ ;)"
bad, count = re.subn(pattern, move, text)
if count != 2:
    sys.exit(f"expected the two SRAMs of one row to move, found {count}")
Path(sys.argv[2]).write_text(bad)
