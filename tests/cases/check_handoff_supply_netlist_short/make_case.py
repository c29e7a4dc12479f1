# a netlist with supplies that lost one fill cell
import pathlib
import re
import sys

netlist = next(pathlib.Path(sys.argv[1]).glob("*_pg.v"))
text, count = re.subn(r"\n sg13g2_fill_1 [^;]*;", "", netlist.read_text(), count=1)
if count != 1:
    raise SystemExit(f"{netlist}: no fill cell to remove")
netlist.unlink()
netlist.write_text(text)
