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
#
# Metal5's share is a level setting too: 0.15 at the main level, 0.05 at the
# compact level. The SRAMs leave Metal5 open and no cell pin is on it, so
# the share it gives up takes nothing from pin access. At 0.15 the compact
# level's route from a6eb88c's placement ended its 20 rounds with horizontal
# tiles one track over in the mouth of the west band between PB2 and the
# spare bank (x 504 um, y 1,037 to 1,188 um) and 65 Metal4 edges over after
# layer assignment; the stage then stopped in the flow's antenna repair
# (EST-0005, which follows every congested end of this stage). At 0.05 the
# same tree database routed clean in 10 rounds and every incremental round
# after the repairs stayed clean; 0.4 on Metal3 also routed clean but ended
# the repairs at -0.577 ns of setup.
set_global_routing_layer_adjustment Metal2 $::env(GLOBAL_ROUTE_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 $::env(GLOBAL_ROUTE_METAL5_ADJUSTMENT)
