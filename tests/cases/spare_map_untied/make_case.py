#!/usr/bin/env python3
"""Write a copy of a routed DEF with the first spare input taken off its tie net.

usage: make_case.py ROUTED.def BAD.def
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
nets = re.search(r"^NETS \d+ ;", text, re.M)
if not nets:
    sys.exit(f"{sys.argv[1]}: no NETS section")
tie_net = re.compile(r"^\s*- (spare_g\d{3}_tie_\d+) ", re.M).search(text, nets.end())
if not tie_net:
    sys.exit(f"{sys.argv[1]}: no spare tie net")
pin = re.compile(r"\( (spare_g\d{3}_(?!tie)[a-z0-9]+_\d+) (\w+) \)")
found = pin.search(text, tie_net.end(), text.index(";", tie_net.end()))
if not found:
    sys.exit(f"{sys.argv[1]}: the tie net {tie_net.group(1)} holds no spare input")
print(f"make_case.py: {found.group(1)}/{found.group(2)} taken off {tie_net.group(1)}")
Path(sys.argv[2]).write_text(text[:found.start()] + text[found.end():])
