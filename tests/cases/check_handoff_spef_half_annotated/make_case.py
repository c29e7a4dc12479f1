# every second net of the fast corner's SPEF left out
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
spef = next(folder.glob("*_fast_*.spef"))
source = spef.with_suffix(".full")
spef.rename(source)
count = 0
keep = True
with source.open() as lines, spef.open("w") as out:
    for line in lines:
        if line.startswith("*D_NET"):
            count += 1
            keep = count % 2 == 1
        if keep:
            out.write(line)
        if line.startswith("*END"):
            keep = True
source.unlink()
