#!/usr/bin/env python3
"""Write a copy of the netlist with the gate before one flip-flop swapped, where
the flip-flop drives a pin that the check compares (a macro or a pad).

usage: make_case.py NETLIST.v BAD.v
"""

import re
import sys
from pathlib import Path

SWAPS = {"and2": "or2", "or2": "and2", "nand2": "nor2", "nor2": "nand2"}
COMPARED = ("RM_IHPSG13_", "hsb_rx_phy", "hsb_ser_phy", "sg13g2_IOPad")

text = Path(sys.argv[1]).read_text()
instance = re.compile(r"^ (\w+) (\\?\S+) *\((.*?)\);", re.M | re.S)

cells = []
driver = {}
compared_nets = set()
for match in instance.finditer(text):
    cell, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))
    cells.append((cell, name.lstrip("\\"), pins))
    for output in ("X", "Y"):
        if output in pins:
            driver[pins[output].strip()] = match
    if cell.startswith(COMPARED):
        compared_nets.update(net.strip() for net in pins.values())

# the first flip-flop, by name, that drives a compared pin and whose data comes
# straight from a two-input gate, so a difference shows one cycle after a change
for cell, name, pins in sorted(cells, key=lambda item: item[1]):
    if not (cell.startswith("sg13g2_sdf") and pins.get("Q", "").strip() in compared_nets):
        continue
    gate = driver.get(pins.get("D", "").strip())
    if gate is None:
        continue
    kind = re.match(r"sg13g2_([a-z0-9]+)_(\d+)$", gate.group(1))
    if kind and kind.group(1) in SWAPS:
        break
else:
    sys.exit("no flip-flop that drives a compared pin is fed by a two-input gate to swap")

swapped = f"sg13g2_{SWAPS[kind.group(1)]}_{kind.group(2)}"
start = gate.start(1)
bad = text[:start] + swapped + text[gate.end(1):]
Path(sys.argv[2]).write_text(bad)
print(f"{gate.group(2).lstrip(chr(92))}: {gate.group(1)} -> {swapped}, before {name}")
