# Layer adjustments for global routing
#
# The SRAMs close Metal2 to Metal4 over their area, so every vertical wire
# between the hub and the channels runs in the west band or the spine. With
# the placement's adjustments (0.65 on Metal2, 0.15 on Metal4) route5's
# first route overflowed 747 tiles, 660 of them vertical, most in the west
# band beside page buffer 4. The router gets more of the vertical layers
# (0.4 and 0.05), which routed the same tree database without overflow in
# under three minutes. The placer keeps the scarcer figures of the floorplan.
#
# Metal2's share is a level setting: the compact level's 54 um west band
# (the main level's is 140 um) takes 0.3. At 0.4, rel13's compact route
# ended 20 rounds with 36 tiles over, vertical, in the strip west of the
# core at the height of the upper macro rows, where the band's wires had
# spilled; 40 rounds left 25. At 0.3 the same tree database routed clean in
# 16 rounds.
set_global_routing_layer_adjustment Metal2 $::env(GLOBAL_ROUTE_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
