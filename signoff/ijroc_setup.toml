# Settings of the implementation: modes, corners, macros, ports, scan and crossings

# The kit's extra DRC rules run on one core for over an hour at this size, and a
# release leaves them out as well.
[decks]
extra_rules = false

# Modes

[[mode]]
name = "func"
sdc = ["constraints/ijroc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ijroc.sdc"]

# Corners, with the pads' Liberty beside the cells'

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Pad-ring cells that only the layout holds, with the views of the kit's I/O library

[[macro]]
name = "sg13g2_Corner"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# Ports in shift mode
# The tester drives each group's input pins and samples its output pins a quarter period
# after the group's edge.

[[timing.port]]
name = ["sensor*", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [12.5, 12.5]

[[timing.port]]
name = ["out_*", "spi_miso", "bist_done", "bist_fail"]
modes = ["shift"]
output_ns = [37.5, 37.5]

# Self-test status, read by the tester long after it settles

[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func"]
output_ns = [0.0, 0.0]

# Board drivers: an x8 buffer at every input, the strongest that the kit's rule allows

[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"

# Pads

[[timing.macro_pin]]
name = ["u_pad_out_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_bist_*.u_cell/pad"]
reason = "the board load of 8 pF lies above the output pad's Liberty limit; its tables reach 10 pF"

# Power from the supply pads

[power]
mode = "func"
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained after global placement; with test_mode low the new output muxes pass the functional out_data"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches where a scan chain crosses from one shift group to the next"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "link_rst_n"]
reason = "in test mode the reset synchronizers are bypassed to the pads, which the tester holds released while the shift clocks run"

# Clock-domain crossings in functional mode

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["bist_start"]
to = ["u_core.u_clock_reset.u_bist_start_sync.stage"]
reason = "the self-test start pin is asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_core.g_lane[*].u_lane.u_fifo.read_gray", "u_core.g_lane[*].u_lane.u_fifo.write_gray", "u_core.u_output_link.u_fifo.read_gray", "u_core.u_output_link.u_fifo.write_gray", "u_core.u_output_link.left_toggle", "u_core.u_spi_slave.request_toggle", "u_core.u_config_registers.read_data"]
reason = "Gray-coded FIFO pointers, the output link's frame-left toggle, the SPI request toggle, and the register read data that the SPI side samples a byte time after its request"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_core.g_lane[*].u_lane.u_fifo.entries[*].entry", "u_core.u_output_link.u_fifo.entries[*].entry"]
to = ["u_core.g_lane[*].u_lane.u_fifo.head_data", "u_core.u_output_link.u_fifo.head_data"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_data", "u_core.u_spi_slave.request_address"]
to = ["u_core.u_config_registers.command_write", "u_core.u_config_registers.command_data", "u_core.u_config_registers.command_address"]
reason = "SPI request held from before its toggle until the next frame, captured on the synchronized toggle's edge"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["u_core.u_config_registers.g_copy[*].u_copy.control"]
to = ["u_core.g_lane[*].u_enable_sync.stage"]
reason = "lane enable bits change only by an SPI write, at most once a frame of 2.4 us, and stay for thousands of link cycles; the voter's output passes a two-flop synchronizer into the link domain"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["spi_cs_n"]
to = ["u_core.u_clock_reset.u_spi_idle_sync.stage"]
reason = "spi_cs_n is asynchronous to core_clk; the core sees it high before it lets the SPI frame registers out of the clear that a core reset starts"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_clock_reset.spi_frame_allowed"]
to = ["u_core.u_spi_slave.*"]
reason = "the flag clears the SPI bit counter and shift registers asynchronously with the core reset, and sets only while spi_cs_n is high and holds them clear itself, so its rise never meets an spi_sclk edge"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "the SPI toggle and its held registers take core_rst_n from the pad; their inputs keep the reset values until the frame registers leave their clear, which waits for spi_cs_n high after the release, so an spi_sclk edge at the release changes nothing"

# Reset assertion: core_rst_n clears every register of every domain but the SPI frame
# registers, which it clears through the flag above, so it is asserted asynchronously
# everywhere. link_rst_n clears the link domain whole and is asserted there asynchronously;
# the region assemblers and the framer read the FIFOs' core side and keep their state, so
# link_rst_n reaches that side only through a two-flop synchronizer, whose output is a
# synchronous clear on no register's clear pin. Each reset is released through a two-flop
# synchronizer in each domain.

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "link_rst_n"]
reason = "core_rst_n is asserted asynchronously in every domain, which it clears whole; link_rst_n is asserted asynchronously only in the link domain, and reaches the FIFOs' core side, whose readers it leaves alone, through a two-flop synchronizer as a synchronous clear; both are released through two-flop synchronizers"
