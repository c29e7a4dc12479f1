# an abstract without the spi_miso pin
import pathlib
import re
import sys

lef = next(pathlib.Path(sys.argv[1]).glob("*.lef"))
text, count = re.subn(r"\n  PIN spi_miso\n.*?\n  END spi_miso", "", lef.read_text(), flags=re.S)
if count != 1:
    raise SystemExit(f"{lef}: no PIN spi_miso to remove")
lef.unlink()
lef.write_text(text)
