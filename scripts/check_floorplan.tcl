# Floorplan and scan targets of a placed fsa_chip database
#
# Usage: CHECK_DB=DATABASE openroad -exit scripts/check_floorplan.tcl, from
# the project root. The flow settings (KEEPOUT_SIZE, MACRO_PLACE_HALO,
# MACRO_BANDS, MACRO_TILE_SHIFT, HUB_SPARES, CORE_UTILIZATION_TARGET,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER) come from the environment, else from
# the configuration files in CHECK_CONFIG (default flow/config.mk; the compact
# level is "flow/config.mk flow/compact.mk"), later files overriding earlier
# ones. Prints one line a check and exits 1 if any check fails or cannot run.

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set configs [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set settings {}
foreach config $configs {
  if {[catch {open $config} channel]} {
    check settings 0 "cannot read $config"
    finish
  }
  foreach line [split [read $channel] \n] {
    if {[regexp {^export\s+(\w+)\s*(\??=)\s*(.*\S)\s*$} $line -> name operator value]
        && !($operator eq "?=" && [dict exists $settings $name])} {
      dict set settings $name $value
    }
  }
  close $channel
}
dict for {name value} $settings {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
foreach name {CHECK_DB KEEPOUT_SIZE MACRO_PLACE_HALO MACRO_BANDS MACRO_TILE_SHIFT HUB_SPARES CORE_UTILIZATION_TARGET
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    check settings 0 "$name is not set"
    finish
  }
}
set numbers [list {*}$::env(MACRO_BANDS) $::env(MACRO_TILE_SHIFT) $::env(HUB_SPARES) $::env(CORE_UTILIZATION_TARGET)]
if {[llength $::env(MACRO_BANDS)] != 7 || [lsearch -not -regexp $numbers {^[0-9]+(\.[0-9]+)?$}] >= 0} {
  check settings 0 "unreadable MACRO_BANDS, MACRO_TILE_SHIFT, HUB_SPARES or CORE_UTILIZATION_TARGET: $numbers"
  finish
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  check database 0 $message
  finish
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Keep-out: the square at the core's north-east corner
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keepout_box [odb::new_Rect [expr {[$core xMax] - $keepout}] [expr {[$core yMax] - $keepout}] [$core xMax] [$core yMax]]

# Macros: the eleven SRAMs, R0 or MX, on the manufacturing grid, inside the
# core, clear of each other and of the keep-out
set grid [expr {round([$tech getManufacturingGrid])}]
if {$grid <= 0} {
  set grid 1
}
set macros {}
set standard_cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
    lappend standard_cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set expected {RM_IHPSG13_1P_512x64_c2_bm_bist 8 RM_IHPSG13_1P_256x32_c2_bm_bist 2 RM_IHPSG13_1P_256x48_c2_bm_bist 1}
set found {}
foreach inst $macros {
  dict incr found [[$inst getMaster] getName]
}
check macros [expr {[lsort -stride 2 $found] eq [lsort -stride 2 $expected]}] "found $found"

set bad_orient {}
set off_grid {}
set outside {}
set in_keepout {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid || ![$inst isFixed]} {
    lappend off_grid [$inst getName]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[overlaps $box $keepout_box]} {
    lappend in_keepout [$inst getName]
  }
}
check macro_orientation [expr {![llength $bad_orient]}] [expr {[llength $bad_orient] ? $bad_orient : "all R0 or MX"}]
check macro_grid [expr {![llength $off_grid]}] [expr {[llength $off_grid] ? "off grid or not fixed: $off_grid" : "all fixed on the [um $grid] um grid"}]
check macro_inside_core [expr {![llength $outside]}] [expr {[llength $outside] ? $outside : "all inside"}]
check macro_keepout [expr {![llength $in_keepout]}] [expr {[llength $in_keepout] ? $in_keepout : "none in the keep-out"}]

set macro_overlaps {}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] < [$b getName] && [overlaps [$a getBBox] [$b getBBox]]} {
      lappend macro_overlaps "[$a getName]/[$b getName]"
    }
  }
}
check macro_overlap [expr {![llength $macro_overlaps]}] [expr {[llength $macro_overlaps] ? $macro_overlaps : "none"}]

