# Macro placement from the data flow
#
# Two columns of four page buffers face each other pin edge to pin edge across
# the channels C1 (PB0 to PB3) and C2 (PB4 to PB7), whose bank ports sit under
# the pins. The hub between the backs of PB2/PB3 and PB4/PB5 holds the
# scheduler, the spine between the columns carries every vertical wire, and
# the command queue and spare banks sit in the north band west of the keep-out.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keepout $::env(KEEPOUT_SIZE)

# Bands and channels (um, from the core's south-west corner), and the
# number of spare banks that go to the west end of the hub
lassign $::env(MACRO_BANDS) west_band south_band spine channel_low hub channel_high north_margin
set hub_spares $::env(HUB_SPARES)

# Origins go on the site width in x and the row height in y, so rows are cut
# cleanly and Metal2 pins land on tracks
proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Bank number from the instance name (u_pb[3], u_pb_3, u_spare[1] ...)
proc bank_index {inst} {
  if {![regexp {(?:pb|spare)[][_.]*(\d+)} [string map {\\ {}} [$inst getName]] -> index]} {
    utl::error FLW 201 "no bank number in [$inst getName]"
  }
  return $index
}

# The global router's tiles are 7.2 um (15 Metal2 pitches) from the die's
# origin. A macro edge deep inside a tile leaves that tile a sliver of
# tracks, and route1 overflowed in exactly those tiles along the spine and the
# pin edges. Those edges are moved to a tile boundary or just past one, at
# most MACRO_TILE_SHIFT sites or rows away. In a tight stack a long move eats
# a channel or pushes the stack into the keep-out, so the limit is per level.
set gcell 7.2
set ::tile_shift $::env(MACRO_TILE_SHIFT)

proc edge_intrusion {low high edge} {
  global gcell
  if {$edge eq "low"} {
    set offset [expr {fmod($low, $gcell)}]
    return [expr {$offset < 1e-6 ? 0.0 : $gcell - $offset}]
  }
  return [expr {fmod($high + 1e-6, $gcell) - 1e-6}]
}

proc best_shift {origin size step edge} {
  set best_shift 0
  set best_cost 1e9
  for {set k -$::tile_shift} {$k <= $::tile_shift} {incr k} {
    set low [expr {$origin + $k * $step}]
    set cost [expr {[edge_intrusion $low [expr {$low + $size}] $edge] + 0.01 * abs($k)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_shift $k
    }
  }
  return [expr {$best_shift * $step}]
}

# x and y from the core's south-west corner; x_edge and y_edge (low, high or
# none) name the edges that go on a tile boundary
proc place_at {inst x y orient {x_edge none} {y_edge none}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double([[$block getCoreArea] xMin]) / $dbu + [snap $x 0.48]}]
  set y [expr {double([[$block getCoreArea] yMin]) / $dbu + [snap $y 3.78]}]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  if {$x_edge ne "none"} {
    set x [expr {$x + [best_shift $x $width 0.48 $x_edge]}]
  }
  if {$y_edge ne "none"} {
    set y [expr {$y + [best_shift $y $height 3.78 $y_edge]}]
  }
  place_macro -macro_name [$inst getName] -orientation $orient -exact -location [list $x $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 206 [format "%s at (%.2f, %.2f) %s, tile intrusion x %.2f y %.2f" [$inst getName] $x $y $orient \
    [expr {$x_edge eq "none" ? 0 : [edge_intrusion $x [expr {$x + $width}] $x_edge]}] \
    [expr {$y_edge eq "none" ? 0 : [edge_intrusion $y [expr {$y + $height}] $y_edge]}]]
}

# Page buffers
set page_buffers [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $page_buffers] != 8} {
  utl::error FLW 202 "expected 8 page buffers, found [llength $page_buffers]"
}
set pb_master [[lindex $page_buffers 0] getMaster]
set pb_width [expr {double([$pb_master getWidth]) / $dbu}]
set pb_height [expr {double([$pb_master getHeight]) / $dbu}]

set column_x [list $west_band [expr {$west_band + $pb_width + $spine}]]
set row_y [list $south_band]
lappend row_y [expr {[lindex $row_y 0] + $pb_height + $channel_low}]
lappend row_y [expr {[lindex $row_y 1] + $pb_height + $hub}]
lappend row_y [expr {[lindex $row_y 2] + $pb_height + $channel_high}]

# Rows 0 and 2 face up (MX), rows 1 and 3 face down (R0)
set row_bottom [dict create]
set row_top [dict create]
foreach inst $page_buffers {
  set index [bank_index $inst]
  set row [expr {$index / 2}]
  set orient [expr {$row % 2 == 0 ? "MX" : "R0"}]
  set column [expr {$index % 2}]
  place_at $inst [lindex $column_x $column] [lindex $row_y $row] $orient \
    [expr {$column == 0 ? "high" : "low"}] [expr {$orient eq "MX" ? "high" : "low"}]
  set box [$inst getBBox]
  dict lappend row_bottom $row [expr {double([$box yMin]) / $dbu - $core_y}]
  dict lappend row_top $row [expr {double([$box yMax]) / $dbu - $core_y}]
}

# Stack budget below the keep-out, as placed
set stack_top [expr {[tcl::mathfunc::max {*}[dict get $row_top 3]] + $halo_y}]
set stack_limit [expr {$core_height - $keepout}]
utl::info FLW 203 [format "macro stack %.2f um of %.2f um below the keep-out" $stack_top $stack_limit]
if {$stack_top > $stack_limit} {
  utl::error FLW 204 "macro stack runs into the keep-out"
}

# North band: the command queue at the core's west edge and the spare banks
# that stay there from the keep-out westwards, all facing down
set queue [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set spares [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} \
  [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]]
if {[llength $queue] != 1 || [llength $spares] != 2} {
  utl::error FLW 205 "expected one queue and two spare macros"
}
set band_height [expr {double([[[lindex $queue 0] getMaster] getHeight]) / $dbu}]
set band_y [expr {$core_height - $north_margin - $band_height}]
place_at [lindex $queue 0] $halo_x $band_y R0 none low

# Hub spares at the west end of the hub, under the backs of PB4 and PB5,
# pins down towards the crossbar's bank ports. The row snap takes them down,
# never up into PB4's halo, since their edges stay off the tile grid.
set spare_width [expr {double([[[lindex $spares 0] getMaster] getWidth]) / $dbu}]
set spare_height [expr {double([[[lindex $spares 0] getMaster] getHeight]) / $dbu}]
if {$hub_spares > 0 && $spare_height + 2 * $halo_y > $hub} {
  utl::error FLW 207 "a spare bank and its halo do not fit in the hub"
}
set spare_x $west_band
foreach inst [lrange $spares 0 [expr {$hub_spares - 1}]] {
  place_at $inst $spare_x [expr {[tcl::mathfunc::min {*}[dict get $row_bottom 2]] - $halo_y - $spare_height}] R0
  set spare_x [expr {$spare_x + $spare_width + 3 * $halo_x}]
}

set spare_x [expr {$core_width - $keepout - 2 * $halo_x - $spare_width}]
foreach inst [lreverse [lrange $spares $hub_spares end]] {
  place_at $inst $spare_x $band_y R0 none low
  set spare_x [expr {$spare_x - $spare_width - 3 * $halo_x}]
}

# Keep-out: no cells, and no wires below TopMetal2
set keepout_box [list [expr {$core_x + $core_width - $keepout}] [expr {$core_y + $core_height - $keepout}] \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
create_blockage -region $keepout_box
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$top_layer getRoutingLevel]} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout_box {expr {round($value * $dbu)}}]
  }
}
