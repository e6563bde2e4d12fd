# Functional port budgets (func and bist), against each clock's pin

# Emulator target
set target_inputs [get_ports {tgt_dq[*] tgt_ce_n tgt_cle tgt_ale tgt_we_n tgt_re_n tgt_wp_n}]
set target_outputs [get_ports {tgt_dq[*] tgt_rb_n}]
set_input_delay -clock core_clk -max 4.0 $target_inputs
set_input_delay -clock core_clk -min 0.0 $target_inputs
set_output_delay -clock core_clk -max 3.5 $target_outputs
set_output_delay -clock core_clk -min 0.0 $target_outputs

# The emulator samples the target outputs at a few MHz. The front end drives
# them, and turns the tgt_dq pads on, at least four core cycles before the
# earliest strobe edge that samples them, which the testbench asserts, so
# these are four-cycle paths.
set target_data_pins [get_pins {u_pad_tgt_dq_*/c2p u_pad_tgt_rb_n/c2p}]
set target_enable_pins [get_pins u_pad_tgt_dq_*/c2p_en]
set_multicycle_path 4 -setup -through $target_data_pins -to $target_outputs
set_multicycle_path 3 -hold -through $target_data_pins -to $target_outputs
set_multicycle_path 4 -setup -rise_through $target_enable_pins -to $target_outputs
set_multicycle_path 3 -hold -rise_through $target_enable_pins -to $target_outputs

# The release of tgt_dq is a turnaround. The emulator may drive the bus 4 core
# cycles after RE# or CE# rises, and dq_oe falls at most 3 cycles after it,
# through the pin synchronizer, so the pads must let go within one period of
# dq_oe's clock edge. The bound adds back the output budget, which a maximum
# delay to a port counts.
set target_release_ns [expr {[get_property [get_clocks core_clk] period] + 3.5}]
set_max_delay $target_release_ns -fall_through $target_enable_pins -to [get_ports {tgt_dq[*]}]

# NAND channels
foreach channel {ch0 ch1} {
  set channel_inputs [get_ports [list ${channel}_dq[*] ${channel}_rb_n[*]]]
  set channel_outputs [get_ports [list ${channel}_dq[*] ${channel}_ce_n[*] ${channel}_cle \
    ${channel}_ale ${channel}_we_n ${channel}_re_n ${channel}_wp_n]]
  set_input_delay -clock nand_clk -max 10.0 $channel_inputs
  set_input_delay -clock nand_clk -min 2.0 $channel_inputs
  set_output_delay -clock nand_clk -max 8.0 $channel_outputs
  set_output_delay -clock nand_clk -min 0.0 $channel_outputs
}

# SPI
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max 22.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# spi_cs_n also gates MISO directly, and together the two budgets leave 3 ns
# for that path. The master samples MISO only in the 32 data bits, from the
# 17th rising SCK edge after spi_cs_n falls, and spi_cs_n rises after the
# last one, so the path has 16 periods.
set_multicycle_path 16 -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path 15 -hold -from [get_ports spi_cs_n] -to [get_ports spi_miso]