# Standard cells: placed, none in the keep-out, none inside a macro's halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set halo_boxes [lmap inst $macros {
  set box [$inst getBBox]
  odb::new_Rect [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
set unplaced 0
set cells_in_keepout {}
set cells_in_halo {}
foreach inst $standard_cells {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[overlaps $box $keepout_box]} {
    lappend cells_in_keepout [$inst getName]
  }
  foreach halo $halo_boxes {
    if {[overlaps $box $halo]} {
      lappend cells_in_halo [$inst getName]
      break
    }
  }
}
check cells_placed [expr {$unplaced == 0 && [llength $standard_cells] > 0}] "[llength $standard_cells] cells, $unplaced unplaced"
check cells_keepout [expr {![llength $cells_in_keepout]}] "[llength $cells_in_keepout] in the keep-out [lrange $cells_in_keepout 0 4]"
check cells_halo [expr {![llength $cells_in_halo]}] "[llength $cells_in_halo] inside a macro halo [lrange $cells_in_halo 0 4]"

# Keep-out blockages: placement, and routing on every layer below TopMetal2
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$keepout_box xMin] && [$box yMin] <= [$keepout_box yMin] && [$box xMax] >= [$keepout_box xMax] && [$box yMax] >= [$keepout_box yMax]} {
    set placement_blocked 1
  }
}
check keepout_placement_blockage $placement_blocked "placement blockage over the keep-out"
set top [[$tech findLayer TopMetal2] getRoutingLevel]
set unblocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $top} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$keepout_box xMin] && [$box yMin] <= [$keepout_box yMin]
        && [$box xMax] >= [$keepout_box xMax] && [$box yMax] >= [$keepout_box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked [$layer getName]
  }
}
check keepout_routing_blockage [expr {![llength $unblocked]}] [expr {[llength $unblocked] ? "open on $unblocked" : "every layer below TopMetal2 blocked"}]

# Power grid: supply layers, nothing below TopMetal2 over the keep-out,
# Metal5 only over the SRAMs
set grid_layers {}
set grid_in_keepout {}
set stray_metal5 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict incr grid_layers $layer
      if {[overlaps $box $keepout_box] && [[$box getTechLayer] getRoutingLevel] < $top} {
        lappend grid_in_keepout "[$net getName] $layer"
      }
      if {$layer eq "Metal5" && [$box getWireShapeType] eq "STRIPE"} {
        set over 0
        foreach inst $macros {
          if {[overlaps $box [$inst getBBox]]} {
            set over 1
            break
          }
        }
        if {!$over} {
          incr stray_metal5
        }
      }
    }
  }
}
set grid_extra [lmap layer [dict keys $grid_layers] {expr {$layer in {Metal1 Metal5 TopMetal1 TopMetal2} ? [continue] : $layer}}]
check grid_layers [expr {![llength $grid_extra] && [dict exists $grid_layers TopMetal2] && [dict exists $grid_layers TopMetal1] && [dict exists $grid_layers Metal5]}] "supply shapes on [dict keys $grid_layers]"
check grid_keepout [expr {![llength $grid_in_keepout]}] "[llength $grid_in_keepout] supply shapes below TopMetal2 over the keep-out"
check grid_metal5 [expr {$stray_metal5 == 0}] "$stray_metal5 Metal5 supply shapes away from the SRAMs"

# Signal routing layers: Metal1 to Metal5
set levels {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer $::env($name)]
  lappend levels [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
}
lassign $levels min_level max_level
check routing_layers [expr {$min_level >= 1 && $min_level <= 2 && $max_level == [[$tech findLayer Metal5] getRoutingLevel]}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
      incr high_wires
    }
  }
}
check routed_layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above $::env(MAX_ROUTING_LAYER)"

# Utilization as the floorplan defines it: cells (no fill or decap) and
# macros over the core less the keep-out. The level's target holds once
# routed, and route7 added 122,342 um2 of cells from placement to its routed
# database (the clock trees, hold repair and repair on the global routes),
# 2.8 points of the main level's core, so the placed database must lie that
# area below the target within half a point either way.
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set usable [expr {double([$core dx]) * [$core dy] - double($keepout) * $keepout}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable}]
set placed_target [expr {$::env(CORE_UTILIZATION_TARGET) - 100.0 * 122342 * $dbu * $dbu / $usable}]
check utilization [expr {abs($utilization - $placed_target) <= 0.5}] [format "%.1f%% for %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
  $utilization $placed_target [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$usable / $dbu / $dbu}]]

