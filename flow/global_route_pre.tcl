source [file join [file dirname [info script]] route_layers.tcl]

# Ports, clock nets and incremental rounds for the router
#
# place_io_terminals gives each pad port two TopMetal2 pins, the strip on the
# pad's pin and the bond pad above it, and the router's pin access stops on
# a port with several pins (DRT-0302). The bond pad stays, since it is where
# the port leaves the chip; the strip lies on the pad's own metal anyway.

set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  set largest NULL
  set largest_area 0
  foreach bpin [$bterm getBPins] {
    set area 0
    foreach box [$bpin getBoxes] {
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    if {$area > $largest_area} {
      set largest $bpin
      set largest_area $area
    }
  }
  foreach bpin [$bterm getBPins] {
    if {$bpin ne $largest} {
      odb::dbBPin_destroy $bpin
      incr removed
    }
  }
}
utl::info FLW 901 "$removed port pins removed, one left on each of [llength [$block getBTerms]] ports"

# No non-default rules on the clock nets
#
# The tree builder gives its upper clock nets double spacing. Global routing
# then drops the rule one net at a time when congested and restarts its
# rounds each time, which on this die did not end; the clock nets route at
# the default rule instead.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 902 "non-default rule taken off $cleared nets"

# Routing blockage over the pad ring (flow/ring_blockage.tcl), set here after
# the grid and placement so that neither sees it
source [file join [file dirname [info script]] ring_blockage.tcl]

# Incremental global routing after repair
#
# The flow's incremental rounds after repair_design and repair_timing run
# without -allow_congestion and with the first call's 20 congestion rounds.
# With a few dozen tiles one track over at the channel mouths, each round
# reroutes far more than the repaired nets, and the first incremental call had
# not ended after 20 minutes in route1 and 13 minutes in route2. Those calls get
# -allow_congestion and three rounds; the detailed router takes the last
# single-track overflow.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion -congestion_iterations 3
    }
    uplevel 1 [list ::flow_global_route {*}$args]
  }
}
