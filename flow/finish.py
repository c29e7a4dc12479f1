import argparse
import os
import sys
import time

import klayout.db as db

# metal fill, um: drawn layer, passes of boxes (width, height, x step, y step)
# and the space to drawn metal; each pass fills what the one before left, and
# "rows" is the Metal1 pass between the rails of the cell rows
SQUARE, SMALL, ROWS = (4.55, 4.55, 5.0, 5.0), (1.6, 1.6, 2.05, 2.05), "rows"
TRACKS = "tracks"
ACROSS, SHORT = (4.9, 1.0, 5.35, 1.45), (1.0, 2.0, 1.44, 2.45)
# the kit's smallest fill square (M2Fil.a1), last on Metal2: the windows
# across the SRAM rows read 24.5% with the passes above, against 25%. It is
# laid again at half its step across and up, in three more passes, which
# take the gaps that the first grid misses; a window west of the core centre
# read 24.9% (MFil.h asks for 25%) once the pad ring took no fill.
TINY = (1.0, 1.0, 1.42, 1.42, (0.5, 0.0), (0.0, 0.5), (0.5, 0.5))
METAL_FILL = {
    "Metal1": (8, [SQUARE, ROWS, SMALL, ACROSS], 0.45),
    "Metal2": (10, [SQUARE, SMALL, TRACKS, ACROSS, SHORT, TINY], 0.42),
    "Metal3": (30, [(2.0, 2.0, 2.9, 2.9)], 0.6),
    "Metal4": (50, [(2.0, 2.0, 2.9, 2.9)], 0.6),
    "Metal5": (67, [(2.0, 2.0, 2.9, 2.9)], 0.6),
    "TopMetal1": (126, [(9.6, 9.6, 12.8, 12.8)], 3.2),
    "TopMetal2": (134, [(9.6, 9.6, 12.8, 12.8)], 3.2),
}
# Activ square, GatPoly square and pitch: the poly square covers its Activ
# square with 0.2 um to spare (GFil.j wants 0.18)
DEVICE_FILL = [(4.6, 5.0, 5.85), (1.6, 2.0, 2.85)]
DEVICE_SPACE = 1.2
# Metal1 boxes between the row rails (0.44 um), and their space to each other
ROW_FILL, ROW_FILL_SPACE = (2.0, 2.3), 0.5
# Metal2 strips centred between two tracks, in three passes a track apart, so
# that each gap of four free tracks between wires takes one. Narrower strips
# would fill the cell bands better, but fill under 1 um breaks M2Fil.a1.
TRACK_PITCH = 0.48
TRACK_STRIPS = {TRACKS: ((1.0, 4.9, 1.44, 5.35), 0.5)}
NO_METAL_FILL = (160, 0)
ACTIV, GATPOLY, FILLER = 1, 5, 22
NOFILL = 23
PR_BOUNDARY = (189, 0)
SEAL_SPACE = 2.0
BOX_SPACE = 2.0
# Metal1 and Metal2 squares inside the black boxes (48%): side and pitch, um,
# and their distance from the box edge
BOX_FILL = {8: (2.0, 2.9), 10: (2.0, 2.9)}
BOX_FILL_EDGE = 3.0
TILE = 250.0

DENSITY = {
    "Activ": [(1, 0), (1, 20), (1, 22)],
    "GatPoly": [(5, 0), (5, 22)],
    **{name: [(number, 0), (number, 22)] for name, (number, _, _) in METAL_FILL.items()},
}


