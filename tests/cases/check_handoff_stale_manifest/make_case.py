# a register map changed after the manifest was written
import pathlib
import sys

registers = next(pathlib.Path(sys.argv[1]).glob("registers.*"))
text = registers.read_text() + "\n"
registers.unlink()
registers.write_text(text)
