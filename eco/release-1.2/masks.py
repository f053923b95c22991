import sys
import time

import pya

# the layers of the kit's GDS map that carry masks from the contact up; a layer counts as changed
# when the two GDS differ on it anywhere, fill included
LAYERS = {
    "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
    "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0),
    "TopVia1": (125, 0), "TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0),
    "Metal1.filler": (8, 22), "Metal2.filler": (10, 22), "Metal3.filler": (30, 22),
    "Metal4.filler": (50, 22), "Metal5.filler": (67, 22), "TopMetal1.filler": (126, 22),
    "TopMetal2.filler": (134, 22), "Activ": (1, 0), "GatPoly": (5, 0), "Activ.filler": (1, 22),
    "GatPoly.filler": (5, 22),
}

start = time.time()
base_path = base
eco_path = eco
layouts = []
for path in (base_path, eco_path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        print(f"masks: {path} has {len(layout.top_cells())} top cells")
        sys.exit(1)
    layouts.append(layout)

changed = []
rows = []
for name, (layer, datatype) in LAYERS.items():
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        top = layout.top_cells()[0]
        regions.append(pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index)))
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu ** 2
    pieces = difference.count()
    rows.append(f"{name},{layer}/{datatype},{pieces},{area:.3f}")
    if pieces:
        changed.append(name)
    print(f"masks: {name} ({layer}/{datatype}): {pieces} differing pieces, {area:.3f} um2", flush=True)

with open(report, "w") as channel:
    channel.write("layer,gds,differing_pieces,differing_area_um2\n")
    channel.write("\n".join(rows) + "\n")
print(f"masks: changed {', '.join(changed) if changed else 'none'}; {time.time() - start:.0f} s")
