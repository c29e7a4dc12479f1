#!/usr/bin/env python3
"""Copy the generated register map files and edit one reset value in the
table by hand, as if the table had been changed without its source.

usage: make_case.py DOC_DIR OUT_DIR
"""

import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1])
out = Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
for name in ("registers.csv", "registers_table.rst"):
    shutil.copyfile(source / name, out / name)

table = (out / "registers_table.rst").read_text().splitlines(keepends=True)
for number, line in enumerate(table):
    if line.strip() == "- c1" and table[number + 2].strip() == "- 72":
        table[number + 2] = table[number + 2].replace("72", "64")
        break
else:
    sys.exit("no row CHROMA_FILTER.c1 with reset 72 in the table")
(out / "registers_table.rst").write_text("".join(table))
print("registers_table.rst: CHROMA_FILTER.c1 reset 72 -> 64")
