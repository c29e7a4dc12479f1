#!/usr/bin/env python3
"""Copy a DEF with an 8 um TopMetal2 line 3 um beside a supply strap for 200 um.

usage: make_case.py LAYOUT.def BAD.def
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
strap = re.search(r"TopMetal2 5000 \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) \2 \)", text)
if not strap:
    sys.exit("no horizontal 5 um TopMetal2 strap")
x0, y = int(strap.group(1)), int(strap.group(2))
# strap edge at y + 2.5 um, a 3 um gap, then the 8 um line's centre 4 um on
middle = y + 2500 + 3000 + 4000
header = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.M)
if not header:
    sys.exit("no SPECIALNETS section")
wire = (f"    - case_wide_line + ROUTED TopMetal2 8000 + SHAPE STRIPE ( {x0 + 100000} {middle} ) "
        f"( {x0 + 300000} {middle} ) + USE SIGNAL ;\n")
text = (text[:header.start()] + f"SPECIALNETS {int(header.group(1)) + 1} ;\n" + wire + text[header.end():])
Path(sys.argv[2]).write_text(text)
print(f"wide line at y = {middle / 1000:.2f} um from x = {(x0 + 100000) / 1000:.2f} um")
