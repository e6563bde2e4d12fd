# Routing blockage over the pad ring (sourced by flow/global_route_pre.tcl)
#
# The pads and I/O fillers block Metal1 to Metal5 only up to 2 um from their
# inner edge, and the seal-ring and bond-pad band outside them has no
# obstruction at all in the database (the seal ring joins only the GDS).
# Global routing took that band as a road around the core (route4: 2,218
# tiles over, most on the west pads), so Metal1 to Metal5 are blocked from
# the die edge to 30 um inside the pad cells' inner edge, which leaves the
# pads' pins and the strip between pads and core free.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set depth [expr {round(($::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH) - 30) * $dbu)}]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set ring_boxes [list \
  [list $x0 $y0 $x1 [expr {$y0 + $depth}]] \
  [list $x0 [expr {$y1 - $depth}] $x1 $y1] \
  [list $x0 $y0 [expr {$x0 + $depth}] $y1] \
  [list [expr {$x1 - $depth}] $y0 $x1 $y1]]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach box $ring_boxes {
    odb::dbObstruction_create $block $layer {*}$box
  }
}
utl::info FLW 103 [format "pad ring blocked on Metal1 to Metal5, %.0f um deep" [expr {double($depth) / $dbu}]]
