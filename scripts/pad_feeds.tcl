# Feed points of a rail's core supply pads, shared by scripts/ir_sources.tcl
# (sign-off's sources) and scripts/ir_maps.tcl (the hand-off maps)

# One point for each top-layer strap piece of the rail over a pad, in the
# middle of the area where the piece overlaps the pad, so that the straps
# between the pads and the core ring stay in the path. Returns
# {pad layer x_um y_um size_um} for each, size being the overlap's smaller side.
proc pad_feeds {rail master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "no $rail net"
  }
  set feeds {}
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]]
  foreach inst $insts {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set pad [$inst getBBox]
    set found 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {TopMetal1 TopMetal2}} {
          continue
        }
        set x0 [expr {max([$wire xMin], [$pad xMin])}]
        set y0 [expr {max([$wire yMin], [$pad yMin])}]
        set x1 [expr {min([$wire xMax], [$pad xMax])}]
        set y1 [expr {min([$wire yMax], [$pad yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} {
          continue
        }
        lappend feeds [list [$inst getName] $layer [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
          [expr {double(min($x1 - $x0, $y1 - $y0)) / $dbu}]]
        incr found
      }
    }
    if {!$found} {
      error "pad [$inst getName] has no $rail strap"
    }
  }
  return $feeds
}
