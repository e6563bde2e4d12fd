# Dabola-FSA compact derivative limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; this ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 62000

[limits]
# 24 mV (2% of 1.2 V) per rail at 1.25 times the virus power. Static drop is
# linear in current, so the bar at the virus power itself is 2% / 1.25.
ir_drop_pct = 1.6

[power]
# Power and IR drop are signed off on the power virus.
workload = "test=virus"

[routing]
# The grid uses Metal5, TopMetal1 and TopMetal2. Signals route on Metal1 to
# Metal5, which the goals on TopMetal1 and TopMetal2 wire below hold. There is
# no top_layer here, because that bar counts ports, and every signal port of
# this chip is its pad's bond pad on TopMetal2.
top_supply_layer = "TopMetal2"

[decks]
# The chip is filled.
density = true

# Clocks: setup uncertainty 3% of each period, hold uncertainty 50 ps.
# In scan shift the tester drives every clock pad at 25 MHz.

[[timing.clock]]
name = ["core_clk", "nand_clk", "spi_sck"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["nand_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Ports, against the clock's pin. Board load 8 pF on every output.

# Emulator target, on the core clock; its outputs are four-cycle paths.
[[timing.port]]
name = ["tgt_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.5]
load_ff = 8000
against = "pin"

# NAND channels: outputs valid 12 ns after the 20 ns clock, inputs 10 ns
# after it with 2 ns hold.
[[timing.port]]
name = ["ch0_*", "ch1_*"]
modes = ["func", "bist"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]
load_ff = 8000
against = "pin"

[[timing.port]]
name = ["spi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 25.0]
load_ff = 8000
against = "pin"

# Scan shift: a quarter of the 40 ns period on each side for the tester.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 8000
against = "pin"

# Throughput: every die-plane busy on the sustained mixed workload.
[[goal]]
figure = "bench_dieplane_busy_pct"
min = 90.0

# No signal or clock wire above Metal5.
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0.0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0.0

# The compact outline: the same cells and macros at 65% of the core less the
# keep-out give a core of about 1911 um, and with the same ring depth a die
# of at most 2713 um square.
[[goal]]
figure = "die_area_um2"
max = 7360369.0