# Stack height: page buffers and their halo end below the keep-out
set stack_top [$core yMin]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set stack_top [expr {max($stack_top, [[$inst getBBox] yMax] + $halo_y)}]
  }
}
set stack [expr {$stack_top - [$core yMin]}]
set limit [expr {[$core dy] - $keepout}]
check stack_height [expr {$stack <= $limit}] "[um $stack] um of [um $limit] um"

# Page-buffer rows (0 to 3 from the south) and columns (0 west, 1 east) by
# bank number, as the macro script places them
set row_boxes {}
set column_boxes {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"
      && [regexp {pb[][_.]*(\d+)} [string map {\\ {}} [$inst getName]] -> index]} {
    dict lappend row_boxes [expr {$index / 2}] [$inst getBBox]
    dict lappend column_boxes [expr {$index % 2}] [$inst getBBox]
  }
}
set stack_found 1
foreach row {0 1 2 3} {
  if {![dict exists $row_boxes $row] || [llength [dict get $row_boxes $row]] != 2} {
    set stack_found 0
  }
}
foreach column {0 1} {
  if {![dict exists $column_boxes $column] || [llength [dict get $column_boxes $column]] != 4} {
    set stack_found 0
  }
}
if {!$stack_found} {
  foreach name {south_band channel_c1 hub channel_c2 spine_tracks spare_banks} {
    check $name 0 "no stack of two columns of four page buffers numbered 0 to 7"
  }
} else {
  foreach row {0 1 2 3} {
    dict set row_bottom $row [tcl::mathfunc::min {*}[lmap box [dict get $row_boxes $row] {$box yMin}]]
    dict set row_top $row [tcl::mathfunc::max {*}[lmap box [dict get $row_boxes $row] {$box yMax}]]
  }
  set spine_low [tcl::mathfunc::max {*}[lmap box [dict get $column_boxes 0] {$box xMax}]]
  set spine_high [tcl::mathfunc::min {*}[lmap box [dict get $column_boxes 1] {$box xMin}]]

  # Band heights as placed. The tile move in the macro script may take
  # MACRO_TILE_SHIFT rows at each edge of a band, and no more.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tile_loss [expr {2 * $::env(MACRO_TILE_SHIFT) * $row_height}]
  set bands [list \
    south_band "south band" 1 [$core yMin] [dict get $row_bottom 0] \
    channel_c1 "channel C1" 3 [dict get $row_top 0] [dict get $row_bottom 1] \
    hub "hub" 4 [dict get $row_top 1] [dict get $row_bottom 2] \
    channel_c2 "channel C2" 5 [dict get $row_top 2] [dict get $row_bottom 3]]
  foreach {name label field low high} $bands {
    set planned [expr {round([lindex $::env(MACRO_BANDS) $field] * $dbu)}]
    set budget [expr {$planned - $tile_loss}]
    set height [expr {$high - $low}]
    check $name [expr {$height >= $budget}] \
      "$label [um $height] um as placed, at least [um $budget] um ([um $planned] um less $::env(MACRO_TILE_SHIFT) rows at each edge)"
  }

  # Spine: usable vertical tracks beside the PB2/PB3 row against the nets
  # that cross that row between C1 and the hub. The router's share of each
  # layer is what global routing leaves after the adjustments that
  # flow/route_layers.tcl sets (flow/global_route_pre.tcl reads it).
  set ::adjustments {}
  rename ::set_global_routing_layer_adjustment ::flow_layer_adjustment
  proc ::set_global_routing_layer_adjustment {span adjustment} {
    set tech [ord::get_db_tech]
    set ends [lmap name [split $span -] {$tech findLayer $name}]
    if {"NULL" in $ends} {
      return
    }
    set first [[lindex $ends 0] getRoutingLevel]
    set last [[lindex $ends end] getRoutingLevel]
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $first && [$layer getRoutingLevel] <= $last} {
        dict set ::adjustments [$layer getName] $adjustment
      }
    }
  }
  set read_failed [catch {source flow/route_layers.tcl} message]
  rename ::set_global_routing_layer_adjustment {}
  rename ::flow_layer_adjustment ::set_global_routing_layer_adjustment
  if {$read_failed} {
    check spine_tracks 0 "flow/route_layers.tcl could not be read: $message"
  }
  set adjustments $::adjustments

  # Supply via stacks under the TopMetal1 stripes across the PB2/PB3 row. A
  # track is closed where a minimum-width wire on it would come within the
  # layer's spacing of a via's metal.
  set crossing_low [dict get $row_bottom 1]
  set crossing_high [dict get $row_top 1]
  set ::stripes {}
  set ::stacks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] <= $crossing_low || [$box yMin] >= $crossing_high} {
          continue
        }
        if {[$box isVia]} {
          lappend ::stacks $box
        } elseif {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
          lappend ::stripes [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  # Usable vertical tracks between two x: the router's share of each
  # vertical layer less the tracks that the via stacks close
  proc usable_tracks {range_low range_high adjustments} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set usable 0.0
    set summary {}
    set faults {}
    set stacked_stripes {}
    set stripes_in [lmap stripe $::stripes {expr {[lindex $stripe 1] > $range_low && [lindex $stripe 0] < $range_high ? $stripe : [continue]}}]
    foreach name {Metal2 Metal4} {
      set layer [$tech findLayer $name]
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL" || [$layer getDirection] ne "VERTICAL" || ![dict exists $adjustments $name]} {
        lappend faults "no vertical $name tracks or router adjustment"
        continue
      }
      set tracks [lmap x [$grid getGridX] {expr {$x > $range_low && $x < $range_high ? $x : [continue]}}]
      set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
      set closed {}
      foreach box $::stacks {
        if {[$box xMax] <= $range_low || [$box xMin] >= $range_high} {
          continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] via_x via_y
        set under_stripe ""
        foreach stripe $stripes_in {
          if {[$box xMin] >= [lindex $stripe 0] && [$box xMax] <= [lindex $stripe 1]} {
            set under_stripe $stripe
          }
        }
        if {$under_stripe eq ""} {
          continue
        }
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          set low [expr {$via_x + [$shape xMin] - $reach}]
          set high [expr {$via_x + [$shape xMax] + $reach}]
          foreach x $tracks {
            if {$x > $low && $x < $high} {
              dict set closed $x 1
              dict set stacked_stripes $under_stripe 1
            }
          }
        }
      }
      set share [expr {1.0 - [dict get $adjustments $name]}]
      set usable [expr {$usable + $share * [llength $tracks] - [dict size $closed]}]
      lappend summary [format "%s %d x %.0f%% less %d" $name [llength $tracks] [expr {100 * $share}] [dict size $closed]]
    }
    return [list [expr {int(floor($usable))}] [join $summary {, }] [llength $stripes_in] [dict size $stacked_stripes] $faults]
  }
  set west_low [tcl::mathfunc::min {*}[lmap box [dict get $column_boxes 0] {$box xMin}]]
  set east_high [tcl::mathfunc::max {*}[lmap box [dict get $column_boxes 1] {$box xMax}]]
  lassign [usable_tracks $spine_low $spine_high $adjustments] usable summary stripe_count stacked_count track_faults
  lassign [usable_tracks [$core xMin] $west_low $adjustments] west_usable west_summary - - west_faults
  lassign [usable_tracks $east_high [$core xMax] $adjustments] east_usable east_summary - - east_faults
  set track_faults [concat $track_faults $west_faults $east_faults]

  # Nets with pins in C1 or below and in the hub or above, and how many of
  # them lie wholly west or east of the spine
  set wires 0
  set west_wires 0
  set east_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set below 0
    set above 0
    set west 1
    set east 1
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set west [expr {$west && $x < $spine_low}]
      set east [expr {$east && $x > $spine_high}]
      set below [expr {$below || $y < $crossing_low}]
      set above [expr {$above || $y > $crossing_high}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set west [expr {$west && $x < $spine_low}]
      set east [expr {$east && $x > $spine_high}]
      set below [expr {$below || $y < $crossing_low}]
      set above [expr {$above || $y > $crossing_high}]
    }
    if {$below && $above} {
      incr wires
      incr west_wires $west
      incr east_wires $east
    }
  }
  # A net wholly west or east of the spine may cross in its outer band. What
  # the bands cannot take, and every net with pins on both sides of the
  # spine or in it, crosses in the spine.
  set spanning [expr {$wires - $west_wires - $east_wires}]
  set overflow_west [expr {max(0, $west_wires - $west_usable)}]
  set overflow_east [expr {max(0, $east_wires - $east_usable)}]
  set demand [expr {$spanning + $overflow_west + $overflow_east}]
  set margin [expr {$usable - $demand}]
  check spine_tracks [expr {![llength $track_faults] && $demand <= $usable}] [format \
    "%d wires across the PB2/PB3 row: %d spanning the spine, %d wholly west (west band %d usable tracks), %d wholly east (east band %d); %d for the spine against %d usable tracks in a %s um spine (%s, %d TopMetal1 stripes, %d with via stacks), margin %d (%.0f%%) %s" \
    $wires $spanning $west_wires $west_usable $east_wires $east_usable $demand $usable [um [expr {$spine_high - $spine_low}]] \
    $summary $stripe_count $stacked_count $margin [expr {$demand ? 100.0 * $margin / $demand : 0}] $track_faults]

  # Spare banks: none in the south band or a channel, HUB_SPARES of them at
  # the hub's west end, west of the spine, with their halo inside the hub
  set hub_low [dict get $row_top 1]
  set hub_high [dict get $row_bottom 2]
  set spare_faults {}
  set spare_places {}
  set hub_count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
      continue
    }
    set box [$inst getBBox]
    set name [expr {[regexp {spare[][_.]*(\d+)} [string map {\\ {}} [$inst getName]] -> index] ? "spare $index" : [$inst getName]}]
    set place ""
    foreach {band low high} [list "south band" [$core yMin] [dict get $row_bottom 0] "channel C1" [dict get $row_top 0] \
                               [dict get $row_bottom 1] "channel C2" [dict get $row_top 2] [dict get $row_bottom 3]] {
      if {[$box yMin] < $high && [$box yMax] > $low} {
        lappend spare_faults "$name in the $band"
        set place $band
      }
    }
    if {[$box yMin] < $hub_high && [$box yMax] > $hub_low} {
      incr hub_count
      set place "in the hub at x [um [$box xMin]] to [um [$box xMax]] um"
      if {[$box yMin] - $halo_y < $hub_low || [$box yMax] + $halo_y > $hub_high
          || [$box xMin] - $halo_x < [$core xMin] || [$box xMax] + $halo_x > $spine_low} {
        lappend spare_faults "$name in the hub with its halo outside the hub's west end (x [um [$box xMin]] to [um [$box xMax]], y [um [$box yMin]] to [um [$box yMax]] um)"
      }
    }
    if {[$box yMin] >= [dict get $row_top 3]} {
      set place "in the north band"
    }
    lappend spare_places "$name [expr {$place eq {} ? {beside the stack} : $place}]"
  }
  if {$hub_count != $::env(HUB_SPARES)} {
    lappend spare_faults "$hub_count in the hub for HUB_SPARES $::env(HUB_SPARES)"
  }
  check spare_banks [expr {![llength $spare_faults]}] \
    [expr {[llength $spare_faults] ? [join $spare_faults {; }] : [join $spare_places {, }]}]
}

