# fsa_chip scan shift mode

set mode shift
source constraints/clocks.tcl

# Scan shift from the tester: test_mode and scan_en held high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Every port on its own clock, a quarter period on each side for the tester.
# Chain 3 enters in the NAND domain and leaves from the SPI domain.
set shift_ports {
  core_clk {
    {tgt_dq[*] tgt_ce_n tgt_cle tgt_ale tgt_we_n tgt_re_n tgt_wp_n scan_in[0] scan_in[1] scan_in[2]}
    {tgt_dq[*] tgt_rb_n scan_out[0] scan_out[1] scan_out[2]}
  }
  nand_clk {
    {ch0_dq[*] ch0_rb_n[*] ch1_dq[*] ch1_rb_n[*] scan_in[3]}
    {ch0_dq[*] ch0_ce_n[*] ch0_cle ch0_ale ch0_we_n ch0_re_n ch0_wp_n
     ch1_dq[*] ch1_ce_n[*] ch1_cle ch1_ale ch1_we_n ch1_re_n ch1_wp_n}
  }
  spi_sck {
    {spi_cs_n spi_mosi}
    {spi_miso scan_out[3]}
  }
}
foreach {clock ports} $shift_ports {
  lassign $ports inputs outputs
  set_input_delay -clock $clock -max 10.0 [get_ports $inputs]
  set_input_delay -clock $clock -min 0.0 [get_ports $inputs]
  set_output_delay -clock $clock -max 10.0 [get_ports $outputs]
  set_output_delay -clock $clock -min 0.0 [get_ports $outputs]
}

# The tester holds rst_n high while the chains shift, and the reset
# synchronizers are bypassed, so a low rst_n would clear every chain
set_case_analysis 1 [get_ports rst_n]

# Functional crossings
#
# The three clock pads share the tester's waveform here, so paths between
# them are timed as between one clock. Functional data that crosses between
# domains lands on D pins, which load nothing while scan_en is high, and keeps
# the same bound and missing hold check as in the functional mode. The chain
# that changes domain does so through its lockup latch onto SCD pins, which
# these exceptions do not reach.
source constraints/crossings.tcl
