# Timing and electrical ECO on the routed database, in passes
#
# Each pass runs in a session of its own on the database that the last one
# wrote (the routed original first) and writes 5_4_ecoN. flow/eco_extract.tcl
# extracts that database beforehand in its own session.
#
# Sign-off extracts the routed wires once at the typical corner and scales
# their capacitance by 1.12 at the slow corner and 0.88 at the fast one
# (flow/layer_rc.tcl gives the same scale to the flow's estimates). The
# flow's own extraction in the finish step is the typical one: on route8 it
# showed setup +0.155 ns where sign-off showed -0.336 ns. This stage writes
# the scaled copies and times each corner on its own copy, which gave route8
# sign-off's figures to the picosecond, and repairs on that view.
#
# The first pass also buffers a clock pad's core pin that drives a long wire
# to the tree root (route8: nand_clk, 0.50 pF over 1.7 mm, 1.45 ns against
# the pad library's 1.2 ns) with a strong buffer at the core edge nearest
# the pad. That net is routed again, which moves the clock arrivals after
# hold repair has been done on estimates: route9, a single pass, left fast
# hold at -0.128 ns that way. The later passes therefore leave the clocks
# alone and repair on the extracted arrivals, and each mends what the wires
# of the one before it left. Clock leaves are not resized here: in route11
# the first pass put 59 leaf buffers a size up, and once their nets were
# routed again the typical corner's clock pins over 150 ps went from 56 to
# 70 (worst 250 to 326 ps).

# Every pass then repairs slew and capacitance, setup, weak drivers left on
# failing paths, and hold, in that order, and puts an antenna diode beside
# every gate pin that the check finds over the ratio on the loaded wires.
# Only new, resized or reconnected cells move. Their nets lose their wires and
# are routed again over an incremental global route; the detailed router
# keeps every other wire. The stage reports the slack and limit misses on
# the scaled extraction before and after.

source [file join [file dirname [info script]] eco_input.tcl]
set output 5_4_eco$pass

source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb $input_sdc.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FSA_SDC)
set_propagated_clock [all_clocks]

# Global routes for every net, from which the resizer estimates the nets
# that it changes
source [file join [file dirname [info script]] route_layers.tcl]
global_route -congestion_iterations 20 -allow_congestion

# Extraction of the routed wires at the typical corner (flow/eco_extract.tcl
# before this stage, and here at its end, after the database is written),
# then one copy per corner with sign-off's capacitance scale
proc read_scaled {spef} {
  foreach corner {slow fast} {
    set scale [dict get $::fsa_rc_scale $corner]
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $spef.$corner
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef.$corner} found] || $found != 1} {
      utl::error FLW 1010 "$spef.$corner: the capacitance unit line was not rewritten"
    }
    read_spef -corner $corner $spef.$corner
  }
}
read_scaled $::env(RESULTS_DIR)/${output}_before.spef

proc clock_pins_over {limit} {
  set over 0
  set worst 0.0
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr over
      }
    }
  }
  return [list $over $worst]
}