def log(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


def read_design(path, lefs, map_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # the reader takes relative paths from the DEF's folder
    config.map_file = os.path.abspath(map_file)
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.dbu = 0.001
    # every macro as its LEF first, the kit's layouts replace them below
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(path, options)
    return layout


def merge_libraries(layout, top, paths, black_boxes):
    masters = {layout.cell(index).name: layout.cell(index) for index in top.each_child_cell()}
    placed = set()
    for path in paths:
        library = db.Layout()
        library.read(path)
        for name, cell in masters.items():
            if name not in placed and library.has_cell(name):
                cell.clear()
                cell.copy_tree(library.cell(name))
                placed.add(name)
        log(f"{path}: {len(placed)} masters so far")
    missing = [name for name in masters if name not in placed and name not in black_boxes and not name.startswith("VIA_")]
    if missing:
        sys.exit(f"no layout for {len(missing)} masters: {' '.join(sorted(missing)[:10])}")
    for name in black_boxes:
        if name not in masters:
            sys.exit(f"black box {name} is not placed")
    return placed


def macro_sizes(lefs):
    """Width and height, um, of each MACRO in the LEF files."""
    sizes, name = {}, None
    for path in lefs:
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def fill_black_boxes(layout, black_boxes, sizes):
    """Metal1, Metal2, Activ and GatPoly fill inside each black box's own cell.

    A PHY's layout fills its area at integration; until then the stand-in
    cell carries fill at the density that the kit asks of every window, so
    that windows across the box read as they will. The PHY's layout replaces
    the cell by name, fill and all.
    """
    for name in black_boxes:
        if name not in sizes:
            sys.exit(f"black box {name} has no LEF size")
        cell = layout.cell(name)
        width, height = sizes[name]
        frame = db.Region(db.DBox(BOX_FILL_EDGE, BOX_FILL_EDGE, width - BOX_FILL_EDGE, height - BOX_FILL_EDGE).to_itype(layout.dbu))
        for number, (side, pitch) in BOX_FILL.items():
            tile = layout.create_cell(f"{name}_fill_{number}")
            tile.shapes(layout.layer(number, FILLER)).insert(db.DBox(0, 0, side, side).to_itype(layout.dbu))
            step = round(pitch / layout.dbu)
            cell.fill_region(frame, tile.cell_index(), db.Box(0, 0, step, step), db.Point(0, 0))

        # Activ under GatPoly, the smaller device pattern of the core's fill
        activ, poly, device_pitch = DEVICE_FILL[1]
        device = layout.create_cell(f"{name}_device_fill")
        device.shapes(layout.layer(GATPOLY, FILLER)).insert(db.DBox(0, 0, poly, poly).to_itype(layout.dbu))
        inset = (poly - activ) / 2
        device.shapes(layout.layer(ACTIV, FILLER)).insert(db.DBox(inset, inset, inset + activ, inset + activ).to_itype(layout.dbu))
        device_step = round(device_pitch / layout.dbu)
        cell.fill_region(frame, device.cell_index(), db.Box(0, 0, device_step, device_step), db.Point(0, 0))
        log(f"{name}: Metal1, Metal2, Activ and GatPoly fill")


def add_seal_ring(layout, top, path):
    source = db.Layout()
    source.read(path)
    ring = layout.create_cell("hsb_chip_sealring")
    ring.copy_tree(source.top_cell())
    top.insert(db.CellInstArray(ring.cell_index(), db.Trans()))
    return ring


def fill_pass(layout, name, shapes, frame, step, origin=(0.0, 0.0)):
    """A fill cell of boxes (layer number, box in um) within frame, stepped over the die from origin."""
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layout.layer(number, FILLER)).insert(db.DBox(*box).to_itype(layout.dbu))
    dbu = layout.dbu
    return (cell, db.DBox(0, 0, *frame).to_itype(dbu), db.Vector(round(step[0] / dbu), 0), db.Vector(0, round(step[1] / dbu)),
            db.DPoint(*origin).to_itype(dbu))


def square_pass(layout, name, squares, pitch):
    """Squares (layer number, side) centred on a pitch x pitch grid."""
    return fill_pass(layout, name, [(number, ((pitch - side) / 2, (pitch - side) / 2, (pitch + side) / 2, (pitch + side) / 2))
                                    for number, side in squares], (pitch, pitch), (pitch, pitch))


def flat(layout, top, layer, box, skip=()):
    shapes = top.begin_shapes_rec_overlapping(layer, box)
    if skip:
        shapes.unselect_cells(list(skip))
    region = db.Region(shapes)
    region.merged_semantics = True
    return region


def tiles(zone, pitch, dbu):
    step = max(1, round(TILE / pitch)) * round(pitch / dbu)
    box = zone.bbox()
    x0 = (box.left // step) * step
    y0 = (box.bottom // step) * step
    for x in range(x0, box.right, step):
        for y in range(y0, box.top, step):
            yield db.Box(x, y, x + step, y + step)


def fill_layer(layout, top, passes, zone, keep_out):
    """Fill the zone less keep_out(tile) tile by tile; each pass fills what the one before left."""
    reach = max(max(frame.width(), frame.height()) for _, frame, _, _, _ in passes) * layout.dbu
    for tile in tiles(zone, reach, layout.dbu):
        free = zone & db.Region(tile)
        if free.is_empty():
            continue
        free -= keep_out(tile)
        for cell, frame, across, up, origin in passes:
            if free.is_empty():
                break
            rest = db.Region()
            top.fill_region(free, cell.cell_index(), frame, across, up, origin, rest, db.Vector(0, 0), None)
            free = rest
    cells = {cell.cell_index() for cell, *_ in passes}
    return sum(instance.size() for instance in top.each_inst() if instance.cell_index in cells)


def rows(path):
    """Lowest row edge and row height, um, from the DEF's ROW statements."""
    units, edges = 1000, set()
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                edges.add(int(line.split()[4]))
            elif line.startswith("COMPONENTS"):
                break
    if len(edges) < 2:
        sys.exit(f"{path}: no rows")
    edges = sorted(edges)
    return edges[0] / units, min(b - a for a, b in zip(edges, edges[1:])) / units


def outlines(top, box, kinds):
    region = db.Region()
    for instance in top.each_overlapping_inst(box):
        if instance.cell_index in kinds:
            region.insert(instance.bbox())
    return region


def main_gds(args):
    start = time.time()
    layout = read_design(args.def_file, args.lef, args.map)
    dbu = layout.dbu
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {args.top}")
    die = top.bbox()
    log(f"read {args.def_file}: die {die.to_dtype(dbu)}, {top.child_instances()} instances")

    placed = merge_libraries(layout, top, args.gds, args.black_box)
    fill_black_boxes(layout, args.black_box, macro_sizes(args.lef))

    # masters by kind
    cells, pads, macros, boxes = set(), set(), set(), set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name.startswith("VIA_"):
            continue
        cells.add(index)
        if name in args.black_box:
            boxes.add(index)
        elif name.startswith(("sg13g2_IOPad", "bondpad_")):
            pads.add(index)
        elif name.startswith("RM_IHPSG13"):
            macros.add(index)
    log(f"merged {len(placed)} masters in {time.time() - start:.0f} s")

    ring = add_seal_ring(layout, top, args.seal)
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(die)

    # Fill zone: inside the seal ring, off the black boxes, and off the pad
    # cells and bond pads, which carry their own density. The ring's filler
    # and corner cells take metal fill clear of their rails, and no device
    # fill: with the whole ring bare, the die's Metal2 read 30.5% against the
    # 35% that M2.j asks.
    seal = db.Region()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).datatype == 0:
            seal += db.Region(ring.begin_shapes_rec(layer))
    seal.merge()
    zone = seal.holes() - seal.sized(round(SEAL_SPACE / dbu))
    zone -= outlines(top, die, boxes).sized(round(BOX_SPACE / dbu))
    zone.merge()
    zone -= outlines(top, die, pads)
    zone.merge()
    log(f"fill zone {zone.area() * dbu * dbu / 1e6:.3f} mm2 of {die.area() * dbu * dbu / 1e6:.3f} mm2")

    def nofill(number, box):
        return flat(layout, top, layout.layer(number, NOFILL), box)

    # Activ and GatPoly off every cell outline
    passes = [square_pass(layout, f"hsb_fill_device_{at}", [(ACTIV, activ), (GATPOLY, poly)], pitch)
              for at, (activ, poly, pitch) in enumerate(DEVICE_FILL)]
    margin = round((DEVICE_SPACE - min(pitch - poly for _, poly, pitch in DEVICE_FILL) / 2) / dbu)

    def device_keep_out(tile):
        probe = tile.enlarged(margin + round(DEVICE_FILL[0][2] / dbu))
        return (outlines(top, probe, cells) + nofill(ACTIV, probe) + nofill(GATPOLY, probe)).sized(margin)

    count = fill_layer(layout, top, passes, zone, device_keep_out)
    log(f"Activ and GatPoly: {count} squares")

    # metals; below Metal5 the SRAMs are kept whole
    row_bottom, row_height = rows(args.def_file)
    for name, (number, patterns, space) in METAL_FILL.items():
        layer = layout.layer(number, 0)
        gridded = [TRACK_STRIPS[pattern][0] if pattern in TRACK_STRIPS else pattern[:4] for pattern in patterns if pattern != ROWS]
        margin = min(min(x - width, y - height) for width, height, x, y in gridded) / 2
        placements = []
        for pattern in patterns:
            if pattern == ROWS:
                width, height = ROW_FILL
                placements.append((width, height, (width + ROW_FILL_SPACE, row_height), (0.0, row_bottom + (row_height - height) / 2 - margin)))
            elif pattern in TRACK_STRIPS:
                (width, height, *step), centre = TRACK_STRIPS[pattern]
                placements += [(width, height, step, ((phase + centre) * TRACK_PITCH - width / 2 - margin, 0.0)) for phase in range(3)]
            else:
                width, height, *step = pattern[:4]
                origins = [(0.0, 0.0)] + [(step[0] * fx, step[1] * fy) for fx, fy in pattern[4:]]
                placements += [(width, height, step, origin) for origin in origins]
        passes = [fill_pass(layout, f"hsb_fill_{name}_{at}", [(number, (margin, margin, margin + width, margin + height))],
                            (width + 2 * margin, height + 2 * margin), step, origin)
                  for at, (width, height, step, origin) in enumerate(placements)]
        reach = round((space - margin) / dbu)
        skip = macros if number in (8, 10, 30, 50) else set()

        def keep_out(tile, layer=layer, number=number, reach=reach, skip=skip, space=space):
            probe = tile.enlarged(2 * reach + round(6.0 / dbu))
            region = flat(layout, top, layer, probe, skip) + nofill(number, probe)
            region += flat(layout, top, layout.layer(*NO_METAL_FILL), probe)
            return region.sized(reach) + outlines(top, probe, skip).sized(round(space / dbu))

        count = fill_layer(layout, top, passes, zone, keep_out)
        log(f"{name}: {count} boxes")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(args.out, options)
    log(f"wrote {args.out} in {time.time() - start:.0f} s")


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.areas[ix, iy] = area


def main_density(args):
    """Global density and the kit's 800 um windows (400 um steps, the last flush with the die), from 16 um tiles."""
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    die = top.dbbox()
    tile, window, step = 16.0, 800.0, 400.0
    columns, rows = round(die.width() / tile), round(die.height() / tile)

    def starts(length):
        return sorted({*range(0, round((length - window) / tile) + 1, round(step / tile)), round((length - window) / tile)})

    size = round(window / tile)
    lines = [f"{'layer':<10} {'global':>7} {'window min':>11} {'window max':>11}"]
    for name, sources in DENSITY.items():
        processor = db.TilingProcessor()
        processor.threads = args.threads
        processor.tile_size(tile, tile)
        processor.tile_origin(die.left, die.bottom)
        processor.tiles(columns, rows)
        found = [f"l{at}" for at, source in enumerate(sources) if layout.find_layer(*source) is not None]
        for at, source in enumerate(sources):
            if f"l{at}" in found:
                processor.input(f"l{at}", top.begin_shapes_rec(layout.find_layer(*source)))
        areas = Areas()
        processor.output("o", areas)
        if found:
            processor.queue(f"_output(o, ({' + '.join(found)}).area(_tile.bbox) * _dbu * _dbu)")
            processor.execute(f"density of {name}")
        total = sum(areas.areas.values())
        densities = [sum(areas.areas.get((x + i, y + j), 0.0) for i in range(size) for j in range(size)) / window ** 2
                     for x in starts(die.width()) for y in starts(die.height())]
        lines.append(f"{name:<10} {100 * total / die.area():6.1f}% {100 * min(densities):10.1f}% {100 * max(densities):10.1f}%")
        log(lines[-1])
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")


def main_image(args):
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()
    view.zoom_fit()
    for layer in view.each_layer():
        if layer.source_datatype in (FILLER, 4, 25):
            layer.visible = False
    view.save_image(args.out, args.size, args.size)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--map", required=True)
    gds.add_argument("--lef", nargs="+", required=True)
    gds.add_argument("--gds", nargs="+", required=True)
    gds.add_argument("--seal", required=True)
    gds.add_argument("--black-box", nargs="*", default=[])
    gds.add_argument("--out", required=True)
    density = commands.add_parser("density")
    density.add_argument("--gds", required=True)
    density.add_argument("--top", required=True)
    density.add_argument("--threads", type=int, default=1)
    density.add_argument("--out", required=True)
    image = commands.add_parser("image")
    image.add_argument("--gds", required=True)
    image.add_argument("--lyp", required=True)
    image.add_argument("--size", type=int, default=2000)
    image.add_argument("--out", required=True)
    args = parser.parse_args()
    {"gds": main_gds, "density": main_density, "image": main_image}[args.command](args)


if __name__ == "__main__":
    main()
