# Release 1.2: the compact derivative, the main level's netlist laid out in a
# 2712 um die (flow/compact.mk) on the kit's own cell, SRAM and pad libraries
#
# From the modes on, this file repeats the ECO level's configuration, which
# reads the same libraries.

include = "signoff/fsa_chip-compact.limits.toml"
name = "fsa_chip-compact"
design = "design.json"
patience = 6

[vars]
level = "compact"
kit_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref"

[files]
synth = "build/flow/results/ihp-sg13g2/fsa_chip/$level/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fsa_chip/$level/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fsa_chip/$level/6_final.gds"

# As on the main and ECO levels
[decks]
extra_rules = false
# The kit's deck runs here without its recommended rules; of those, TopMetal2
# wide-line space (TM2.bR) is one that the power grid can break, and the
# kit's own measure of it finds nothing in this KLayout (the script says why)
own = ["signoff/tm2_wide_space.drc"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$kit_lib/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$kit_lib/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$kit_lib/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$kit_lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$kit_lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$kit_lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$kit_lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$kit_lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$kit_lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$kit_lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$kit_lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$kit_lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The compact level's own bond pad, drawn by flow/bondpad.py with its
# views: metal and passivation only, one terminal, no timing arc
[[macro]]
name = "fsa_bondpad_70x77"
gds = "build/flow/bondpad/fsa_bondpad_70x77.gds"
lef = "build/flow/bondpad/fsa_bondpad_70x77.lef"
netlist = "build/flow/bondpad/fsa_bondpad_70x77.cdl"
lib = "build/flow/bondpad/fsa_bondpad_70x77.lib"
model = ["build/flow/bondpad/fsa_bondpad_70x77.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL ties scan_out low"

# Scan ports carry no function in func and bist; the constraints give them
# the shift budget there so that no input or output is left without a delay
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 8000

[[timing.macro_pin]]
name = ["u_pad_tgt_dq_*/pad", "u_pad_tgt_rb_n/pad", "u_pad_ch*_dq_*/pad", "u_pad_ch*_ce_n_*/pad", "u_pad_ch*_cle/pad", "u_pad_ch*_ale/pad", "u_pad_ch*_we_n/pad", "u_pad_ch*_re_n/pad", "u_pad_ch*_wp_n/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the 8 pF board load lies above the output pads' Liberty capacitance limit but inside their delay tables"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_channel*.u_*_fifo.wr_gray", "u_core.u_channel*.u_*_fifo.rd_gray", "u_core.u_channel*.u_*_fifo.wr_binary", "u_core.u_channel*.u_*_fifo.rd_binary"]
to = ["u_core.u_channel*.u_*_fifo.u_*_gray_sync.stage1"]
reason = "Gray-coded write and read pointers of the eight channel FIFOs, each bit into a two-flop fsa_sync on the other clock. Synthesis merges the top Gray bit with the equal top bit of the binary count, so that bit leaves from the binary register."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.request_toggle", "u_core.u_spi_regs.acknowledge_toggle"]
to = ["u_core.u_spi_regs.u_request_sync.stage1", "u_core.u_spi_regs.u_acknowledge_sync.stage1"]
reason = "Request and acknowledge toggles of the SPI register handshake, each into a two-flop fsa_sync. The request toggles at most once in eight SCK periods, and the core answers each toggle with one acknowledge toggle a cycle after it has seen it."

[[crossing]]
scheme = "synchroniser"
from = ["tgt_dq", "tgt_ce_n", "tgt_cle", "tgt_ale", "tgt_we_n", "tgt_re_n", "tgt_wp_n"]
to = ["u_core.u_target.u_strobe.u_sync_dq.stage1", "u_core.u_target.u_strobe.u_sync_strobe.stage1"]
reason = "The emulator drives the target pins from its own clock at a few MHz. Every tgt_ input is oversampled on core_clk through a two-flop fsa_sync, and the emulator's minimum times of two core cycles around each WE# rising edge keep CLE, ALE and DQ settled when the edge is seen."

[[crossing]]
scheme = "synchroniser"
from = ["ch0_rb_n", "ch1_rb_n"]
to = ["u_core.u_channel*.u_sequencer.u_ready_sync.stage1"]
reason = "R/B# changes when the die's array operation ends, with no relation to nand_clk. Each channel engine takes it through a two-flop fsa_sync and looks at it only after tWB."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_channel*.u_*_fifo.u_*_reset_level.q"]
to = ["u_core.u_channel*.u_*_fifo.u_*_acknowledge_sync.stage1"]
reason = "A FIFO side's level of the other side's reset request, returned to the other side through a two-flop fsa_sync as the acknowledge that ends that side's wait after its own reset. The level changes only at its own clock's edges and stays low until the requesting side has seen it."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_channel*.u_*_fifo.g_entry[*].entry_data"]
reason = "FIFO storage words are read on the other clock only once the synchronized write pointer shows them, through a select from the read pointer, and are not written again until the synchronized read pointer has passed them."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.request_write", "u_core.u_spi_regs.request_addr", "u_core.u_spi_regs.request_wdata", "u_core.u_spi_regs.core_read_data"]
reason = "The SPI side changes the request's write flag, address and data only together with its request toggle, and the core changes its read data only on a request. Each side takes them only after the other side's toggle has passed its fsa_sync."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_core_reset.stage2", "u_core.u_nand*_reset.stage2", "u_core.u_spi_reset.stage2", "u_core.u_spi_regs.reset_bits", "u_core.u_channel*.u_*_fifo.wr_live", "u_core.u_channel*.u_*_fifo.rd_live"]
to = ["u_core.u_core_reset.stage*", "u_core.u_nand*_reset.stage*", "u_core.u_spi_reset.stage*", "u_core.u_channel*.u_*reset_to_*.stage*", "u_core.u_spi_regs.u_handshake_*_reset.stage*"]
reason = "rst_n asserts every domain at once and each domain releases through its own fsa_reset_sync. A domain's synchronized reset, and the RESET register bits in the SPI domain, reach another domain only at the asynchronous reset of an fsa_reset_sync there: the domain's own, the channel's and the handshake's. A FIFO side's reset request (its live flop, low from its own reset until the other side has seen it) reaches only the other side's fsa_reset_sync. Logic outside those takes the other side's reset only from such a synchronizer, through a two-flop fsa_sync."

[[crossing]]
scheme = "reset"
modes = ["bist"]
from = ["rst_n", "u_core.u_core_reset.stage2", "u_core.u_nand*_reset.stage2", "u_core.u_spi_reset.stage2", "u_core.u_spi_regs.reset_bits", "u_core.u_channel*.u_*_fifo.wr_live", "u_core.u_channel*.u_*_fifo.rd_live"]
to = ["u_core.u_core_reset.stage*", "u_core.u_nand*_reset.stage*", "u_core.u_spi_reset.stage*", "u_core.u_channel*.u_*reset_to_*.stage*", "u_core.u_spi_regs.u_handshake_*_reset.stage*"]
reason = "BIST runs with test_mode at 0, so the resets pass through the same fsa_reset_sync chains as in func."

# The scan stitch's lockup latch between the NAND and SPI parts of chain 3
[[allow]]
what = "latch"
names = ["scan_lockup_3"]
reason = "lockup latch of scan chain 3, transparent while nand_clk is low, so that the first SPI-domain flop takes the last NAND-domain bit of the same shift cycle"

# IR drop feed points

[power]
# Power and IR at the virus itself: the run's window from its FIGURE lines,
# without the reset, configuration and drain around it
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Generated by scripts/ir_sources.tcl from the compact level's 2_floorplan.odb: each
# core supply pad's straps, where they overlap the pad
sources.VDD = [
  ["TopMetal2", 2411.250, 855.450],  # u_pad_vdd_e0
  ["TopMetal2", 2411.250, 809.250],  # u_pad_vdd_e0
  ["TopMetal2", 2411.250, 1891.440],  # u_pad_vdd_e1
  ["TopMetal2", 2411.250, 1845.250],  # u_pad_vdd_e1
  ["TopMetal2", 1420.500, 2411.250],  # u_pad_vdd_n0
  ["TopMetal2", 1385.500, 2411.250],  # u_pad_vdd_n0
  ["TopMetal2", 1420.500, 300.750],  # u_pad_vdd_s0
  ["TopMetal2", 1385.500, 300.750],  # u_pad_vdd_s0
  ["TopMetal2", 300.750, 855.450],  # u_pad_vdd_w0
  ["TopMetal2", 300.750, 809.250],  # u_pad_vdd_w0
  ["TopMetal2", 300.750, 1891.440],  # u_pad_vdd_w1
  ["TopMetal2", 300.750, 1845.250],  # u_pad_vdd_w1
]
sources.VSS = [
  ["TopMetal2", 2402.000, 1409.655],  # u_pad_vss_e0
  ["TopMetal1", 863.210, 2402.000],  # u_pad_vss_n0
  ["TopMetal1", 830.630, 2402.000],  # u_pad_vss_n0
  ["TopMetal1", 800.920, 2402.000],  # u_pad_vss_n0
  ["TopMetal1", 1904.810, 2402.000],  # u_pad_vss_n1
  ["TopMetal1", 1883.430, 2402.000],  # u_pad_vss_n1
  ["TopMetal1", 1848.120, 2402.000],  # u_pad_vss_n1
  ["TopMetal1", 863.210, 310.000],  # u_pad_vss_s0
  ["TopMetal1", 830.630, 310.000],  # u_pad_vss_s0
  ["TopMetal1", 800.920, 310.000],  # u_pad_vss_s0
  ["TopMetal1", 1904.810, 310.000],  # u_pad_vss_s1
  ["TopMetal1", 1883.430, 310.000],  # u_pad_vss_s1
  ["TopMetal1", 1848.120, 310.000],  # u_pad_vss_s1
  ["TopMetal2", 310.000, 1409.655],  # u_pad_vss_w0
]
