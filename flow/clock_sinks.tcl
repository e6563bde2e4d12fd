# Clock sinks and the buffers beside them, for the tree step and the ECO

# A clock buffer of the given cell at the centre of some loads of a net,
# which it then drives; places are {pin x_um y_um}
proc buffer_loads {net places cell name} {
  set sx 0.0
  set sy 0.0
  foreach place $places {
    set sx [expr {$sx + [lindex $place 1]}]
    set sy [expr {$sy + [lindex $place 2]}]
  }
  set count [llength $places]
  insert_buffer -net $net -load_pins [lmap place $places {lindex $place 0}] -buffer_cell $cell \
    -buffer_name clkbuf_$name -net_name clknet_$name -location [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Register and SRAM clock pins over a slew bound, by net, each as
# {pin x_um y_um}. A pin is placed where it is: an SRAM's clock pin lies on
# its bottom edge, hundreds of microns from the macro's origin, where
# route12's tree step put its buffers (three in a row before each of four
# SRAMs, whose clock pins stayed at up to 0.52 ns once routed).
proc sinks_over {bound} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {A_CLK A_BIST_CLK} {
        set pin [sta::find_pin [$inst getName]/$name]
        if {$pin eq "NULL" || $pin eq ""} {
          utl::error FLW 1019 "[$inst getName]/$name: no such pin in the timer"
        }
        dict set sinks [$inst getName]/$name $pin
      }
    }
  }
  set over [dict create]
  dict for {name pin} $sinks {
    if {[get_property $pin slew_max] > $bound} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      dict lappend over [get_full_name [get_nets -of_objects $pin]] [list $pin [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  return $over
}

# Places in groups of neighbours, within 40 um of each group's first and
# eight at most
proc sink_groups {places} {
  set groups {}
  while {[llength $places]} {
    lassign [lindex $places 0] -> fx fy
    set group {}
    set rest {}
    foreach place $places {
      lassign $place pin x y
      if {abs($x - $fx) + abs($y - $fy) <= 40.0 && [llength $group] < 8} {
        lappend group $place
      } else {
        lappend rest $place
      }
    }
    lappend groups $group
    set places $rest
  }
  return $groups
}
