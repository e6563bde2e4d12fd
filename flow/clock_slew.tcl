source [file join [file dirname [info script]] clock_sinks.tcl]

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
  set over [sinks_over $clock_slew_bound]
  if {[dict size $over] == 0} {
    break
  }
  dict for {net places} $over {
    set group_index 0
    foreach group [sink_groups $places] {
      set name [string map {[ _ ] _ . _ / _} $net]_slew_${round}_$group_index
      buffer_loads $net $group sg13g2_buf_8 $name
      incr group_index
      incr slew_buffers
    }
  }
  detailed_placement
}
utl::info FLW 810 "$slew_buffers clock buffers beside sinks over $clock_slew_bound ns of slew"
