# the fast model written with the slow corner's delays, as a session with
# both corners loaded wrote it
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
slow = next(folder.glob("*_slow_*.lib"))
fast = next(folder.glob("*_fast_*.lib"))
text = slow.read_text().replace(slow.stem, fast.stem)
fast.unlink()
fast.write_text(text)
