import os
import re
import shutil
import subprocess
import sys
import tempfile

import pya

TOP = "doris_chip"
DBU = 0.001
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
SRAMS = ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
LEFS = [os.path.join(PLATFORM, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + \
       [os.path.join(KIT, "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in SRAMS]
CELL_GDS = [os.path.join(PLATFORM, "gds", name) for name in
            ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")] + \
           [os.path.join(KIT, "libs.ref", "sg13g2_sram", "gds", name + ".gds") for name in SRAMS]

# the kit's fill skips its no-fill layers, drawn here over the keep-out on Metal1 to Metal5
NOFILL = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23)]
# SRAM bit cells that the kit ships without a layout
ALLOW_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# the keep-out is the database's routing blockage on every layer from Metal1 to Metal5
def keepout_and_die(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    boxes = {}
    for layer, *corners in re.findall(r"- LAYER (Metal[1-5])\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        boxes.setdefault(tuple(int(v) for v in corners), set()).add(layer)
    common = [box for box, layers in boxes.items() if len(layers) == 5]
    if len(common) != 1:
        fail(f"{def_file} has {len(common)} blockages on all of Metal1 to Metal5, not one")
    return pya.DBox(*[v / units for v in common[0]]), pya.DBox(*die)


def run_kit_script(script, arguments, files=()):
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(KIT, "libs.tech", "klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(KIT, "libs.tech", "klayout", "tech", "scripts", script)]
    for key, value in arguments.items():
        command += ["-rd", f"{key}={value}" if value is not None else key]
    command += list(files)
    print("gds: " + " ".join(command))
    result = subprocess.run(command, env=environment)
    if result.returncode != 0:
        fail(f"{script} stopped with status {result.returncode}")


def region_of(cell, prefixes):
    region = pya.Region()
    for instance in cell.each_inst():
        if instance.cell.name.startswith(prefixes):
            region.insert(instance.bbox())
    return region.merged()


def fill(cell, region, layer, size, pitch):
    tile = cell.layout().create_cell(f"FILL_{layer[0]}_{layer[1]}")
    tile.shapes(cell.layout().layer(*layer)).insert(pya.DBox(0, 0, size, size))
    margin = (pitch - size) / 2
    footprint = pya.DBox(-margin, -margin, size + margin, size + margin)
    cell.fill_region(region, tile.cell_index(), footprint.to_itype(cell.layout().dbu), None)


def um(value):
    return int(round(value / DBU))


# def_file and gds_file come from klayout's -rd
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.join(PLATFORM, "sg13g2.map")
options.lefdef_config.lef_files = LEFS
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = DBU

# the database's wiring, with the library cells as empty shells that the kit's layouts then fill
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(TOP)
if top is None:
    fail(f"no cell {TOP} in {def_file}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in CELL_GDS:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(TOP)
merged_top.copy_tree(top)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not ALLOW_EMPTY.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout, first {empty[0]}")

keepout, die = keepout_and_die(def_file)
for layer, datatype in NOFILL:
    merged_top.shapes(merged.layer(layer, datatype)).insert(keepout)
print(f"gds: keep-out {keepout}, die {die}")

# front-end fill: the rows, pads and srams leave Activ and GatPoly under their global minimum (35% and
# 15%). Activ tiles go into the ring outside the pads and into the empty channels, GatPoly tiles into
# the core margin and under the bond pads, all clear of the cell outlines, the seal ring and the keep-out
cells = region_of(merged_top, ("sg13g2_", "RM_"))
bond_pads = region_of(merged_top, ("bondpad",))
ring = pya.Region(region_of(merged_top, ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")).bbox())
core = pya.Region(pya.DBox(die.right - keepout.right, die.top - keepout.top, keepout.right, keepout.top).to_itype(merged.dbu))
free = pya.Region(die.enlarged(-45, -45).to_itype(merged.dbu)) - cells.sized(um(1.5)) \
    - pya.Region(keepout.enlarged(2, 2).to_itype(merged.dbu))
activ_zone = (free - ring.sized(um(1.5)) - bond_pads.sized(um(1.5))) + (free & core.sized(um(-1.5)))
poly_zone = (free & ring - core) + (free & bond_pads)
fill(merged_top, activ_zone, (1, 22), 4.0, 5.0)
fill(merged_top, poly_zone, (5, 22), 5.0, 5.8)
chip_area = die.area()
for name, layer in (("Activ", (1, 0)), ("GatPoly", (5, 0))):
    drawn = pya.Region(merged_top.begin_shapes_rec(merged.layer(*layer)))
    drawn += pya.Region(merged_top.begin_shapes_rec(merged.layer(layer[0], 22)))
    print(f"gds: {name} {100 * drawn.merged().area() * merged.dbu ** 2 / chip_area:.1f}% of the die with fill")

# metal fill in the core: the kit's fill pattern needs wide gaps, and left Metal2 to Metal5 under the
# 25% window density between the routes. Squares on a grid still left the rows at 22% on Metal2, so the
# fill follows the free space instead: everything 0.44 um clear of drawn metal (the kit's rules ask
# 0.42), opened to the 1 um minimum width and cut by a 5 um grid with 0.44 um gaps for the 5 um maximum
# size. Pieces that the cut leaves narrower or closer than the rules are dropped. The fill stays out of
# the srams below Metal5 and out of the keep-out. Tiles of each layer run in child processes side by
# side, each 0.22 um clear of its edges, since merging three million wires at once took 20 minutes a layer.
# The kit's rules also bound density from above (60% over the chip, 75% in any 800 um window): filling
# all free space put 68% of fill into core windows on Metal5, over the srams, and 63% on the chip. So
# each tile fills up to FILL_TARGET of its area with its own drawn metal counted, and the squares shrink
# about their grid cells' centres (down to the 1 um minimum width) until the fill meets that target
FILL_TILES = 4
FILL_JOBS = 14
FILL_TARGET = 0.45


def grid_cells(box, size=5.0):
    cells = pya.Region()
    pitch = 5.0 + 0.44
    inset = (5.0 - size) / 2
    y = core_box.bottom + pitch * int((box.bottom - core_box.bottom) / pitch)
    while y < box.top:
        x = core_box.left + pitch * int((box.left - core_box.left) / pitch)
        while x < box.right:
            cells.insert(pya.DBox(x + inset, y + inset, x + inset + size, y + inset + size).to_itype(merged.dbu))
            x += pitch
        y += pitch
    return cells


def tile_fill(number, tile, path):
    search = tile.enlarged(2, 2).to_itype(merged.dbu)
    blocked = pya.Region()
    for datatype in (0, 2, 22, 23, 24):
        blocked += pya.Region(merged_top.begin_shapes_rec_touching(merged.layer(number, datatype), search))
    blocked = blocked.sized(um(0.44))
    blocked += fixed & pya.Region(search)
    if number != 67:
        blocked += srams & pya.Region(search)
    inner = tile.enlarged(-0.22, -0.22)
    inner_region = pya.Region(inner.to_itype(merged.dbu))
    free = (inner_region - blocked).sized(-um(0.5)).sized(um(0.5))
    drawn = pya.Region(merged_top.begin_shapes_rec_touching(merged.layer(number, 0), search)) & inner_region
    wanted = FILL_TARGET * inner_region.area() - drawn.merged().area()

    def cut(size):
        pieces = (free & grid_cells(inner, size)).sized(-um(0.5)).sized(um(0.5))
        bad = pieces.width_check(um(1.0)).polygons(1) + pieces.space_check(um(0.42)).polygons(1)
        return pieces.not_interacting(bad)

    size = 5.0
    pieces = cut(size)
    for _ in range(3):
        if wanted <= 0:
            pieces = pya.Region()
            break
        if pieces.area() <= 1.05 * wanted or size <= 1.0:
            break
        size = max(1.0, round(size * (wanted / pieces.area()) ** 0.5, 2))
        pieces = cut(size)
    print(f"gds: {number}/22 tile {inner}: drawn {drawn.merged().area() / inner_region.area():.3f}, "
          f"fill {pieces.area() / inner_region.area():.3f} in {size} um squares")
    fill_layout = pya.Layout()
    fill_layout.dbu = merged.dbu
    fill_layout.create_cell(TOP).shapes(fill_layout.layer(number, 22)).insert(pieces)
    fill_layout.write(path)


srams = region_of(merged_top, ("RM_",)).sized(um(0.5))
core_box = core.bbox().to_dtype(merged.dbu)
fixed = pya.Region(core_box.enlarged(10, 10).to_itype(merged.dbu)) - core
fixed += pya.Region(keepout.enlarged(0.5, 0.5).to_itype(merged.dbu))
fixed += pya.Region(merged_top.begin_shapes_rec(merged.layer(26, 0))).sized(um(1.0))
fixed += pya.Region(merged_top.begin_shapes_rec(merged.layer(160, 0)))
fill_work = tempfile.mkdtemp(prefix="fill_", dir=os.path.dirname(gds_file))
jobs = []
step_x = core_box.width() / FILL_TILES
step_y = core_box.height() / FILL_TILES
for name, number in (("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    for i in range(FILL_TILES):
        for j in range(FILL_TILES):
            tile = pya.DBox(core_box.left + i * step_x, core_box.bottom + j * step_y,
                            core_box.left + (i + 1) * step_x, core_box.bottom + (j + 1) * step_y)
            jobs.append((name, number, tile, os.path.join(fill_work, f"{name}_{i}_{j}.gds")))
running = {}
failed = []
for job in jobs + [None] * FILL_JOBS:
    while running and (job is None or len(running) >= FILL_JOBS):
        child, status = os.wait()
        name, number, tile, path = running.pop(child)
        if status != 0 or not os.path.exists(path):
            failed.append(f"{name} {tile}")
    if job is None:
        continue
    child = os.fork()
    if child == 0:
        status = 1
        try:
            tile_fill(job[1], job[2], job[3])
            status = 0
        finally:
            os._exit(status)
    running[child] = job
if failed:
    fail(f"core fill stopped in {len(failed)} tiles, first {failed[0]}")
added = {}
for name, number, tile, path in jobs:
    fill_layout = pya.Layout()
    fill_layout.read(path)
    squares = pya.Region(fill_layout.top_cell().begin_shapes_rec(fill_layout.layer(number, 22)))
    merged_top.shapes(merged.layer(number, 22)).insert(squares)
    added[name] = added.get(name, 0) + squares.area()
for name, area in added.items():
    print(f"gds: {name} core fill {100 * area / core.area():.1f}% of the core")
shutil.rmtree(fill_work)

work = tempfile.mkdtemp(prefix="gds_", dir=os.path.dirname(gds_file))
unfilled = os.path.join(work, "unfilled.gds")
merged.write(unfilled)

# seal ring along the die edge, then the kit's metal fill inside it
run_kit_script("sealring.py", {"width": die.width(), "height": die.height(), "input": unfilled,
                               "output": os.path.join(work, "sealed.gds")})
run_kit_script("filler.py", {"output_file": gds_file, "no_activ": None}, [os.path.join(work, "sealed.gds")])
shutil.rmtree(work)
