# Read-back of the hand-off GDS: top cell, outline, seal ring and fill
#   klayout -b -r scripts/handoff_gds.py -rd gds=FILE -rd die="X0 Y0 X1 Y1" -rd core="X0 Y0 X1 Y1" \
#     [-rd keepout="X0 Y0 X1 Y1"]

import klayout.db as db

# GDS layers by the kit's layer map. The seal ring cell of the kit's
# sealring.py draws the first group; flow/fill.drc writes datatype 22.
SEAL_LAYERS = {"EdgeSeal.drawing": (39, 0), "EdgeSeal.boundary": (39, 4), "Passiv.drawing": (9, 0),
               "Activ.drawing": (1, 0), "pSD.drawing": (14, 0), "Cont.drawing": (6, 0),
               "Metal1.drawing": (8, 0), "Via1.drawing": (19, 0), "Metal2.drawing": (10, 0),
               "Via2.drawing": (29, 0), "Metal3.drawing": (30, 0), "Via3.drawing": (49, 0),
               "Metal4.drawing": (50, 0), "Via4.drawing": (66, 0), "Metal5.drawing": (67, 0),
               "TopVia1.drawing": (125, 0), "TopMetal1.drawing": (126, 0), "TopVia2.drawing": (133, 0),
               "TopMetal2.drawing": (134, 0)}
FILL_LAYERS = {"Activ.filler": (1, 22), "GatPoly.filler": (5, 22), "Metal1.filler": (8, 22),
               "Metal2.filler": (10, 22), "Metal3.filler": (30, 22), "Metal4.filler": (50, 22),
               "Metal5.filler": (67, 22), "TopMetal1.filler": (126, 22), "TopMetal2.filler": (134, 22)}

problems = []
figures = []
die_box = db.DBox(*[float(value) for value in die.split()])
core_box = db.DBox(*[float(value) for value in core.split()])

layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"FAIL gds: {gds} does not read: {error}")
    raise SystemExit(1)

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "fsa_chip":
    problems.append("top cells " + " ".join(cell.name for cell in tops) + ", fsa_chip alone expected")
top = layout.cell("fsa_chip") or tops[0]
if top.dbbox() != die_box:
    problems.append(f"outline {top.dbbox()} against the die {die_box}")
figures.append(f"top cell {top.name} {top.dbbox().width():g} x {top.dbbox().height():g} um")

# Placements of every cell under the top, to count shapes without flattening
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    if index not in placements:
        continue
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + placements[index] * instance.size()

# A cell placed in the top without shapes is a master whose GDS was not merged
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()]
if empty:
    problems.append(f"{len(empty)} masters without shapes ({', '.join(sorted(empty)[:5])})")
figures.append(f"{len(list(top.each_child_cell()))} masters placed")


def layer_index(number, datatype):
    return layout.find_layer(db.LayerInfo(number, datatype))


def shapes(index, cells):
    return sum(layout.cell(cell).shapes(index).size() * placements[cell] for cell in cells)


# Seal ring: the cell that holds EdgeSeal, every layer of the kit's ring in
# it, and an EdgeSeal ring whose opening holds the core
edge_seal = layer_index(*SEAL_LAYERS["EdgeSeal.drawing"])
seal_cells = []
if edge_seal is not None:
    seal_cells = [index for index in placements if not layout.cell(index).shapes(edge_seal).is_empty()]
if not seal_cells:
    problems.append("no EdgeSeal.drawing (39/0) shapes")
else:
    seal_tree = set()
    for index in seal_cells:
        seal_tree.add(index)
        seal_tree.update(layout.cell(index).called_cells())
    parents = {layout.cell(index).name for index in seal_cells}
    missing = [name for name, (number, datatype) in SEAL_LAYERS.items()
               if layer_index(number, datatype) is None
               or shapes(layer_index(number, datatype), seal_tree) == 0]
    if missing:
        problems.append("seal ring without " + ", ".join(missing))
    ring = db.Region(top.begin_shapes_rec(edge_seal)).merged()
    openings = [hole for polygon in ring.each() for hole in range(polygon.holes())]
    inside = db.Region()
    for polygon in ring.each():
        for hole in range(polygon.holes()):
            inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
    core_region = db.Region(core_box.to_itype(layout.dbu))
    if ring.count() != 1 or len(openings) != 1 or not (core_region - inside).is_empty():
        problems.append(f"EdgeSeal forms {ring.count()} polygons with {len(openings)} openings, "
                        "one ring round the core expected")
    boundary = layer_index(*SEAL_LAYERS["EdgeSeal.boundary"])
    if boundary is not None and top.dbbox_per_layer(boundary) != die_box:
        problems.append(f"EdgeSeal.boundary {top.dbbox_per_layer(boundary)} against the die {die_box}")
    figures.append(f"seal ring in {', '.join(sorted(parents))} on {len(SEAL_LAYERS) - len(missing)} of "
                   f"{len(SEAL_LAYERS)} layers, ring {ring.bbox().to_dtype(layout.dbu)}")

# Fill on every layer that the fill script writes, inside the ring
counts = []
for name, (number, datatype) in FILL_LAYERS.items():
    index = layer_index(number, datatype)
    count = 0 if index is None else shapes(index, placements)
    counts.append(f"{name.split('.')[0]} {count}")
    if count == 0:
        problems.append(f"no {name} ({number}/{datatype}) shapes")
    elif seal_cells and not top.dbbox_per_layer(index).inside(ring.bbox().to_dtype(layout.dbu)):
        problems.append(f"{name} reaches outside the seal ring")
figures.append("fill shapes " + ", ".join(counts))

# The ECO level leaves the keep-out without fill below TopMetal2
keepout = globals().get("keepout")
if keepout:
    keepout_box = db.DBox(*[float(value) for value in keepout.split()]).to_itype(layout.dbu)
    inside_keepout = []
    for name, (number, datatype) in FILL_LAYERS.items():
        index = layer_index(number, datatype)
        if name.startswith("TopMetal2") or index is None:
            continue
        count = db.Region(top.begin_shapes_rec_touching(index, keepout_box)).count()
        if count:
            inside_keepout.append(f"{name.split('.')[0]} {count}")
    if inside_keepout:
        problems.append("fill in the keep-out: " + ", ".join(inside_keepout))
    else:
        figures.append("no fill in the keep-out below TopMetal2")

verdict = "FAIL" if problems else "PASS"
print(f"{verdict} gds: " + "; ".join(problems + figures))
if problems:
    raise SystemExit(1)
