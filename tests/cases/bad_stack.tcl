# A placed database whose macro stack breaks every budget of the floorplan
# check: each band between the page-buffer rows below its budget, the top
# row pushed up until its halo passes the keep-out's south edge, the east
# column moved in to leave two fifths of the spine, and a spare bank in the
# south band. Moves are taken from the database as placed, so the case
# serves either level.
# Reads $CHECK_GOOD_DB, writes $CHECK_DB; KEEPOUT_SIZE and MACRO_PLACE_HALO in um.

read_db $::env(CHECK_GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

set banks {}
set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {pb[][_.]*(\d+)} [string map {\\ {}} [$inst getName]] -> index]} {
    dict set banks $index $inst
  }
  if {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend spares $inst
  }
}
if {[dict size $banks] != 8} {
  error "expected page buffers 0 to 7, found [dict keys $banks]"
}

proc bottom {args} {
  return [tcl::mathfunc::min {*}[lmap bank $args {[[dict get $::banks $bank] getBBox] yMin}]]
}
proc top {args} {
  return [tcl::mathfunc::max {*}[lmap bank $args {[[dict get $::banks $bank] getBBox] yMax}]]
}
proc whole {distance step} {
  return [expr {int(ceil(double($distance) / $step)) * $step}]
}
proc move {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

# Heights and spine as placed
set south [expr {[bottom 0 1] - [$core yMin]}]
set channel_low [expr {[bottom 2 3] - [top 0 1]}]
set hub [expr {[bottom 4 5] - [top 2 3]}]
set channel_high [expr {[bottom 6 7] - [top 4 5]}]
set stack_room [expr {[$core yMax] - $keepout - [top 6 7] - $halo}]
set spine [expr {[[[dict get $banks 1] getBBox] xMin] - [[[dict get $banks 0] getBBox] xMax]}]

# Top row one row past the keep-out's edge with its halo, and each band cut
# by one macro of the rows beside it (PB0 down, PB1 up, PB5 down, PB4 up).
# The PB2/PB3 row stays where it is, and with it the spine's crossing.
set lift [expr {[whole $stack_room $row_height] + $row_height}]
move [dict get $banks 6] 0 $lift
move [dict get $banks 7] 0 $lift
move [dict get $banks 0] 0 [expr {-[whole [expr {0.6 * $south}] $row_height]}]
move [dict get $banks 1] 0 [whole [expr {0.5 * $channel_low}] $row_height]
move [dict get $banks 5] 0 [expr {-[whole [expr {0.4 * $hub}] $row_height]}]
move [dict get $banks 4] 0 [expr {$lift + [whole [expr {0.5 * $channel_high}] $row_height]}]

# East column in by three fifths of the spine
foreach bank {1 3 5 7} {
  move [dict get $banks $bank] [expr {-[whole [expr {0.6 * $spine}] $site_width]}] 0
}

# A spare bank from the north band to the south band, where it also runs
# into the lowest row
set spare [lindex $spares 0]
foreach inst $spares {
  if {[[$inst getBBox] yMin] > [[$spare getBBox] yMin]} {
    set spare $inst
  }
}
$spare setPlacementStatus PLACED
$spare setOrient R0
$spare setLocation [expr {[$core xMin] + $halo}] [expr {[$core yMin] + $row_height}]
$spare setPlacementStatus FIRM

write_db $::env(CHECK_DB)