proc report_eco {label} {
  foreach corner {slow fast} {
    utl::info FLW 1001 [format "%s: %s setup %.3f ns, hold %.3f ns" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  lassign [clock_pins_over 0.18] over worst
  utl::info FLW 1006 [format "%s: %d clock pins over 0.18 ns at the slow corner, worst %.3f ns" \
    $label $over $worst]
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5 -format end -corner slow
  report_checks -path_delay min -group_path_count 5 -format end -corner slow
  report_checks -path_delay min -group_path_count 5 -format end -corner fast
}
report_eco "before ECO"

set block [ord::get_db_block]

# Gate pins over the antenna ratio on the loaded wires, by name
source [file join [file dirname [info script]] antenna_diodes.tcl]
set antenna_report $::env(REPORTS_DIR)/${output}_antennas_before.log
check_antennas -report_file $antenna_report
set antenna_pins [pins_over_ratio $antenna_report]
utl::info FLW 1013 "[llength $antenna_pins] gate pins over the antenna ratio"

remove_fillers
global_route -start_incremental

# Each instance's master and connections, to find what the repair touched
proc signature {inst} {
  set sig [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend sig [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return $sig
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}

# Clock nets as the timer traces them from the clock sources, through the
# tree and the clock gates; the repair steps below leave these to the tree.
# The set is made again after each netlist change (unset ::clock_nets).
proc is_clock_net {net} {
  if {![info exists ::clock_nets]} {
    set ::clock_nets [dict create]
    foreach db_net [sta::find_all_clk_nets] {
      dict set ::clock_nets [$db_net getName] 1
    }
  }
  return [dict exists $::clock_nets [[sta::sta_to_db_net $net] getName]]
}

# Clock pads, in the first pass only
set core [$block getCoreArea]
set inset 20.0
set eco_buffers 0
set keep_in_place [dict create]
if {$pass == 1} {
  # Clock pads
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set pad_name [[$iterm getInst] getName]
        set core_pin [get_pins -quiet $pad_name/p2c]
        if {$core_pin eq ""} {
          continue
        }
        set slew [get_property $core_pin slew_max]
        if {$slew <= 1.0} {
          continue
        }
        set pad_box [[$iterm getInst] getBBox]
        set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2.0, [$core xMin] + $inset * 1000),
                         [$core xMax] - $inset * 1000) / 1000.0}]
        set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2.0, [$core yMin] + $inset * 1000),
                         [$core yMax] - $inset * 1000) / 1000.0}]
        set net [get_full_name [get_nets -of_objects $core_pin]]
        incr eco_buffers
        insert_buffer -buffer_cell sg13g2_buf_16 -net $net -location [list $x $y] \
          -buffer_name eco${pass}_buf_$eco_buffers -net_name eco${pass}_net_$eco_buffers
        utl::info FLW 1007 [format "%s/p2c at %.3f ns: buffer at the core edge (%.1f, %.1f)" \
          $pad_name $slew $x $y]
      }
    }
  }

  # Clock pins over the slew bound on the routed wires
  #
  # The tree step buffers sinks whose slew the placement's estimate puts over
  # 0.17 ns at the slow corner (flow/clock_slew.tcl), but the routed clock
  # wires run far longer than that estimate: on route12's extracted
  # database the sinks over 0.187 ns at the slow corner (150 ps at the
  # typical one) had 1.6 to 4.7 times the estimated slew, up to 0.34 ns on
  # registers, on leaf nets of 0.23 to 0.27 pF behind clock gates, whose
  # sinks lie 250 to 500 um from their driver. Such sinks get their buffers
  # as in the tree step (flow/clock_sinks.tcl); the new nets are short
  # whatever way they are routed, and the sinks stay where they are.
  source [file join [file dirname [info script]] clock_sinks.tcl]
  set clock_slew_buffers 0
  dict for {net_name places} [sinks_over 0.17] {
    foreach place $places {
      dict set keep_in_place [[[sta::sta_to_db_pin [lindex $place 0]] getInst] getName] 1
    }
    foreach group [sink_groups $places] {
      incr clock_slew_buffers
      buffer_loads [get_nets -of_objects [lindex $group 0 0]] $group sg13g2_buf_8 eco${pass}_slew_$clock_slew_buffers
      utl::info FLW 1020 [format "%s: %d clock pins over 0.17 ns, buffered" $net_name [llength $group]]
    }
  }
  utl::info FLW 1021 "$clock_slew_buffers clock buffers beside sinks over 0.17 ns"
}

# Slew and capacitance
repair_design -slew_margin 10 -cap_margin 10

# A buffer of drive 8 beside a driver, taking over its net
proc buffer_driver {net inst} {
  set box [$inst getBBox]
  incr ::eco_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name eco${::pass}_buf_$::eco_buffers -net_name eco${::pass}_net_$::eco_buffers
}

# Drivers that repair_design leaves over a limit on their extracted wires
# (the second pass of the first try on route10's routed database: a nand2 at
# 2.56 ns against 2.51 on a net that it did not buffer) get a buffer of
# drive 8 beside them. Pad pins are the board's
# loads, judged apart by sign-off, and clock nets belong to the tree.
#
# The report names pins as the timer does; sta::find_pin takes such a name
# as it stands. Route10 to route12 looked them up with get_pins and escaped
# brackets, which matched none of the SRAM pins (their instance names hold
# "[5]"), so the SRAM step below never ran there. A name that the timer does
# not find now stops the stage.
proc buffer_limit_drivers {} {
  set block [ord::get_db_block]
  unset -nocomplain ::clock_nets
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set drivers [dict create]
  set macro_loads [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      if {[llength [get_ports -quiet $name]] > 0} {
        continue
      }
      utl::error FLW 1018 "the limit report names $name, which the timer does not find"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [is_clock_net $net]} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] isBlock] && [$db_pin isInputSignal]} {
      dict set macro_loads $name [list $pin $db_pin]
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] [list $driver $net]
    }
  }

  # An SRAM input at the end of a long wire gets its buffer beside the pin,
  # where a stronger driver at the far end would still leave the wire's slew
  # (route11 and route12: three A_DIN pins at up to 0.645 ns against 0.595).
  # The SRAM's pins face down, so the buffer goes 5 um below the pin.
  set buffered 0
  dict for {name objects} $macro_loads {
    lassign $objects pin db_pin
    set box [$db_pin getBBox]
    incr ::eco_buffers
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMin] / 1000.0 - 5.0}]] \
      -buffer_name eco${::pass}_buf_$::eco_buffers -net_name eco${::pass}_net_$::eco_buffers
    utl::info FLW 1017 "$name: over its slew limit, buffered beside the pin"
  }

  # An SRAM output over its capacitance limit (rel13: A_DOUT pins of a spare
  # bank at 69.5 fF against 64) gets a buffer beside the pin that takes over
  # the whole net, as the macro itself cannot be sized
  dict for {name objects} $drivers {
    lassign $objects driver net
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [[sta::sta_to_db_pin $driver] getBBox]
      incr ::eco_buffers
      incr buffered
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMin] / 1000.0 - 5.0}]] \
        -buffer_name eco${::pass}_buf_$::eco_buffers -net_name eco${::pass}_net_$::eco_buffers
      utl::info FLW 1023 "$name: SRAM output over its capacitance limit, buffered beside the pin"
      continue
    }
    if {[$master isPad]} {
      continue
    }
    buffer_driver $net $inst
    incr buffered
    utl::info FLW 1015 "$name: over its slew or capacitance limit, buffered"
  }
  return $buffered
}
utl::info FLW 1016 "[buffer_limit_drivers] drivers or SRAM inputs over a limit buffered"

