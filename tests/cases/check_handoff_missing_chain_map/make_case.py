import pathlib
import sys

(pathlib.Path(sys.argv[1]) / "chain_map.csv").unlink()
