#!/usr/bin/env python3
"""Copy the constraints with a 50 ps clock-path slew limit in the functional mode.

usage: make_case.py CONSTRAINTS_DIR BAD_DIR
"""

import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for sdc in source.glob("*.sdc"):
    shutil.copy(sdc, target / sdc.name)
func = target / "func.sdc"
if "set_max_transition" in func.read_text():
    sys.exit(f"{func} already sets a transition limit")
with func.open("a") as text:
    text.write("\n# far below any clock buffer's output slew\nset_max_transition 0.05 -clock_path [all_clocks]\n")