# Setup
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal

# Weak drivers on the paths that still fail
proc buffer_weak_drivers {} {
  set block [ord::get_db_block]
  unset -nocomplain ::clock_nets
  set buffered [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                 -slack_max 0.0] {
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set stage [expr {$arrival - $previous}]
        if {$stage > 0.6 && [regexp {_[12]$} $master] && ![is_clock_net [get_nets -of_objects $pin]]
            && ![dict exists $buffered $name]} {
          buffer_driver [get_nets -of_objects $pin] [sta::sta_to_db_inst $cell]
          dict set buffered $name 1
          utl::info FLW 1008 [format "%s (%s): %.3f ns stage, buffered" $name $master $stage]
        }
      }
      set previous $arrival
    }
  }
  return [dict size $buffered]
}
utl::info FLW 1009 "[buffer_weak_drivers] weak drivers buffered"

# Hold
# Hold buffers keep 0.2 ns of setup slack: on the same try's second pass, a delay
# cell that hold repair put ahead of a 0.125 pF wire took 1.22 ns once
# routed, and setup fell from +0.056 to -0.379 ns.
# The margin over the constraints' own 50 ps of hold uncertainty is
# ECO_HOLD_MARGIN: 0.05 ns at the main and compact levels, 0 at the ECO
# level, whose passes time on sign-off's extraction and change only what
# fails, as its frozen goals ask.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.2 -repair_tns 100

# One diode beside each gate pin that was over the antenna ratio
utl::info FLW 1014 "[place_antenna_diodes $antenna_pins eco${pass}_diode] antenna diodes"

# Only new, resized or reconnected cells may move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    continue
  }
  if {([dict exists $before $name] && [dict get $before $name] eq [signature $inst])
      || [dict exists $keep_in_place $name]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
utl::info FLW 1003 "[llength $changed] new, resized or reconnected cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net on a changed cell are routed afresh
set rerouted 0
set reach_boxes {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      set box [$other getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    lappend reach_boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 1004 "$rerouted nets to route again"

# Nets on SRAM pins that touch a GCell line, near those nets, are routed
# afresh too. The detailed router's worker boxes start on GCell lines, so
# such a pin can fall in a box that holds none of its access points; when
# the router rips up the net's old wire in that box, it stops (DRT-1231).
# Rel14's first ECO pass at the main level stopped so on PB2's A_ADDR[7],
# whose macro edge lies on the GCell line at y = 907.2 um, although no net
# of PB2 had changed: new wires beside it had made the router rip its old
# wire. A wire laid in the same session ends on one of that session's access
# points, and with such nets routed afresh the same pass ended at 0
# violations. A pin is near when it lies within 8 GCells, more than one of
# the router's first boxes (7 GCells), of the box that spans the pins of a
# net to route again.
set grid [$block getGCellGrid]
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set reach [expr {8 * ([lindex $lines_y 1] - [lindex $lines_y 0])}]
set edge_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    if {!([$box xMin] in $lines_x || [$box xMax] in $lines_x
          || [$box yMin] in $lines_y || [$box yMax] in $lines_y)} {
      continue
    }
    foreach reach_box $reach_boxes {
      lassign $reach_box x0 y0 x1 y1
      if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach
          && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
        odb::dbWire_destroy [$net getWire]
        incr edge_nets
        break
      }
    }
  }
}
utl::info FLW 1024 "$edge_nets nets on SRAM pins that touch a GCell line, near them, to route again"

# Diodes from the flow's own repair after the detailed route did not serve
# here: on route8 its incremental route moved so many wires that the router
# sat at 32 violations after 20 rounds. The diodes above go in on the loaded
# wires' report instead, and the nets that this pass's new wires leave over
# the ratio are reported for the next pass.
global_route -end_incremental -allow_congestion -congestion_iterations 3

# The detailed router keeps the wires that are left and routes the rest
detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1

# What the new wires leave is reported, for the next pass
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1011 "nets left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc

# The report on the new wires, after the database is written: the router
# could not read back wires of a database extracted in its own session
# (flow/eco_extract.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${output}_after.spef
read_scaled $::env(RESULTS_DIR)/${output}_after.spef
report_eco "after ECO"
