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
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend places [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set group_index 0
    while {[llength $places]} {
      lassign [lindex $places 0] first fx fy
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
      set sx 0.0
      set sy 0.0
      set loads {}
      foreach member $group {
        lassign $member pin x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend loads [get_full_name $pin]
      }
      set name [string map {[ _ ] _ . _ / _} $net]_slew_${round}_$group_index
      insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_8 \
        -buffer_name clkbuf_$name -net_name clknet_$name \
        -location [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      incr group_index
      incr slew_buffers
    }
  }
  detailed_placement
}
utl::info FLW 810 "$slew_buffers clock buffers beside sinks over $clock_slew_bound ns of slew"

# Clock fanout
#
# The tree builder can give one of its branch buffers more loads than the
# kit's fanout limit of 8 (route7: 16 branch buffers under each of the
# return path gates' first buffers). Every load of such a net moves to a
# new buffer, eight at most to each, so that all branches gain the same
# delay.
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
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -real -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sx 0.0
    set sy 0.0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set name [string map {[ _ ] _ . _ / _ \\ {}} [$net getName]]_fanout_$group
    insert_buffer -net [$net getName] -load_pins [lmap member $members {lindex $member 0}] \
      -buffer_cell sg13g2_buf_16 -buffer_name clkbuf_$name -net_name clknet_$name \
      -location [list [expr {$sx / [llength $members] / $dbu}] [expr {$sy / [llength $members] / $dbu}]]
    incr fanout_buffers
  }
}
utl::info FLW 813 "$fanout_buffers clock buffers for nets over the fanout limit"
if {$fanout_buffers > 0} {
  detailed_placement
}
