# The hand-off GDS with one Metal1 fill square (8/22, 2 um) drawn in the
# middle of the keep-out, where the keep-out levels draw no fill below
# TopMetal2; the read-back must reject it
#   klayout -b -r tests/cases/handoff_keepout_fill.py -rd input=GOOD.gds \
#     -rd keepout="X0 Y0 X1 Y1" -rd output=BAD.gds

import klayout.db as db

layout = db.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"{input}: {len(tops)} top cells, expected one")
box = db.DBox(*[float(value) for value in keepout.split()])
centre = box.center()
square = db.DBox(centre.x - 1.0, centre.y - 1.0, centre.x + 1.0, centre.y + 1.0)
tops[0].shapes(layout.layer(8, 22)).insert(square)
layout.write(output)
print(f"{output}: one Metal1 fill square at ({centre.x:.2f}, {centre.y:.2f})")
