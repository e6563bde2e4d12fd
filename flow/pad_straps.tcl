# Straps from every core supply pad to the core ring
#
# pdngen straps the ring to the pad ring's buses only where its strap layer
# meets no bus of the other net: it leaves out all north and south pads, and
# the VDD pads on the east and west edges. Each core supply pad that has no
# strap of its own net gets one here, from its bus pin (TopMetal2 for VDD,
# TopMetal1 for VSS) onto its ring, cut around the other net's shapes on the
# strap layer, with via arrays where the ring lies on the other top layer.
# A pad that already has a strap is left alone, so the script can run again
# on a finished grid.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::clearance [expr {round(3.0 * $dbu)}]
set ::least_width [expr {round(5.0 * $dbu)}]
# A strap is at least 5 um wide, and where it runs beside another shape it
# does so for the pad-to-ring distance, over 50 um: on TopMetal2 that asks
# for 5.0 um of space (the kit's rule TM2.bR, recommended), to the other
# net's shapes as to the net's own. TopMetal1 has no such rule.
set ::wide_space [expr {round(5.0 * $dbu)}]

proc boxes_of {net layer_name {shape_type ""}} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$shape_type ne "" && [$box getWireShapeType] ne $shape_type} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Pin shapes of a pad on one layer, in die coordinates
proc pad_pin_boxes {inst pin_name layer_name} {
  set master [$inst getMaster]
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set xs {}
      set ys {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
          R0     {set point [list $x $y]}
          MX     {set point [list $x [expr {$height - $y}]]}
          MY     {set point [list [expr {$width - $x}] $y]}
          R180   {set point [list [expr {$width - $x}] [expr {$height - $y}]]}
          R90    {set point [list [expr {$height - $y}] $x]}
          R270   {set point [list $y [expr {$width - $x}]]}
          MXR90  {set point [list $y $x]}
          MYR90  {set point [list [expr {$height - $y}] [expr {$width - $x}]]}
        }
        lappend xs [expr {$origin_x + [lindex $point 0]}]
        lappend ys [expr {$origin_y + [lindex $point 1]}]
      }
      lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# On the east and west edges the straps run in x: boxes are swapped into a
# frame where every strap runs in y
proc swap {box} {
  lassign $box x0 y0 x1 y1
  return [list $y0 $x0 $y1 $x1]
}

proc swap_all {boxes} {
  return [lmap box $boxes {swap $box}]
}

proc unswapped {boxes} {
  return $boxes
}

# The shape in a list nearest to a y coordinate
proc nearest_in_y {boxes y} {
  set best {}
  set best_distance inf
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {min(abs($y0 - $y), abs($y1 - $y))}]
    if {$distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  return $best
}

# Intervals in x less the x extent of every box that overlaps an area, with
# clearance (3 um unless given); pieces narrower than the least width are
# dropped
proc cut_around {pieces boxes area {clearance ""}} {
  global least_width
  if {$clearance eq ""} {
    set clearance $::clearance
  }
  foreach box $boxes {
    if {![overlaps $box $area]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set cut_x0 [expr {$x0 - $clearance}]
    set cut_x1 [expr {$x1 + $clearance}]
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$cut_x1 <= $left || $cut_x0 >= $right} {
        lappend kept $piece
        continue
      }
      if {$cut_x0 - $left >= $least_width} {
        lappend kept [list $left $cut_x0]
      }
      if {$right - $cut_x1 >= $least_width} {
        lappend kept [list $cut_x1 $right]
      }
    }
    set pieces $kept
  }
  return $pieces
}

# Pieces end at least the layer's spacing short of the net's own shapes that
# lie beside them: 5.0 um on TopMetal2 (TM2.bR, as above), 1.74 um on
# TopMetal1. Merging into the mesh instead would widen the metal past the
# slit limit where the two meet.
proc keep_space {pieces boxes span space} {
  global least_width
  lassign $span span_x0 span_y0 span_x1 span_y1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $span_y0 || $y0 >= $span_y1} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$x0 >= $right && $x0 - $right < $space} {
        set right [expr {$x0 - $space}]
      }
      if {$left >= $x1 && $left - $x1 < $space} {
        set left [expr {$x1 + $space}]
      }
      if {$right - $left >= $least_width} {
        lappend kept [list $left $right]
      }
    }
    set pieces $kept
  }
  return $pieces
}

# TopMetal1 and TopMetal2 wider than 30 um need slits (Slt.c): a wider piece
# becomes several side by side, a gap apart (3 um on TopMetal1, 5.0 um on
# TopMetal2 for TM2.bR), on the 10 nm grid
proc split_wide {pieces widest gap} {
  set kept {}
  foreach piece $pieces {
    lassign $piece left right
    set width [expr {$right - $left}]
    if {$width <= $widest} {
      lappend kept $piece
      continue
    }
    set count [expr {int(ceil(double($width + $gap) / ($widest + $gap)))}]
    set each [expr {(($width - ($count - 1) * $gap) / $count) / 10 * 10}]
    for {set index 0} {$index < $count} {incr index} {
      set start [expr {$left + $index * ($each + $gap)}]
      lappend kept [list $start [expr {$start + $each}]]
    }
  }
  return $kept
}

# Via array template: a TopMetal1 to TopMetal2 via that pdngen generated
set template NULL
foreach via [$block getVias] {
  if {[$via hasParams] && [[$via getBottomLayer] getName] eq "TopMetal1"
      && [[$via getTopLayer] getName] eq "TopMetal2"} {
    set template $via
    break
  }
}
if {$template eq "NULL"} {
  utl::error FLW 702 "no TopMetal1 to TopMetal2 via in the grid"
}

