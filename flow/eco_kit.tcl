# Release database on the kit's current libraries
#
# The Makefile copies the main level's final database in as 5_4_release.
# This session times it on the kit's Liberty with the extraction that
# sign-off makes, and writes the number of failing endpoints and of limit
# misses off the pads to 5_4_kit.failing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_release.odb 5_4_release.sdc

set ::clock_tree_built 1
read_sdc $::env(FSA_SDC)
set_propagated_clock [all_clocks]

# Typical extraction, then sign-off's capacitance scale at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_kit.spef
write_spef $spef
foreach corner {slow fast} {
  set scale [dict get $::fsa_rc_scale $corner]
  exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $spef.$corner
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef.$corner} found] || $found != 1} {
    utl::error FLW 1030 "$spef.$corner: the capacitance unit line was not rewritten"
  }
  read_spef -corner $corner $spef.$corner
}

# Failing endpoints per corner and check, and limit misses
set failing 0
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max -0.0001]
    set worst [worst_slack -corner $corner -$delay]
    utl::info FLW 1031 [format "%s %s: worst %.4f ns, %d failing endpoints" $corner $check $worst [llength $paths]]
    report_checks -path_delay $delay -corner $corner -group_path_count 5 -format end
    incr failing [llength $paths]
  }
}
# The output pads' pins carry the board's load, which sign-off holds to
# their delay tables instead of their Liberty limit
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $limits
set misses 0
foreach line [split $limits "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 1034 "the limit report names $name, which the timer does not find"
  }
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isPad]} {
    continue
  }
  incr misses
}
utl::info FLW 1032 "$misses slew, capacitance or fanout misses off the pads"
incr failing $misses

set channel [open $::env(RESULTS_DIR)/5_4_kit.failing w]
puts $channel $failing
close $channel
utl::info FLW 1033 "$failing failing endpoints and limit misses on the kit's libraries"
