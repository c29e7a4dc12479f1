#!/usr/bin/env python3
"""Write a copy of the register map with the reset value of one field changed
in its lowest bit.

usage: make_case.py MAP.csv BAD.csv [REGISTER.FIELD]
"""

import sys
from pathlib import Path

target = sys.argv[3] if len(sys.argv) > 3 else "OFFSET_IN.offset_c"
register, field = target.split(".")

lines = Path(sys.argv[1]).read_text().splitlines(keepends=True)
changed = 0
for number, line in enumerate(lines):
    cells = line.rstrip("\n").split(",")
    if line.startswith("#") or len(cells) != 8 or cells[1:3] != [register, field]:
        continue
    digits = len(cells[5]) - 2
    cells[5] = f"0x{int(cells[5], 16) ^ 1:0{digits}X}"
    lines[number] = ",".join(cells) + "\n"
    changed += 1
    print(f"{target} reset {line.split(',')[5]} -> {cells[5]}")

if changed != 1:
    sys.exit(f"{target}: {changed} rows in {sys.argv[1]}, expected one")
Path(sys.argv[2]).write_text("".join(lines))
