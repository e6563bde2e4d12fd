# Bond pad of the compact level: klayout -b -r flow/bondpad.py -rd output_dir=DIR
import os

import pya

try:
    output_dir
except NameError:
    raise RuntimeError("bondpad.py needs -rd output_dir=DIR")

# Sizes (um)
# The cell is drawn with its die-side edge at y = 0. The outer 70 um carry
# the pad and its passivation opening, and the last 7 um towards the I/O
# cell are the metal that leaves the pad, the exit length of the kit's rule
# Pad.fR. The opening keeps 2.5 um of TopMetal2 round it (Pas.c asks 2.1).
name = "fsa_bondpad_70x77"
width = 70.0
length = 77.0
pad_length = 70.0
opening_margin = 2.5

metals = [("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
dfpad = (41, 0)
passiv = (9, 0)
text = (134, 25)

# Via arrays: GDS layer, size and pitch (um)
# Vias lie only in the exit strip, away from the opening, so no TopVia2 is
# under the passivation (Pad.kR). They keep 1.5 um from the pad's edge,
# because the rule Pad.gR flags a TopVia2 within 1.4 um of it.
vias = [(29, 0.19, 0.5), (49, 0.19, 0.5), (66, 0.19, 0.5), (125, 0.42, 0.9), (133, 0.9, 2.0)]
via_field = pya.DBox(1.0, pad_length + 1.5, width - 1.0, length - 1.5)

# Layout
layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell(name)
outline = pya.DBox(0, 0, width, length)
pad = pya.DBox(0, 0, width, pad_length)

for _, number in metals:
    cell.shapes(layout.layer(number, 0)).insert(outline)
cell.shapes(layout.layer(*dfpad)).insert(pad)
cell.shapes(layout.layer(*passiv)).insert(pad.enlarged(-opening_margin, -opening_margin))
cell.shapes(layout.layer(*text)).insert(pya.DText("pad", pya.DTrans(pya.DVector(width / 2, pad_length / 2))))


# Arrays centred in the field, on the 5 nm grid
def grid_start(low, span, size, pitch, count):
    used = size + (count - 1) * pitch
    return low + round((span - used) / 2 / 0.005) * 0.005


for number, size, pitch in vias:
    columns = int((via_field.width() - size) // pitch) + 1
    rows = int((via_field.height() - size) // pitch) + 1
    x0 = grid_start(via_field.left, via_field.width(), size, pitch, columns)
    y0 = grid_start(via_field.bottom, via_field.height(), size, pitch, rows)
    shapes = cell.shapes(layout.layer(number, 0))
    for column in range(columns):
        for row in range(rows):
            x = x0 + column * pitch
            y = y0 + row * pitch
            shapes.insert(pya.DBox(x, y, x + size, y + size))

# The build's stamps hash file contents, so the GDS carries no date
os.makedirs(output_dir, exist_ok=True)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.path.join(output_dir, name + ".gds"), options)

# Abstract for place_bondpad, in the flow platform's bond pad style
lef = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {name}",
    "  CLASS COVER ;",
    "  ORIGIN 0 0 ;",
    f"  FOREIGN {name} 0 0 ;",
    f"  SIZE {width:g} BY {length:g} ;",
    "  SYMMETRY X Y R90 ;",
    "  SITE sg13g2_ioSite ;",
    "  PIN pad",
    "    USE SIGNAL ;",
    "    PORT",
]
rect = f"RECT 0 0 {width:g} {length:g} ;"
for layer, _ in metals:
    lef += [f"      LAYER {layer} ;", f"        {rect}"]
lef += ["    END", "  END pad", "  OBS"]
for layer in ["Metal1"] + [layer for layer, _ in metals]:
    lef += [f"    LAYER {layer} ;", f"      {rect}"]
lef += ["  END", f"END {name}", "", "END LIBRARY", ""]
with open(os.path.join(output_dir, name + ".lef"), "w") as stream:
    stream.write("\n".join(lef))

# Netlist for LVS: one terminal, no devices
with open(os.path.join(output_dir, name + ".cdl"), "w") as stream:
    stream.write(f"* {name}\n.SUBCKT {name} pad\n.ENDS\n")

# Timing view and behavioural model for sign-off: a pad terminal with no
# arcs, and an empty module, since the cell is metal only. The terminal is
# an input, as the LEF's pin without a direction reads.
liberty = f"""library ({name}) {{
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  cell ({name}) {{
    area : {width * length:g};
    dont_touch : true;
    dont_use : true;
    pin (pad) {{
      direction : input;
      capacitance : 0;
    }}
  }}
}}
"""
with open(os.path.join(output_dir, name + ".lib"), "w") as stream:
    stream.write(liberty)
with open(os.path.join(output_dir, name + ".v"), "w") as stream:
    stream.write(f"module {name} (input pad);\nendmodule\n")
