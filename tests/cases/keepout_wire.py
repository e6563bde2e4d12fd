# A copy of a level's GDS with one Metal2 wire (10/0, 0.2 um wide) drawn from
# 5 um west of the keep-out into it, 5 um deep, at the height of its middle;
# the keep-out check (scripts/keepout_gds.py) must reject it
#   klayout -b -r tests/cases/keepout_wire.py -rd input=GOOD.gds \
#     -rd keepout="X0 Y0 X1 Y1" -rd output=BAD.gds

import klayout.db as db

layout = db.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"{input}: {len(tops)} top cells, expected one")
box = db.DBox(*[float(value) for value in keepout.split()])
y = box.center().y
wire = db.DBox(box.left - 5.0, y - 0.1, box.left + 5.0, y + 0.1)
tops[0].shapes(layout.layer(10, 0)).insert(wire)
layout.write(output)
print(f"{output}: one Metal2 wire from ({wire.left:.2f}, {y:.2f}) to ({wire.right:.2f}, {y:.2f})")
