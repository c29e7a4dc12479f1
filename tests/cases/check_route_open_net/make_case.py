#!/usr/bin/env python3
"""Write a copy of the routed DEF with the wire of one net removed and one
SRAM's VDDARRAY! pin left off the supply.

usage: make_case.py ROUTED.def BAD.def
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()

# first routed signal net between two cell pins
nets = text.index("\nNETS ")
routed = re.compile(r"^    - (\S+) \( (?!PIN)\S+ \S+ \) \( \S+ \S+ \)[^;\n]*\+ USE SIGNAL\n\s+\+ ROUTED [^;]*;", re.M)
net = routed.search(text, nets)
if not net:
    sys.exit("no routed signal net found")
bare = re.sub(r"\n\s+\+ ROUTED [^;]*;", " ;", net.group(0))
text = text[:net.start()] + bare + text[net.end():]

# every SRAM but the first on VDDARRAY! by name instead of by wildcard
srams = re.findall(r"^    - (\S+) RM_IHPSG13_1P_\S+ \+", text, re.M)
if len(srams) < 2 or text.count("( * VDDARRAY! )") != 1:
    sys.exit("expected SRAMs and one wildcard VDDARRAY! connection")
named = " ".join(f"( {sram} VDDARRAY! )" for sram in srams[1:])
text = text.replace("( * VDDARRAY! )", named)

Path(sys.argv[2]).write_text(text)
print(f"net {net.group(1)} without wire, {srams[0]} VDDARRAY! on no net")
