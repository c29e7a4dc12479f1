"""The kit's seal ring PCell as large as the die, with its edge box set.

klayout -n sg13g2 -zz -r flow/sealring.py -rd width=W -rd height=H -rd edge=E -rd output=OUT
"""

import pya

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise SystemExit("no SG13_dev PCell library: run klayout with -n sg13g2 and KLAYOUT_PATH at the kit")
declaration = library.layout().pcell_declaration("sealring")
if declaration is None:
    raise SystemExit("SG13_dev has no sealring PCell")

# the PCell's width and length count without the edge box on either side
edge_box = float(edge)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sealring_top")
ring = layout.add_pcell_variant(library, declaration.id(), {
    "w": f"{float(width) - 2 * edge_box}u",
    "l": f"{float(height) - 2 * edge_box}u",
    "edgeBox": f"{edge_box}u",
})
top.insert(pya.CellInstArray(ring, pya.Trans()))
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
