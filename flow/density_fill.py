# Density fill of ijroc: Activ, GatPoly and Metal1 to Metal5

# The kit's filler script fills the top metals well, but its Activ and GatPoly step takes far
# longer on a die this size, and its Metal1 to Metal5 pattern (squares 1.5 to 2 um apart)
# leaves the logic's 800 um windows at 15 to 23%, under the 25% minimum. These layers are
# filled here instead, with tighter patterns. Where routing leaves only narrow channels, as
# in the lanes' windows of release 2.0 (22.9% on Metal2 with squares alone), bars along the
# channels bring the windows back over 25%. Front-end fill goes only where no cell lies,
# since no device layer may be drawn over a cell. All fill stays inside the seal ring.

import klayout.db as db

EDGE_SEAL = (39, 0)
CELL_OUTLINE = (189, 4)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
FILL_DATATYPE = 22
PIN_DATATYPE = 2
NO_FILL_DATATYPE = 23
SLIT_DATATYPE = 24

# Front-end keep-out around cells and the seal ring, in um. Activ fill keeps 1.1 um from
# GatPoly and contacts and 1.0 um from NWell, and GatPoly fill 1.1 um from every front-end
# layer, so 1.5 um from a cell outline covers whatever the cell draws at its edge.
CELL_MARGIN = 1.5

# A front-end tile holds an Activ square and a GatPoly bar beside it. The Activ square stays
# under the 5 um width limit, GatPoly fill keeps 1.1 um from Activ fill, and the rows keep
# 0.8 um, the GatPoly filler spacing. Small tiles then fill what the large ones leave.
FRONT_END_TILES = [
    {"name": "large", "activ": 4.9, "gatpoly": 3.0},
    {"name": "small", "activ": 1.6, "gatpoly": 0.8},
]
SIDE_GAP = 1.1
ROW_GAP = 0.8

# Metal fill squares keep 0.42 um from metal of their layer and 1.0 um from TRANS. Large
# squares go first, then squares of the 1 um minimum width into what is left. On Metal1 the
# cells leave room only between the rails of each row, about 2.5 um high once the spacing is
# kept, so Metal1 first gets a row of squares in step with the cell rows.
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_TILES = [
    {"name": "large", "size": 2.4, "gap": 0.6},
    {"name": "small", "size": 1.0, "gap": 0.5},
]
ROW_TILE = {"name": "rows", "size": 2.4, "gap": 0.6}
METAL_SPACE = 0.42
# Channel tiles stay under the filler's 5 um maximum width.
FILL_SPACE = 0.42
CHANNEL_TILES = [
    {"name": "bar_upright", "width": 1.0, "height": 4.8},
    {"name": "bar_across", "width": 4.8, "height": 1.0},
    {"name": "short_upright", "width": 1.0, "height": 2.4},
    {"name": "short_across", "width": 2.4, "height": 1.0},
    {"name": "square", "width": 1.0, "height": 1.0},
]
DRAWING_GRID = 0.005
SNAP_ROOM = 0.01
TRANS_SPACE = 1.0
RAIL_WIDTH = 0.44

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
shapes = db.DeepShapeStore()
shapes.threads = 4


def um(value):
    return int(round(value / dbu))


def layer_region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), shapes)


def tile_count(cell):
    return sum(instance.size() for instance in top.each_inst()
               if instance.cell_index == cell.cell_index())


def fill_tiles(region, tiles, origin):
    for cell, box in tiles:
        left_over = db.Region()
        top.fill_region(region, cell.cell_index(), box, origin, left_over, db.Vector(), None)
        print(f"density fill: {tile_count(cell)} tiles of {cell.name}", flush=True)

        # Slivers too narrow for any tile are dropped, which keeps the next pass quick.
        opening = um(0.45)
        region = left_over.sized(-opening).sized(opening)


# Fill frame
# The seal ring's inner edge bounds the fill.
outlines = db.Region()
seal_ring = None
for instance in top.each_inst():
    if instance.cell.name == "sealring":
        seal_ring = instance
    else:
        outlines.insert(instance.bbox())
if seal_ring is None:
    raise SystemExit("density fill: the layout has no seal ring")
frame = layer_region(*EDGE_SEAL).merged()
frame.flatten()
frame = frame.holes()
seal_band = layer_region(*EDGE_SEAL)
seal_band.flatten()
origin = frame.bbox().p1

# Activ and GatPoly
free = frame - outlines.merged().sized(um(CELL_MARGIN)) - seal_band.sized(um(CELL_MARGIN))
tiles = []
for size in FRONT_END_TILES:
    cell = layout.create_cell(f"ijroc_fill_front_end_{size['name']}")
    activ = size["activ"]
    gatpoly_left = activ + SIDE_GAP
    gatpoly_right = gatpoly_left + size["gatpoly"]
    cell.shapes(layout.layer(1, FILL_DATATYPE)).insert(db.Box(0, 0, um(activ), um(activ)))
    cell.shapes(layout.layer(5, FILL_DATATYPE)).insert(
        db.Box(um(gatpoly_left), 0, um(gatpoly_right), um(activ)))
    tiles.append((cell, db.Box(0, 0, um(gatpoly_right + SIDE_GAP), um(activ + ROW_GAP))))
