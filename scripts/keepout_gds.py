# Keep-out of a final GDS: no cell, macro, wire or via below TopMetal2 in
# the square left to the analog team (the specification, Floorplan). Every
# layer of the GDS is read, through the whole hierarchy; a shape counts when
# part of its area lies inside the square. TopMetal2, which may cross it,
# and the two outline layers (the top cell's boundary and the seal ring's),
# which span the die, are the only layers left out. Fill (datatype 22) is
# counted apart: with -rd fill=none it fails too (the ECO and compact
# levels), otherwise it is reported (the main level fills every layer).
#   klayout -b -r scripts/keepout_gds.py -rd gds=FILE -rd keepout="X0 Y0 X1 Y1" [-rd fill=none]

import klayout.db as db

TOP_METAL2 = 134
OUTLINES = {(189, 4): "prBoundary", (39, 4): "EdgeSeal.boundary"}
FILL_DATATYPE = 22

layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"FAIL keepout: {gds} does not read: {error}")
    raise SystemExit(1)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL keepout: {len(tops)} top cells in {gds}, one expected")
    raise SystemExit(1)
top = tops[0]
try:
    box = db.DBox(*[float(value) for value in keepout.split()])
except (NameError, TypeError, ValueError):
    print("FAIL keepout: no box, or one that is not four numbers in um (-rd keepout=\"X0 Y0 X1 Y1\")")
    raise SystemExit(1)
if box.empty() or box.width() <= 0 or box.height() <= 0 or not box.inside(top.dbbox()):
    print(f"FAIL keepout: box {box} is empty or not inside the top cell {top.dbbox()}")
    raise SystemExit(1)
square = db.Region(box.to_itype(layout.dbu))
fill_allowed = globals().get("fill") != "none"

drawn = []
filled = []
read = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == TOP_METAL2 or (info.layer, info.datatype) in OUTLINES:
        continue
    read += 1
    shapes = db.Region(top.begin_shapes_rec_overlapping(index, box.to_itype(layout.dbu)))
    if shapes.is_empty():
        continue
    inside = shapes & square
    if inside.is_empty() or inside.area() == 0:
        continue
    count = shapes.count()
    area = inside.area() * layout.dbu * layout.dbu
    entry = f"{info.layer}/{info.datatype} {count} shapes, {area:.1f} um2"
    (filled if info.datatype == FILL_DATATYPE else drawn).append(entry)

if read == 0:
    print(f"FAIL keepout: no layer below TopMetal2 in {gds}")
    raise SystemExit(1)
problems = []
if drawn:
    problems.append("drawn shapes in the keep-out: " + "; ".join(drawn))
if filled and not fill_allowed:
    problems.append("fill in the keep-out: " + "; ".join(filled))
summary = (f"{read} layers read, box ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}); "
           + ("fill " + "; ".join(filled) if filled else "no fill") + " below TopMetal2")
if problems:
    print("FAIL keepout: " + " | ".join(problems) + "; " + summary)
    raise SystemExit(1)
print("PASS keepout: no cell, macro, wire or via below TopMetal2; " + summary)