proc via_array {swire box template} {
  set block [ord::get_db_block]
  set params [$template getViaParams]
  lassign $box x0 y0 x1 y1
  set pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set enclosure_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set enclosure_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set columns [expr {($x1 - $x0 - 2 * $enclosure_x + [$params getXCutSpacing]) / $pitch_x}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure_y + [$params getYCutSpacing]) / $pitch_y}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set name "pad_strap_via_${columns}_${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$template getViaGenerateRule]
    $via setViaParams $params
  }
  # The centre on the 5 nm drawing grid: with 0.9 um cuts 1.06 um apart the
  # array's half width is a whole number of 5 nm steps, so every cut lands on
  # the grid (route8's odd centres gave 1,040 topvia2_drw_Offgrid markers)
  set x [expr {round(($x0 + $x1) / 10.0) * 5}]
  set y [expr {round(($y0 + $y1) / 10.0) * 5}]
  odb::dbSBox_create $swire $via $x $y STRIPE
  return 1
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set pads 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  incr pads
  if {$master_name eq "sg13g2_IOPadVdd"} {
    lassign [list $vdd $vss TopMetal2 vdd] net other layer pin_name
  } else {
    lassign [list $vss $vdd TopMetal1 vss] net other layer pin_name
  }
  set pad [$inst getBBox]
  set pad_box [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]

  # A strap of the net on a top layer already reaches the pad
  set strapped 0
  foreach top_layer {TopMetal1 TopMetal2} {
    foreach box [boxes_of $net $top_layer] {
      if {[overlaps $box $pad_box]} {
        set strapped 1
      }
    }
  }
  if {$strapped} {
    continue
  }

  # Edge, and the frame in which the strap runs in y
  if {[$pad yMin] >= [$core yMax]} {
    lassign {north 0 TopMetal2} side swapped ring_layer
  } elseif {[$pad yMax] <= [$core yMin]} {
    lassign {south 0 TopMetal2} side swapped ring_layer
  } elseif {[$pad xMin] >= [$core xMax]} {
    lassign {east 1 TopMetal1} side swapped ring_layer
  } else {
    lassign {west 1 TopMetal1} side swapped ring_layer
  }
  set frame [expr {$swapped ? "swap_all" : "unswapped"}]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  if {$swapped} {
    set core_box [swap $core_box]
    set pad_box [swap $pad_box]
  }
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  lassign $pad_box pad_x0 pad_y0 pad_x1 pad_y1
  set outward [expr {$pad_y0 >= $core_y1}]
  set core_edge [expr {$outward ? $pad_y0 : $pad_y1}]

  set pin_boxes [pad_pin_boxes $inst $pin_name $layer]
  if {$swapped} {
    set pin_boxes [swap_all $pin_boxes]
  }
  set pin [nearest_in_y $pin_boxes $core_edge]
  if {$pin eq ""} {
    utl::error FLW 703 "pad [$inst getName] has no bus pin on $layer"
  }

  # The net's ring side along this edge
  set ring {}
  set ring_boxes [boxes_of $net $ring_layer RING]
  if {$swapped} {
    set ring_boxes [swap_all $ring_boxes]
  }
  foreach box $ring_boxes {
    lassign $box x0 y0 x1 y1
    if {($x1 - $x0) > ($y1 - $y0) && (($outward && $y0 > $core_y1) || (!$outward && $y1 < $core_y0))} {
      set ring $box
    }
  }
  if {$ring eq ""} {
    utl::error FLW 704 "no [$net getName] ring on the $side side"
  }

  # Strap span: the pin's width, from the pin to the far edge of the ring
  lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
  lassign $ring ring_x0 ring_y0 ring_x1 ring_y1
  set span_y0 [expr {min($pin_y0, $ring_y0)}]
  set span_y1 [expr {max($pin_y1, $ring_y1)}]
  set span [list $pin_x0 $span_y0 $pin_x1 $span_y1]
  set strap_clearance [expr {$layer eq "TopMetal2" ? $::wide_space : $::clearance}]
  set pieces [cut_around [list [list $pin_x0 $pin_x1]] [$frame [boxes_of $other $layer]] $span $strap_clearance]
  set space [expr {$layer eq "TopMetal2" ? $::wide_space : round(1.74 * $dbu)}]
  set pieces [keep_space $pieces [$frame [boxes_of $net $layer]] $span $space]
  set slit [expr {$layer eq "TopMetal2" ? $::wide_space : round(3.0 * $dbu)}]
  set pieces [split_wide $pieces [expr {round(30.0 * $dbu)}] $slit]
  if {![llength $pieces]} {
    utl::error FLW 705 "no room for a strap at pad [$inst getName]"
  }

  # Via arrays keep clear of the grid's own vias where the net's stripes
  # on the strap layer meet the ring
  set via_pieces [cut_around $pieces [$frame [boxes_of $net $layer STRIPE]] $ring]

  set swire [odb::dbSWire_create $net ROUTED]
  foreach piece $pieces {
    lassign $piece left right
    set box [list $left $span_y0 $right $span_y1]
    if {$swapped} {
      set box [swap $box]
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box STRIPE
  }
  set vias 0
  if {$layer ne $ring_layer} {
    foreach piece $via_pieces {
      lassign $piece left right
      set box [list $left $ring_y0 $right $ring_y1]
      if {$swapped} {
        set box [swap $box]
      }
      incr vias [via_array $swire $box $template]
    }
    if {!$vias} {
      utl::error FLW 706 "no via fits at pad [$inst getName]"
    }
  }
  utl::info FLW 707 [format "pad %s: %d %s strap(s) and %d via array(s) to the %s ring" \
    [$inst getName] [llength $pieces] $layer $vias [$net getName]]
}
if {$pads != 12} {
  utl::error FLW 708 "$pads core supply pads found, 12 expected"
}