# Pads: 22 an edge, each port on its edge, three core supply pads an edge
set edge_of_prefix {tgt_ west ch0_ south ch1_ east spi_ north scan_ north core_clk north nand_clk north rst_n north test_mode north}
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set distances [list west $x east [expr {[$die dx] - $x}] south $y north [expr {[$die dy] - $y}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}
set pads_per_edge {}
set supply_per_edge {}
set misplaced {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set edge [edge_of [$inst getBBox]]
  dict incr pads_per_edge $edge
  if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    dict incr supply_per_edge $edge
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {prefix edge} $edge_of_prefix {
    if {[string match $prefix* $name]} {
      set pad ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
          set pad [$iterm getInst]
        }
      }
      if {$pad eq "" || [edge_of [$pad getBBox]] ne $edge} {
        lappend misplaced $name
      }
      break
    }
  }
}
check pad_count [expr {[lsort -stride 2 $pads_per_edge] eq {east 22 north 22 south 22 west 22}}] "pads an edge: $pads_per_edge"
check supply_pads [expr {[lsort -stride 2 $supply_per_edge] eq {east 3 north 3 south 3 west 3}}] "core supply pads an edge: $supply_per_edge"
check pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "off their edge: $misplaced" : "every port on its edge"}]

# Scan chains: four, from scan_in to scan_out through SCD, every scan flop in
# exactly one, chains 0 to 2 balanced on the core clock, chain 3 with a
# lockup latch where it changes clock, none ending on a synchronizer's first
# stage
proc pad_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_iterm [[$iterm getInst] findITerm $pin]
      return [expr {$pad_iterm eq "NULL" ? "NULL" : [$pad_iterm getNet]}]
    }
  }
  return NULL
}

