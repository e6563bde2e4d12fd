# Timing ECO on the routed database
#
# Runs on 5_route.odb in a session of its own and writes 5_4_eco.odb, which
# the Makefile puts in place of 5_route.odb ahead of the finish step. With no
# setup or hold miss on the extracted wires it changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FSA_SDC)
set_propagated_clock [all_clocks]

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
}
report_slack "before ECO"

set setup_miss [expr {[worst_slack -max] < 0}]
set hold_miss [expr {[worst_slack -min] < 0}]
if {!$setup_miss && !$hold_miss} {
  utl::info FLW 1002 "no setup or hold miss on the routed wires, nothing changed"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# Repair in place: only new and resized cells may move
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion
repair_timing -setup_margin 0.02 -hold_margin 0.02 -repair_tns 100 -verbose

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
utl::info FLW 1004 "$rerouted nets to route again"
global_route -end_incremental -allow_congestion

# Route the changed nets, fill again and reconnect the supplies
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

extract_routed
report_slack "after ECO"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
