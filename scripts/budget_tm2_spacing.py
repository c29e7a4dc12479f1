"""TopMetal2 spacing of the supply grid by the kit's rule TM2.bR.

usage: $PYTHON_EXE scripts/budget_tm2_spacing.py LAYOUT.def|LAYOUT.gds

A TopMetal2 line wider than 5 um keeps 5 um from any TopMetal2 shape that runs
beside it for more than 50 um. From a DEF, the shapes are the special nets'
wires and vias, read with the technology LEF; from a GDS, layer 134/0.
"""

import os
import sys
import time

import klayout.db as db

SPACE = 5.0
WIDTH = 5.0
RUN = 50.0
TOP_METAL2 = (134, 0)
SHOWN = 20
failures = []


def report(name, ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {text}")
    if not ok:
        failures.append(name)


def read_metal(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith((".def", ".def.gz")):
        config = options.lefdef_config
        config.map_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
        config.read_lef_with_def = False
        config.lef_files = [os.path.abspath(lef) for lef in [os.environ["TECH_LEF"]] + os.environ["LEF_FILES"].split()]
        # supply grid only: no signal wires, pins, cells or blockages
        config.produce_routing = False
        config.produce_pins = False
        config.produce_lef_pins = False
        config.produce_obstructions = False
        config.produce_blockages = False
        config.produce_cell_outlines = False
        config.produce_placement_blockages = False
        config.produce_regions = False
        config.produce_via_geometry = True
        config.produce_special_routing = True
        options.lefdef_config = config
    layout.read(path, options)
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        raise ValueError(f"{path}: no TopMetal2 shapes (layer {TOP_METAL2[0]}/{TOP_METAL2[1]})")
    top = layout.top_cell()
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    return layout, metal


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    if not os.path.exists(path):
        report("tm2 spacing", False, f"no layout {path}")
        return 1
    start = time.time()
    layout, metal = read_metal(path)
    dbu = layout.dbu
    if metal.is_empty():
        raise ValueError(f"{path}: TopMetal2 is empty")

    # As the kit's deck does it: lines of more than 5 um survive shrinking by
    # half the width and growing back, and a pair of edges closer than 5 um
    # counts where its projection exceeds 50 um.
    half = int(round(WIDTH / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, int(round(SPACE / dbu)), False, db.Metrics.Projection, None,
                                   int(round(RUN / dbu)) + 1, None)
    found = []
    for pair in pairs.each():
        box = pair.bbox()
        gap = pair.distance() * dbu
        found.append((gap, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    found.sort()
    report("tm2 spacing", not found,
           f"{len(found)} {'place' if len(found) == 1 else 'places'} where a TopMetal2 line wider than {WIDTH:g} um runs more than {RUN:g} um "
           f"beside a shape closer than {SPACE:g} um; {metal.count()} merged shapes, {wide.count()} of them "
           f"with a wide part ({time.time() - start:.0f} s)")
    for gap, x0, y0, x1, y1 in found[:SHOWN]:
        print(f"      {gap:.3f} um apart over ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um")
    if len(found) > SHOWN:
        print(f"      and {len(found) - SHOWN} more")
    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"FAIL  tm2 spacing            could not run: {error}")
        sys.exit(1)
