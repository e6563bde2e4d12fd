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

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Clock fanout
#
# The tree builder can give one of its branch buffers more loads than the
# kit's fanout limit of 8 (route7: 16 branch buffers under each of the
# return path gates' first buffers). Every load of such a net moves to a
# new buffer, eight at most to each, so that all branches gain the same
# delay. This comes first, so that the slew step below sees the new nets.
set fanout_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -real -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set name [string map {[ _ ] _ . _ / _ \\ {}} [$net getName]]_fanout_$group
    buffer_loads [$net getName] [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] \
      sg13g2_buf_16 $name
    incr fanout_buffers
  }
}
utl::info FLW 813 "$fanout_buffers clock buffers for nets over the fanout limit"
if {$fanout_buffers > 0} {
  detailed_placement
}

# Clock pin slew
#
# Sign-off holds every register and SRAM clock pin to 150 ps at the typical
# corner. In route6, 174 pins were over it, up to 399 ps: the tree builder
# hangs registers that lie far apart (behind clock gates, and the SRAMs on
# their own branch) on one buffer, whose wires then set the slew however
# strong it is. Sinks over the bound get a buffer of their own beside them,
# shared by the over-bound sinks of the same net within 40 um. The bound is
# taken at the slow corner, where slews run about a third above the typical
# ones: 0.17 ns.
set clock_slew_bound 0.17
set slew_buffers 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set sinks [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {A_CLK A_BIST_CLK} {
        dict set sinks [$inst getName]/$name [get_pins [$inst getName]/$name]
      }
    }
  }
  set over [dict create]
  dict for {name pin} $sinks {
    if {[get_property $pin slew_max] > $clock_slew_bound} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {[dict size $over] == 0} {
    break
  }
  dict for {net pins} $over {
    set places {}
    foreach pin $pins {
      # The pin's own place: an SRAM's clock pin lies on its bottom edge,
      # hundreds of microns from the macro's origin, where route12's
      # buffers went (three in a row before each of four SRAMs, whose
      # clock pins stayed at up to 0.52 ns once routed)
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend places [list [get_full_name $pin] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    set group_index 0
    while {[llength $places]} {
      lassign [lindex $places 0] -> fx fy
      set group {}
      set rest {}
      foreach place $places {
        lassign $place pin x y
        if {abs($x - $fx) + abs($y - $fy) <= 40.0 && [llength $group] < 8} {
          lappend group [list $pin $x $y]
        } else {
          lappend rest $place
        }
      }
      set places $rest
      set name [string map {[ _ ] _ . _ / _} $net]_slew_${round}_$group_index
      buffer_loads $net $group sg13g2_buf_8 $name
      incr group_index
      incr slew_buffers
    }
  }
  detailed_placement
}
utl::info FLW 810 "$slew_buffers clock buffers beside sinks over $clock_slew_bound ns of slew"