fill_tiles(free, tiles, origin)

# Cell rows
# Every filler cell sits on a row, so the lowest one's outline gives the rows' origin and
# its height their pitch. The outline is the cell's boundary layer, since its rails stick
# out of the row.
outline_layer = layout.find_layer(*CELL_OUTLINE)
row_bottom = None
row_height = None
rows = db.Box()
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_fill_"):
        box = instance.cell.bbox_per_layer(outline_layer).transformed(instance.trans)
        rows += box
        if row_bottom is None or box.bottom < row_bottom:
            row_bottom = box.bottom
            row_height = box.height()
if row_bottom is None:
    raise SystemExit("density fill: no filler cell gives the rows")
row_square = db.Box(0, 0, um(ROW_TILE["size"]), um(ROW_TILE["size"]))
row_origin = db.Point(origin.x, row_bottom + um(RAIL_WIDTH / 2 + METAL_SPACE))
row_step = db.Vector(row_square.width() + um(ROW_TILE["gap"]), 0)
column_step = db.Vector(0, row_height)

# Metal1 to Metal5
trans_keep_out = layer_region(*TRANS).sized(um(TRANS_SPACE)) + layer_region(*NO_METAL_FILL)
for name, layer in METAL_LAYERS.items():
    metal = layer_region(layer, 0) + layer_region(layer, PIN_DATATYPE)
    keep_out = metal.sized(um(METAL_SPACE)) + layer_region(layer, NO_FILL_DATATYPE) \
        + layer_region(layer, SLIT_DATATYPE) + trans_keep_out
    keep_out.flatten()
    free = frame - keep_out
    # Row squares go only where the rows lie. Their footprint holds no gap, so their spacing
    # is cut from what is left.
    if name == "Metal1":
        cell = layout.create_cell(f"ijroc_fill_metal1_{ROW_TILE['name']}")
        cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(row_square)
        row_area = db.Region(rows)
        left_over = db.Region()
        top.fill_region(free & row_area, cell.cell_index(), row_square, row_step, column_step,
                        row_origin, left_over, db.Vector(), None, db.Box())
        print(f"density fill: {tile_count(cell)} tiles of {cell.name}", flush=True)
        placed = layer_region(layer, FILL_DATATYPE)
        placed.flatten()
        free = (free - row_area) + left_over - placed.sized(um(ROW_TILE["gap"]))

    tiles = []
    for size in METAL_TILES:
        cell = layout.create_cell(f"ijroc_fill_{name.lower()}_{size['name']}")
        cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(
            db.Box(0, 0, um(size["size"]), um(size["size"])))
        pitch = um(size["size"] + size["gap"])
        tiles.append((cell, db.Box(0, 0, pitch, pitch)))
    fill_tiles(free, tiles, origin)

    # Bars and squares between routed wires
    # The grid's squares leave long channels between wires of the preferred direction.
    # Bars along them, then squares, fill those channels, each placed where it fits best
    # and kept the filler spacing from every shape placed before. Such a tile lands off the
    # 5 nm drawing grid, so it keeps 10 nm more than the spacing and is then moved down and
    # left onto the grid.
    for shape in CHANNEL_TILES:
        cell = layout.create_cell(f"ijroc_fill_{name.lower()}_{shape['name']}")
        cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(
            db.Box(0, 0, um(shape["width"]), um(shape["height"])))
        pitch_box = db.Box(0, 0, um(shape["width"] + FILL_SPACE + SNAP_ROOM),
                           um(shape["height"] + FILL_SPACE + SNAP_ROOM))
        placed = layer_region(layer, FILL_DATATYPE)
        placed.flatten()
        channels = (free - placed.sized(um(FILL_SPACE + SNAP_ROOM))).sized(-um(SNAP_ROOM))
        fill_tiles(channels, [(cell, pitch_box)], None)

        # The tiles become plain boxes of the top cell, each moved onto the grid.
        grid = um(DRAWING_GRID)
        tile = cell.bbox()
        boxes = []
        for parent in cell.each_parent_inst():
            for trans in parent.child_inst().cell_inst.each_trans():
                box = tile.transformed(trans)
                shift = db.Vector(box.left % grid, box.bottom % grid)
                boxes.append(box.moved(-shift))
        layout.delete_cell(cell.cell_index())
        fill_shapes = top.shapes(layout.layer(layer, FILL_DATATYPE))
        for box in boxes:
            fill_shapes.insert(box)
        print(f"density fill: {len(boxes)} tiles of {shape['name']} on {name}", flush=True)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
