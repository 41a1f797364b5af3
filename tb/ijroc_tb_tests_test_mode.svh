// Test mode runs of the top-level testbench

// Shift phase count
// Rising test_clk edges since test_mode rose. The phase generator leaves 00 on the first one,
// so shift_clk g rises on the edges where the count is g + 1 modulo 4.
int shift_edge;

initial begin
  shift_edge = 0;
  forever begin
    @(posedge test_clk);
    if (test_mode === 1'b1) begin
      shift_edge++;
    end
    else begin
      shift_edge = 0;
    end
  end
end

// Pads watched in test mode
// spi_miso may change only on a rising edge of shift_clk3, and out_valid stays low while no
// frame is closed. out_data carries the scan outputs and is not read.
bit shift_watch;

initial begin
  logic miso_last;
  shift_watch = 1'b0;
  miso_last = 1'b0;
  forever begin
    @(negedge test_clk);
    if (shift_watch) begin
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
        fail("spi_miso unknown in test mode");
      end
      if (spi_miso !== miso_last && shift_edge % 4 != 0) begin
        fail($sformatf("spi_miso changed after test_clk edge %0d, which is not an edge of shift_clk3", shift_edge));
      end
      if (out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b in test mode with no frame closed", out_valid));
      end
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        fail($sformatf("bist_done %b and bist_fail %b in test mode", bist_done, bist_fail));
      end
    end
    miso_last = spi_miso;
  end
end

// Half a test_clk period after the rising edge of shift_clk(group)
task automatic wait_shift_phase(int group);
  do begin
    @(negedge test_clk);
  end while (shift_edge % 4 != (group + 1) % 4);
endtask

task automatic wait_shift_cycles(int cycles);
  repeat (cycles) begin
    wait_shift_phase(3);
  end
endtask

// SPI host on shift_clk3
// In test mode the SPI slave runs on shift_clk3, so the host changes spi_mosi half a test_clk
// period after each of its edges and samples spi_miso half a period before the next.
task automatic shift_spi_frame(input bit [7:0] first, input bit [7:0] second, input bit [7:0] third,
                               input int edges, output bit [15:0] data);
  bit [31:0] sent;
  logic sample [1:33];
  sent = {first, second, third, 8'h00};
  wait_shift_phase(3);
  spi_cs_n = 1'b0;
  for (int e = 1; e <= edges; e++) begin
    spi_mosi = e <= 32 ? sent[32 - e] : 1'b0;
    wait_shift_phase(2);
    sample[e] = spi_miso;
    wait_shift_phase(3);
  end
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  data = '0;
  if (edges == 33) begin
    for (int b = 0; b < 16; b++) begin
      data[b] = sample[33 - b];
    end
  end
  wait_shift_cycles(20);
endtask

task automatic shift_expect_register(bit [6:0] address, bit [15:0] value);
  bit [15:0] got;
  shift_spi_frame({1'b1, address}, 8'h00, 8'h00, 33, got);
  if (got != value) begin
    fail($sformatf("register %02h reads %04h in test mode, expected %04h", address, got, value));
  end
endtask

// Record sampled twice by one lane only
// The strobe is high for five test_clk periods from half a period after an edge of the
// previous group's clock, so lane k samples it on two of its own edges and reads a record
// of two bytes, a framing error. A lane clocked a quarter early or late would read one byte.
task automatic shift_phase_probe(int k);
  wait_shift_phase((k + 3) % 4);
  sensor_frame[k] = 1'b1;
  sensor_data[k] = 8'hA5;
  repeat (5) begin
    @(negedge test_clk);
  end
  sensor_frame[k] = 1'b0;
  sensor_data[k] = 8'h00;
  wait_shift_cycles(4);
endtask

// Mode switch points
// A group clock mux passes any level difference between its inputs as an edge. So test_mode
// rises only while core_clk and link_clk are high, and falls only in phase 00 of the
// generator, where shift_clk0 and shift_clk1 are low, while both are low. No group clock then
// rises at the switch.
task automatic enter_test_mode();
  do begin
    @(negedge test_clk);
    #1;
  end while (core_clk !== 1'b1 || link_clk !== 1'b1);
  test_mode = 1'b1;
endtask

task automatic leave_test_mode();
  do begin
    @(negedge test_clk);
    #1;
  end while (shift_edge % 4 != 0 || core_clk !== 1'b0 || link_clk !== 1'b0);
  test_mode = 1'b0;
endtask

// Frames kept through test mode
// Lanes 0 to 2 close frame 0 and lane 3 keeps it open, so its entries and words wait in the
// SRAMs while test_mode is high and the shift clocks run with the chip idle. Lane 3 closes the
// frame in functional mode, and the frame must come out as sent.
task automatic stored_frame_across_test_mode();
  for (int k = 0; k < 4; k++) begin
    send_region(k, 0, region_source::random(region_source::dense()), FATE_REQUIRED);
    send_region(k, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
    if (k != 3) begin
      send_trailer(k, 0, 1'b1);
    end
  end
  wait_streams_below(0);
  #5000;
  if (frames_received != 0) begin
    fail("frame 0 sent before lane 3 closed it");
  end
  enter_test_mode();
  $display("[%0t] test mode with frame 0 stored", $realtime);
  shift_watch = 1'b1;
  wait_shift_cycles(20);
  shift_expect_register(ADDRESS_ID, CHIP_ID);
  wait_shift_cycles(20);
  shift_watch = 1'b0;
  leave_test_mode();
  #1000;
  send_trailer(3, 0, 1'b0);
  wait_frames_drained(100000.0);
  $display("[%0t] frame 0 sent after test mode", $realtime);
  check_counters();
endtask

// Test mode episode with scan_en low
// Both resets are held while test_mode rises, because the group clock muxes switch under
// running clocks. In test mode the resets come straight from the pads, so they are released
// half a test_clk period away from any shift clock edge. Each lane then gets one probe record,
// and the counters are read over SPI on the shift clocks.
task automatic test_mode_episode();
  monitor_hold = 1'b1;
  core_rst_n = 1'b0;
  link_rst_n = 1'b0;
  cut_streams();
  core_reset_effects();
  for (int k = 0; k < 4; k++) begin
    sensor_frame[k] = 1'b0;
    sensor_data[k] = 8'h00;
  end
  @(negedge test_clk);
  test_mode = 1'b1;
  scan_en = 1'b0;
  wait_shift_cycles(4);
  core_rst_n = 1'b1;
  link_rst_n = 1'b1;
  shift_watch = 1'b1;
  $display("[%0t] test mode, resets released after test_clk edge %0d", $realtime, shift_edge);
  wait_shift_cycles(20);

  shift_expect_register(ADDRESS_ID, CHIP_ID);
  shift_expect_register(ADDRESS_CONTROL, 16'h000F);
  for (int k = 0; k < 4; k++) begin
    shift_phase_probe(k);
  end
  wait_shift_cycles(20);
  for (int address = 7'h10; address <= 7'h22; address++) begin
    bit [15:0] value;
    value = 16'h0000;
    if (address >= ADDRESS_DROPPED && address < ADDRESS_FRAMING + 4) begin
      value = 16'h0001;
    end
    shift_expect_register(7'(address), value);
  end

  // Back to functional mode
  shift_watch = 1'b0;
  core_rst_n = 1'b0;
  link_rst_n = 1'b0;
  wait_shift_cycles(1);
  test_mode = 1'b0;
  #200;
  core_rst_n = 1'b1;
  link_rst_n = 1'b1;
  monitor_hold = 1'b0;
  $display("[%0t] functional mode again", $realtime);
  #1000;

  stored_frame_across_test_mode();
  pulse_resets(1'b1, 1'b1, 200.0);
  #1000;
endtask

// Test mode, then regions on every lane in functional mode
task automatic test_test_mode();
  test_mode_episode();
  expect_register(ADDRESS_ID, CHIP_ID);
  for (int k = 0; k < 4; k++) begin
    send_region(k, 0, region_source::random(region_source::dense()), FATE_REQUIRED);
    send_region(k, 0, region_source::random(region_source::sparse(k)), FATE_REQUIRED);
    send_trailer(k, 0, 1'b1);
  end
  finish_run(100000.0);
endtask