proc pad_inst {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  return NULL
}

# Next scan stages on a net, through buffers the repair added: scan flops by
# SCD, lockup latches by D, scan output pads by c2p
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dllrq* $master])
          || ($pin eq "c2p" && [string match sg13g2_IOPad* $master])} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Clock root of a clock pin: the port whose pad drives it, through buffers,
# inverters and clock gates
proc clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      set pad_net [[$inst findITerm pad] getNet]
      foreach bterm [$pad_net getBTerms] {
        return [list [$bterm getName] $inverted]
      }
      return ""
    }
    if {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    set next ""
    foreach pin {A CLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set next [$inst findITerm $pin]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [pad_net scan_in\[$chain\] p2c]
  if {$net eq "NULL" || [pad_inst scan_out\[$chain\]] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in or scan_out pad net"
    lappend lengths 0
    continue
  }
  set length 0
  set roots {}
  set last ""
  set last_root ""
  set latched 0
  set last_inverted 0
  while 1 {
    set found [scan_loads $net]
    set out_found [expr {[lsearch -exact $found [pad_inst scan_out\[$chain\]]] >= 0}]
    set found [lmap inst $found {expr {[string match sg13g2_IOPad* [[$inst getMaster] getName]] ? [continue] : $inst}}]
    if {[llength $found] == 0 && $out_found} {
      break
    }
    if {[llength $found] != 1} {
      lappend chain_faults "chain $chain has [llength $found] next stages after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set next [lindex $found 0]
    if {[string match sg13g2_dllrq* [[$next getMaster] getName]]} {
      set latched 1
      set net [[$next findITerm Q] getNet]
      continue
    }
    if {![dict exists $scan_flops [$next getName]] || [dict get $scan_flops [$next getName]]} {
      lappend chain_faults "chain $chain loops at [$next getName]"
      break
    }
    dict set scan_flops [$next getName] [expr {$chain + 1}]
    lassign [clock_root [$next findITerm CLK]] root inverted
    if {$last_root ne "" && $root ne $last_root && !$latched && !$last_inverted} {
      lappend chain_faults "chain $chain changes clock from $last_root to $root without a lockup latch"
    }
    set latched 0
    set last_inverted $inverted
    if {$root ni $roots} {
      lappend roots $root
    }
    set last_root $root
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain: [$next getName] drives nothing"
      break
    }
  }
  lappend lengths $length
  if {$chain < 3 && $roots ne "core_clk"} {
    lappend chain_faults "chain $chain runs on [join $roots {, }], not core_clk alone"
  }
  if {$chain == 3 && [lrange $roots end-1 end] ne {nand_clk spi_sck}} {
    lappend chain_faults "chain 3 runs on [join $roots {, }], not the NAND then the SPI clock"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
set unchained [llength [lmap {name chain} $scan_flops {expr {$chain ? [continue] : $name}}]]
check scan_chains [expr {![llength $chain_faults] && $unchained == 0 && [dict size $scan_flops] > 0}] \
  "lengths $lengths, [dict size $scan_flops] scan flops, $unchained outside the chains [lrange $chain_faults 0 3]"
set core_lengths [lrange $lengths 0 2]
check scan_balance [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] "chains 0 to 2: $core_lengths"

finish
