# Picture of one rail's IR map from scripts/ir_maps.tcl:
#   QT_QPA_PLATFORM=offscreen klayout -z -r scripts/ir_image.py -rd map=RAIL.csv -rd rail=RAIL -rd die=SIZE -rd output=RAIL.png

import pya

TILE = 10.0
BANDS = [(0.5, "#1c2c9c"), (1.0, "#2050d0"), (1.5, "#2090e0"), (2.0, "#20b8b8"), (3.0, "#30c060"),
         (4.0, "#90d030"), (6.0, "#e0d020"), (12.0, "#f09020"), (24.0, "#e04010"), (1e9, "#a00000")]
die = float(die)

# Worst drop in each tile
worst = {}
rows = 0
with open(map) as table:
    if next(table).strip() != "instance,pin,layer,x_um,y_um,drop_mv":
        raise SystemExit(f"{map}: unexpected header")
    for line in table:
        fields = line.rsplit(",", 3)
        x, y, drop = float(fields[1]), float(fields[2]), float(fields[3])
        tile = (int(x // TILE), int(y // TILE))
        worst[tile] = max(drop, worst.get(tile, 0.0))
        rows += 1
if rows == 0:
    raise SystemExit(f"{map}: no rows")

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("ir_map")
outline = layout.layer(1, 0)
top.shapes(outline).insert(pya.DBox(0, 0, die, die))
bands = [layout.layer(10 + number, 0) for number in range(len(BANDS))]
for (column, row), drop in worst.items():
    band = next(number for number, (limit, colour) in enumerate(BANDS) if drop <= limit)
    top.shapes(bands[band]).insert(pya.DBox(column * TILE, row * TILE, (column + 1) * TILE, (row + 1) * TILE))

# Legend to the right of the die, one square per band
labels = layout.layer(2, 0)
step = die / 20.0
top.shapes(labels).insert(pya.DText(f"{rail} drop at 1.25 times", pya.DTrans(die + step, die - 0.3 * step)))
top.shapes(labels).insert(pya.DText("the virus power", pya.DTrans(die + step, die - 0.9 * step)))
for number, (limit, colour) in enumerate(BANDS):
    y = die - (number + 2) * step
    top.shapes(bands[number]).insert(pya.DBox(die + step, y, die + 1.6 * step, y + 0.6 * step))
    lower = 0.0 if number == 0 else BANDS[number - 1][0]
    text = f"over {lower:g} mV" if limit > 1e8 else f"{lower:g} to {limit:g} mV"
    top.shapes(labels).insert(pya.DText(text, pya.DTrans(die + 1.8 * step, y + 0.1 * step)))
top.shapes(labels).insert(pya.DText(f"worst {max(worst.values()):.2f} mV",
                                    pya.DTrans(die + step, die - (len(BANDS) + 2.5) * step)))
top.shapes(labels).insert(pya.DText(f"in {TILE:g} um tiles", pya.DTrans(die + step, die - (len(BANDS) + 3.1) * step)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", str(die / 60.0))
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
sources = [("1/0", 0xe8e8e8), ("2/0", 0x000000)]
sources += [(f"{10 + number}/0", int(colour[1:], 16)) for number, (limit, colour) in enumerate(BANDS)]
for source, colour in sources:
    node = pya.LayerPropertiesNode()
    node.source = f"{source}@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(output, 1200, 800)
print(f"{output}: {rows} pins in {len(worst)} tiles, worst {max(worst.values()):.2f} mV")
