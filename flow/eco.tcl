# Timing and electrical ECO on the routed database
#
# Runs on 5_route.odb in a session of its own and writes 5_4_eco.odb, which
# the Makefile puts in place of 5_route.odb ahead of the finish step. With no
# miss on the extracted wires it changes nothing.
#
# In route6 the extracted wires of nets that repair at global route had
# closed carried up to 0.6 pF (the estimate per micrometre agrees with
# extraction on average, so those nets' routes differ), and slew,
# capacitance and setup missed. They are repaired here on the extracted wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FSA_SDC)
set_propagated_clock [all_clocks]

# Global routes for every net, from which the resizer estimates the nets
# that it changes
source [file join [file dirname [info script]] route_layers.tcl]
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

if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && [sta::max_slew_violation_count] == 0 &&
    [sta::max_capacitance_violation_count] == 0} {
  utl::info FLW 1002 "no miss on the routed wires, nothing changed"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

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

# Wires of every net on a new, resized or moved cell are routed afresh.
# The detailed router cannot read back the wires that end off its grid on
# SRAM and pad pins (DRT-1010 in route6's ECO), so those nets route again too.
proc destroy_wires {insts} {
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set edge_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    lappend edge_insts $inst
  }
}
set rerouted [expr {[destroy_wires $changed] + [destroy_wires $edge_insts]}]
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
