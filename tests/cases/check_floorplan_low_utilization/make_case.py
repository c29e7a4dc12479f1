#!/usr/bin/env python3
"""Write a copy of the placed DEF with every eighth logic gate turned into filler.

usage: make_case.py PLACED.def BAD.def
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
count = 0


def to_filler(match):
    global count
    count += 1
    return f"{match.group(1)}sg13g2_fill_1" if count % 8 == 0 else match.group(0)


bad = re.sub(r"^(\s*- \S+ )sg13g2_(?:nand|nor|and|or|xor|xnor|a2|o2|mux|inv|buf)\w*", to_filler, text, flags=re.M)
if count < 1000:
    sys.exit(f"expected thousands of logic gates, found {count}")
Path(sys.argv[2]).write_text(bad)
