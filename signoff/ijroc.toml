include = ["signoff/ijroc.limits.toml", "signoff/ijroc_setup.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/ijroc.v"
def = "build/flow/ijroc.def"
gds = "build/flow/ijroc.gds"

# Speed grade of release 3.0: the core clock at 135 MHz at the slow corner. The setup
# uncertainty of the limits, 3% of the 115 MHz period, stays in force.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.407

# Release 2.0 power goal
# The core's power at the functional worst workload, pads left out, is at most three
# quarters of release 1.1's 53.1 mW. The classes beside it are recorded without a bound.

[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 39.8

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "pad_power_mw"

# Status registers: BIST_STATUS and VOTE_STATUS after a clean self-test and VOTE_STATUS after
# a frame of traffic. Since release 2.3 the main bench reads them as well.

[[extra_bench]]
top = "ijroc_status_tb"
files = ["tests/extra/ijroc_status_tb.sv"]
plusargs = ["+start=edge", "+start=reset"]
timescale = "1ns/1ps"

# SRAM pins: every frame table word is a codeword of the table code, the framer's bank reads
# stay three words ahead of out_data while the link is the limit, and no SRAM is enabled in
# test mode

[[extra_bench]]
top = "ijroc_memory_tb"
files = ["tests/extra/ijroc_memory_tb.sv"]
timescale = "1ns/1ps"

# Region and trailer order with a 17 ns core clock, at which a region waits for the trailer
# of the frame before it. The bench sets its own core clock and leaves +period_ns unused.

[[extra_bench]]
top = "ijroc_order_tb"
files = ["tests/extra/ijroc_order_tb.sv"]
timescale = "1ns/1ps"

# Two-cycle SRAM reads: link resets with bank reads in flight and the self-test started in a
# frame's data, with the read rules watched at every SRAM's pins. The stuck bits of each
# self-test group need the RTL's hierarchy and run in the unit benches.

[[extra_bench]]
top = "ijroc_memory_cases_tb"
files = ["tests/extra/ijroc_memory_cases_tb.sv"]
plusargs = ["+case=link_reset", "+case=self_test"]
timescale = "1ns/1ps"

# SPI frames cut by core_rst_n: a read sends 0 from the reset on and a write writes nothing,
# with spi_sclk running through the reset or stopped across it

[[extra_bench]]
top = "ijroc_spi_reset_tb"
files = ["tests/extra/ijroc_spi_reset_tb.sv"]
timescale = "1ns/1ps"

# ECC_INJECT written in the core cycles around lane 0's use of the armed injection, swept in
# 1 ns steps with the clocks restarted at each point: the written value stands either way

[[extra_bench]]
top = "ijroc_ecc_inject_tb"
files = ["tests/extra/ijroc_ecc_inject_tb.sv"]
timescale = "1ns/1ps"

# Frame table SRAMs: the project's model, through which the testbench upsets stored table words

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["model/table_sram_model.sv"]
