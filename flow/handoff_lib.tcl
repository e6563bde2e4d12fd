# Liberty model and LEF abstract of the final database for the hand-off, one
# corner a session (CORNERS holds one corner, slow or fast)
#
# The flow's own abstract step reads 6_final.spef, the typical extraction,
# for every corner. Here each corner is timed on its own SPEF of the hand-off
# (flow/handoff.tcl): the typical extraction with sign-off's capacitance scale
# of that corner in its unit line. With both corners in one session the fast
# view would take the slow corner's clock-to-output times, so each corner
# runs alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 1111 "one corner a session, not '$corner'"
}
set spef $handoff/fsa_chip_$corner.spef
if {![file readable $spef]} {
  utl::error FLW 1112 "cannot read $spef"
}
read_spef -corner $corner $spef
set_propagated_clock [all_clocks]
# The model carries the clock's insertion delay; source latency stays out
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $handoff/fsa_chip_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/fsa_chip.lef
}
