#!/usr/bin/env python3
"""Copy a DEF with the VDD block pin on the south supply pad removed.

usage: make_case.py LAYOUT.def BAD.def
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
vdd = re.search(r"^    - VDD \+ NET VDD .*?;\n", pins.group(2), re.M | re.S) if pins else None
if not vdd:
    sys.exit("no VDD pin")
# the south pad's pin is the port whose box is 70 um wide at the lowest y
ports = re.findall(r"      \+ PORT\n        \+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\n        \+ FIXED \( -?\d+ (-?\d+) \) \w+\n", vdd.group(0))
blocks = re.findall(r"      \+ PORT\n        \+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\n        \+ FIXED \( -?\d+ -?\d+ \) \w+\n", vdd.group(0))
if len(blocks) < 2:
    sys.exit(f"VDD has {len(blocks)} ports, expected one on every supply pad")
south = min(range(len(blocks)), key=lambda n: int(ports[n]))
changed = vdd.group(0).replace(blocks[south], "", 1)
text = text[:pins.start(2) + vdd.start()] + changed + text[pins.start(2) + vdd.end():]
Path(sys.argv[2]).write_text(text)
