# an exception through a pin that the netlist does not have
import pathlib
import sys

sdc = pathlib.Path(sys.argv[1]) / "func.sdc"
text = sdc.read_text() + "set_false_path -through [get_pins u_core.u_missing/Z]\n"
sdc.unlink()
sdc.write_text(text)
