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
# A west band under 100 um (the compact level's 54 um against the main
# level's 140) gets 0.3 on Metal2. At 0.4, rel13's compact route ended 20
# rounds with 36 tiles over, vertical, in the strip west of the core at the
# height of the upper macro rows, where the band's wires had spilled; 40
# rounds left 25. At 0.3 the same tree database routed clean in 16 rounds.
set west_band [lindex $::env(MACRO_BANDS) 0]
set_global_routing_layer_adjustment Metal2 [expr {$west_band < 100 ? 0.3 : 0.4}]
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
