#!/usr/bin/env python3
"""Write a copy of the ECO 2 DEF with every spare group placed twice over.

usage: make_case.py ECO2.def BAD.def
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
start = text.index("\nCOMPONENTS ")
end = text.index("END COMPONENTS")
section = text[start:end]
spares = re.findall(r"^\s*- spare_g\S+ [^;]*;", section, flags=re.M | re.S)
if len(spares) < 100:
    sys.exit(f"expected hundreds of spare cells, found {len(spares)}")
copies = "".join("\n" + re.sub(r"- (spare_g\S+)", r"- \1_copy", spare.strip()) for spare in spares)
count = int(re.match(r"\nCOMPONENTS (\d+) ;", section).group(1))
section = re.sub(r"^\nCOMPONENTS \d+ ;", f"\nCOMPONENTS {count + len(spares)} ;", section)
Path(sys.argv[2]).write_text(text[:start] + section.rstrip("\n") + copies + "\n" + text[end:])
