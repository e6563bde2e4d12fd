# Clock leaves across the SRAMs
#
# The registers behind one clock gate often lie on both sides of an SRAM
# row, such as a FIFO entry between its channel engine and the bank ports.
# The tree builder divides them by position alone, and moves a buffer that
# falls on a macro to its nearest edge, so a leaf buffer can sit on one side
# of a row with its registers on the other, or drive registers on both. No
# vertical wire crosses an SRAM (Metal2 to Metal4 are blocked and Metal5 runs
# across), so such a net is routed round the row, through the spine or an
# outer band: in route13 these leaf nets ran 2 to 5 times the length that the
# placement's estimate gave them, up to 0.39 ns at the slow corner.
#
# The loads of each clock net with registers on it are grouped by side, and
# every group across a macro from the net's buffer gets a buffer of its own
# beside it, on the same net. The buffer stays where it is, which costs
# those sinks one level: moving it to its sinks' side instead put the long
# wire on the branch above, whose other buffers then saw up to 1.7 ns of
# slew and came 0.8 ns late. A buffer that now drives such a wire is
# sized up to sg13g2_buf_16, so that its own sinks keep a sharp edge.

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# Whether every vertical wire between two points {x y} in um must cross a
# macro, that is, whether the macros spanning their height cover the whole
# width between them
proc across_macro {a b} {
  global macro_boxes
  lassign $a ax ay
  lassign $b bx by
  set left [expr {min($ax, $bx)}]
  set right [expr {max($ax, $bx)}]
  set bottom [expr {min($ay, $by)}]
  set top [expr {max($ay, $by)}]
  set spans {}
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $top && $y1 > $bottom && $x1 > $left && $x0 <= $right} {
      lappend spans [list $x0 $x1]
    }
  }
  set covered $left
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $covered} {
      return 0
    }
    set covered [expr {max($covered, $x1)}]
  }
  return [expr {[llength $spans] > 0 && $covered >= $right}]
}

# A place for a buffer among some sinks {iterm x y}: their centre, or the
# sink nearest to it where the centre lies on a macro or its halo
proc leaf_place {sinks} {
  global macro_boxes
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  set x [expr {$sx / [llength $sinks]}]
  set y [expr {$sy / [llength $sinks]}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 20 && $x < $x1 + 20 && $y > $y0 - 20 && $y < $y1 + 20} {
      set nearest [lindex [lsort -real -index 0 [lmap sink $sinks {
        list [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}] [lindex $sink 1] [lindex $sink 2]
      }]] 0]
      return [lrange $nearest 1 2]
    }
  }
  return [list $x $y]
}

source [file join [file dirname [info script]] clock_sinks.tcl]

# Clock gates across the SRAM rows
#
# A clock gate is placed with its enable logic, and the tree builder puts
# the root of its gated tree among the registers behind it. Where that root
# lies across an SRAM row from the gate, the gate's own output, from a cell
# of drive 1, runs round the row. In compact2 PB4's data gate sat in C2 with
# its tree's root in the hub, 288 um away, and drove 0.35 pF at 2.2 ns of
# slew: the gated registers' clock came 1.6 ns late and missed hold by
# 0.29 ns after the first ECO pass. Such a gate moves beside the root. The
# leaf that clocks the gate is then across the row instead, and gets a
# buffer of its own below, like any other leaf, with a strong drive.
set block [ord::get_db_block]
set moved_gates 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set box [$inst getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {![llength $loads] || ![across_macro $here [set place [leaf_place $loads]]]} {
    continue
  }
  $inst setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
  incr moved_gates
  utl::info FLW 817 [format "%s: moved beside its gated tree at (%.1f, %.1f)" [$inst getName] {*}$place]
}
if {$moved_gates > 0} {
  detailed_placement
}

# Clock nets as the timer traces them from the clock sources, and the
# buffers and inverters among the cells, by their Liberty function. A leaf
# is a buffer that drives a clock net with registers and no macro on it.
set clock_nets [dict create]
foreach db_net [sta::find_all_clk_nets] {
  dict set clock_nets [$db_net getName] 1
}
if {[dict size $clock_nets] == 0} {
  utl::error FLW 816 "the timer traces no clock net"
}
proc buffer_or_inverter {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "" || $cell eq "NULL"} {
    return 0
  }
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![dict exists $clock_nets [[$output getNet] getName]]
      || ![[$inst getMaster] isCore] || ![buffer_or_inverter $inst]} {
    continue
  }
  set sinks {}
  set registers 0
  set macros 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {![buffer_or_inverter [$iterm getInst]]} {
      incr registers
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {$registers > 0 && $macros == 0} {
    lappend leaves [list $inst $sinks]
  }
}

set across 0
set sized 0
set strong [[ord::get_db] findMaster sg13g2_buf_16]
foreach leaf $leaves {
  lassign $leaf inst sinks
  set groups {}
  foreach sink $sinks {
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set seed [lindex $groups $index 0]
      if {![across_macro [lrange $seed 1 2] [lrange $sink 1 2]]} {
        set group [lindex $groups $index]
        lappend group $sink
        lset groups $index $group
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $sink]
    }
  }

  set box [$inst getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set net_name [[[$inst findITerm X] getNet] getName]
  set index 0
  foreach group $groups {
    set place [leaf_place $group]
    if {![across_macro $here $place]} {
      continue
    }
    set loads [lmap sink $group {
      set iterm [lindex $sink 0]
      list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [lindex $sink 1] [lindex $sink 2]
    }]
    set name [string map {[ _ ] _ . _ / _ \\ {}} $net_name]_side_$index
    buffer_loads $net_name $loads sg13g2_buf_8 $name
    incr index
    incr across
  }
  if {$index > 0} {
    if {[$inst getMaster] ne $strong} {
      $inst swapMaster $strong
      incr sized
    }
    utl::info FLW 814 [format "%s: %d of %d groups of sinks across a macro, buffered" $net_name $index [llength $groups]]
  }
}
utl::info FLW 815 "$across clock buffers for sinks across a macro from their driver, $sized drivers sized up"
if {$across > 0} {
  detailed_placement
}
