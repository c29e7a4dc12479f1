#!/usr/bin/env python3
"""Copy a DEF with subtree 6's test input moved from group 0's gate to group 3's.

usage: make_case.py LAYOUT.def BAD.def
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
pin = r"( u_core.u_clock_reset.subtree\[6\].u_mux.u_mux A1 )"
gate = r"( u_core.u_clock_reset.shift_group\[3\].u_gate.u_gate GCLK )"
if text.count(pin) != 1 or text.count(gate) != 1:
    sys.exit("expected one A1 pin of subtree 6's mux and one GCLK pin of group 3's gate")
text = text.replace(" " + pin, "", 1)
text = text.replace(gate, gate + " " + pin, 1)
Path(sys.argv[2]).write_text(text)
