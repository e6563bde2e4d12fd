# The hand-off GDS without its fill (every datatype 22 layer cleared)
#   klayout -b -r tests/cases/handoff_unfilled.py -rd input=GOOD.gds -rd output=BAD.gds

import klayout.db as db

layout = db.Layout()
layout.read(input)
cleared = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 22]
for index in cleared:
    layout.clear_layer(index)
layout.write(output)
print(f"{output}: {len(cleared)} fill layers cleared")
