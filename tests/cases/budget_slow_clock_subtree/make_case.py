#!/usr/bin/env python3
"""Copy a clock-tree DEF with the root buffer of subtree 7 made a delay cell.

usage: make_case.py CTS.def BAD.def
"""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
net = re.search(r"^\s*- \S+ \( u_core\.u_clock_reset\.subtree\\\[7\\\]\.u_mux\.u_mux X \)(.*?);", text, re.M | re.S)
if not net:
    sys.exit("no net on the output of subtree 7's mux")
buffers = re.findall(r"\( (\S+) A \)", net.group(1))
if not buffers:
    sys.exit("no buffer on the output of subtree 7's mux")
pattern = rf"(^\s*- {re.escape(buffers[0])} )sg13g2_buf_\d+"
bad, count = re.subn(pattern, r"\1sg13g2_dlygate4sd3_1", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{buffers[0]} is no sg13g2_buf cell")
Path(sys.argv[2]).write_text(bad)
print(f"{buffers[0]} is now sg13g2_dlygate4sd3_1")
