# Flow constraints: the functional mode with the scan ports timed and the
# scan enable left free, so that shift paths get hold repair

set mode func
source constraints/clocks.tcl
source constraints/interfaces.tcl
set reset_bound 8.0
source constraints/reset.tcl

# The crossings name register pins, which the scan flop swap replaces and
# OpenSTA then drops from the exceptions, leaving them unbounded. So they are
# read only once the registers are scan flops (the swap reads them itself).
if {[llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]]} {
  source constraints/crossings.tcl
}

# Scan ports at their shift budgets. Shift runs at 40 ns, over four core
# cycles and two NAND cycles, so their paths get that many here.
set_case_analysis 0 [get_ports test_mode]
set scan_ports {
  core_clk {{scan_in[0] scan_in[1] scan_in[2]} {scan_out[0] scan_out[1] scan_out[2]} 4}
  nand_clk {{scan_in[3]} {} 2}
  spi_sck  {{} {scan_out[3]} 1}
}
foreach {clock ports} $scan_ports {
  lassign $ports inputs outputs cycles
  if {$inputs ne ""} {
    set_input_delay -clock $clock -max 10.0 [get_ports $inputs]
    set_input_delay -clock $clock -min 0.0 [get_ports $inputs]
  }
  if {$inputs ne "" && $cycles > 1} {
    set_multicycle_path $cycles -setup -from [get_ports $inputs] -to [get_clocks $clock]
    set_multicycle_path [expr {$cycles - 1}] -hold -from [get_ports $inputs] -to [get_clocks $clock]
  }
  if {$outputs ne ""} {
    set_output_delay -clock $clock -max 10.0 [get_ports $outputs]
    set_output_delay -clock $clock -min 0.0 [get_ports $outputs]
  }
  if {$outputs ne "" && $cycles > 1} {
    set_multicycle_path $cycles -setup -from [get_clocks $clock] -to [get_ports $outputs]
    set_multicycle_path [expr {$cycles - 1}] -hold -from [get_clocks $clock] -to [get_ports $outputs]
  }
}

# Channel inputs at the shift mode's budget. The tester drives them with no
# hold allowance against nand_clk's pin (constraints/shift.sdc), where the
# NAND devices give 2 ns, so the flow repairs their hold for the lesser.
set_input_delay -clock nand_clk -min 0.0 [get_ports {ch0_dq[*] ch0_rb_n[*] ch1_dq[*] ch1_rb_n[*]}]

# The scan enable settles while the tester holds the clocks, so like the
# reset it is bounded (half a shift period) and has no hold check
set_max_delay -ignore_clock_latency 20.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
