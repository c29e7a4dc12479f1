#!/usr/bin/env python3
"""Write a copy of the placed DEF with one subtree root mux in the north band.

usage: make_case.py PLACED.def BAD.def
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
north_band_y = 1900 * units
pattern = r"(- u_core\.u_clock_reset\.subtree\\\[0\\\]\.u_mux\.u_mux \S+ \+ \w+ \( -?\d+ )(-?\d+)( \) \w+ ;)"
bad, count = re.subn(pattern, lambda match: f"{match.group(1)}{north_band_y}{match.group(3)}", text)
if count != 1:
    sys.exit(f"expected one root mux to move, found {count}")
Path(sys.argv[2]).write_text(bad)
