# Timing and electrical ECO on the routed database
#
# Runs on 5_route.odb in a session of its own and writes 5_4_eco.odb, which
# the Makefile puts in place of 5_route.odb ahead of the finish step. With no
# miss on the extracted wires it changes nothing.
#
# The platform's layer RC, which placement and global routing repair against,
# gives about a third of the capacitance that extraction finds on this die's
# routed wires (route6: 0.55 pF on a net that the estimate held under
# 0.3 pF). Slew, capacitance and setup misses that repair never saw are
# repaired here on the extracted wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FSA_SDC)
set_propagated_clock [all_clocks]

# Global routes for every net, from which the resizer estimates the nets
# that it changes, with the adjustments of flow/global_route_pre.tcl
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 20 -allow_congestion

# Extracted parasitics of the routed wires
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
extract_routed

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 1001 [format "%s: %s setup %.3f ns, hold %.3f ns" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -violators
}
report_slack "before ECO"

remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Clock leaves
#
# Sign-off holds clock pins to 150 ps at the typical corner. A leaf buffer
# whose sinks see more than 0.2 ns at the slow corner goes up a size.
set clock_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![dict exists $clock_sizes $master]} {
    continue
  }
  set worst 0.0
  set net [get_nets [[[$inst findITerm X] getNet] getName]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > 0.2} {
    replace_cell [$inst getName] [dict get $clock_sizes $master]
    incr upsized
  }
}
utl::info FLW 1005 "$upsized clock buffers a size up"

# Slew, capacitance, then setup and hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -verbose

# Only new and resized cells may move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
utl::info FLW 1003 "[llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are routed afresh
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}

# The detailed router cannot read back the wires that end off its grid on
# SRAM and pad pins (DRT-1010 in route6's ECO), so those nets route again too
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
utl::info FLW 1004 "$rerouted nets to route again"

# The detailed router keeps the wires that are left and routes the rest
global_route -end_incremental -allow_congestion -congestion_iterations 3
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Antenna diodes on the new wires
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

extract_routed
report_slack "after ECO"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
