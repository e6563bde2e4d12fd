# Netlist and parasitics of the final database for the hand-off
#
# The netlist keeps the antenna diodes. The flow's 6_final.v leaves them out
# as physical-only cells, but the extracted nets run through their pins, and
# route13's SPEF read against that netlist gave 2,311 warnings on 418 missing
# instances and 32 nets with loads cut off from their parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set handoff $::env(HANDOFF_DIR)

set removed {}
foreach name [find_physical_only_masters] {
  if {[[[ord::get_db] findMaster $name] getType] ne "CORE_ANTENNACELL"} {
    lappend removed $name
  }
}
write_verilog -remove_cells $removed $handoff/fsa_chip.v

# Typical extraction, as in the finish step and the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/fsa_chip_typ.spef

# Slow and fast corners: the typical extraction with sign-off's capacitance
# scale in the unit line, as the ECO times them (flow/eco.tcl)
foreach corner {slow fast} {
  set scale [dict get $::fsa_rc_scale $corner]
  set spef $handoff/fsa_chip_$corner.spef
  exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $handoff/fsa_chip_typ.spef > $spef
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef} found] || $found != 1} {
    utl::error FLW 1101 "$spef: the capacitance unit line was not rewritten"
  }
}
