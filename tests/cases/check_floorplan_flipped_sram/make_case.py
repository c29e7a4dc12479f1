#!/usr/bin/env python3
"""Write a copy of the placed DEF with one north-strip SRAM flipped.

usage: make_case.py PLACED.def BAD.def
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
pattern = r"(- u_core\.u_line_buffer\.u_bank\.g_macro\\\[0\\\]\.u_sram\.u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \) )N( ;)"
bad, count = re.subn(pattern, r"\1FS\2", text)
if count != 1:
    sys.exit(f"expected one SRAM at N to flip, found {count}")
Path(sys.argv[2]).write_text(bad)
