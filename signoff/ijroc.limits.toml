# IJsselmeer-ROC, the whole chip with its pad ring, as one flat level.
# Targets from the statement of work; the derivations are in the specification.

kind = "block"
kit = "ihp-sg13g2"

# Planned at about 31,000 cells, twice that as the ceiling. The first synthesis gave
# about 44,000 at one hit a cycle, the smallest size, so the plan is corrected to that
# and the ceiling stands.
cells = 62000

[limits]
# 2% of the supply at 1.25 times the functional workload's power is
# 1.6% at the workload's own power, since static drop is linear in current.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 50 ps.

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "test_clk"
modes = ["func", "shift"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Every output drives 8 pF.

[[timing.port]]
name = "*"
load_ff = 8000.0

# Sensor links: 11 ns input delay, 2 ns hold, at the link_clk pin.

[[timing.port]]
name = ["sensor*"]
modes = ["func"]
input_ns = [2.0, 11.0]
against = "pin"

# Output link: valid 12 ns after link_clk, so 8 ns of a 20 ns period outside.

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 8.0]
against = "pin"

# SPI: 40 ns each way at the spi_sclk pin.

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 40.0]
against = "pin"

# The ten SRAMs at their specified sizes: eight 512x64 and two 256x32.

[[goal]]
figure = "macro_area_um2"
min = 1299000.0

# Each lane accepts a region every 33 link cycles.

[[goal]]
figure = "bench_region_cycles"
max = 33.0

# Outline at RTL freeze: a square die whose core holds the frozen design's cells and
# SRAMs, 2.364 mm2, at 53% utilization (a core of about 2,112 um), inside the 380 um that
# the pad ring takes on each side.

[[goal]]
figure = "die_area_um2"
max = 8260000.0
