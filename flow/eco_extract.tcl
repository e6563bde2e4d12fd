# Extraction of the routed database ahead of each ECO pass (flow/eco.tcl)
#
# In a session of its own. Route8's first ECO extracted in the same session
# as its repair, and the detailed router then stopped on wires that it could
# not read back (DRT-1010, non-orthogonal jumps at off-grid SRAM pins, on 88
# nets); the same database without extraction read back with no error. The
# ECO therefore reads this SPEF into a fresh copy of the database.

source [file join [file dirname [info script]] eco_input.tcl]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb $input_sdc.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco${pass}_before.spef
