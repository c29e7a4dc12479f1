#!/usr/bin/env python3
"""Copy a DEF with 4,000 more delay cells named as hold repair names its buffers.

usage: make_case.py LAYOUT.def BAD.def
"""

import re
import sys
from pathlib import Path

COUNT = 4000
text = Path(sys.argv[1]).read_text()
header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
if not header:
    sys.exit("no COMPONENTS section")
cells = "".join(f"    - hold{900000 + n} sg13g2_dlygate4sd3_1 + PLACED ( 1200000 1200000 ) N ;\n" for n in range(COUNT))
text = (text[:header.start()] + f"COMPONENTS {int(header.group(1)) + COUNT} ;\n" + cells + text[header.end():])
Path(sys.argv[2]).write_text(text)
