// Runs of the top-level testbench for trailer storms, the window edge and reset cases

// Link cycle at which each frame header reached out_data, by frame number
longint header_cycle [256];

initial begin
  int previous;
  previous = -1;
  for (int f = 0; f < 256; f++) begin
    header_cycle[f] = -1;
  end
  forever begin
    @(posedge link_clk);
    if (current_frame_number >= 0 && current_frame_number != previous) begin
      header_cycle[current_frame_number] = link_cycle;
    end
    previous = current_frame_number;
  end
end

// Output pause while frames are due
int longest_pause;

initial begin
  int pause;
  longest_pause = 0;
  pause = 0;
  forever begin
    @(negedge link_clk);
    if (out_valid === 1'b1 || expected_frames.size() == 0 || link_rst_n !== 1'b1 || monitor_hold) begin
      pause = 0;
    end
    else begin
      pause++;
      if (pause > longest_pause) begin
        longest_pause = pause;
      end
    end
  end
end

task automatic wait_frames_below(int size, real limit_ns);
  real start;
  int received;
  start = $realtime;
  received = frames_received;
  while (expected_frames.size() > size) begin
    if (frames_received != received) begin
      start = $realtime;
      received = frames_received;
    end
    if ($realtime - start > limit_ns) begin
      fail($sformatf("no frame left for %0.0f ns with frame %0d due (%0d frames outstanding)",
                     limit_ns, expected_frames[0].number, expected_frames.size()));
    end
    wait_link_cycles(1);
  end
endtask

// Bursts of empty frames on all lanes in step, trailers two link cycles apart, which keep the
// close queues busy, and bursts with one short region in some frames
// Each burst starts with at most 4 frames unsent, so its 56 frames stay inside the window.
task automatic trailer_storm();
  int frame;
  frame = 0;
  start_status_watch();
  for (int burst = 0; burst < 4; burst++) begin
    longint start;
    longint last;
    wait_frames_below(4, 50000.0);
    start = streams.next_cycle(0);
    for (int k = 0; k < 4; k++) begin
      streams.push_idle(k, burst % 2 == 1 ? k : 0);
    end
    for (int f = 0; f < 56; f++) begin
      for (int k = 0; k < 4; k++) begin
        if (burst % 2 == 1 && $urandom_range(4) == 0) begin
          send_region(k, frame, region_source::random(region_source::sparse($urandom_range(0, 3))), FATE_REQUIRED);
          send_trailer(k, frame, 1'($urandom_range(1)));
        end
        else begin
          send_trailer(k, frame, 1'b0);
        end
      end
      frame++;
    end
    last = 0;
    for (int k = 0; k < 4; k++) begin
      if (streams.next_cycle(k) > last) begin
        last = streams.next_cycle(k);
      end
    end
    $display("[%0t] burst %0d: 56 frames on 4 lanes over link cycles %0d to %0d", $realtime, burst, start, last);
  end
  wait_frames_below(0, 50000.0);
  stop_status_watch(0);
  $display("longest output pause with frames due: %0d link cycles", longest_pause);
  window_edge(frame);
endtask

// Trailers of S + 64 swept across the release of S
// Every lane closes S to S + 63 back to back, so S + 64 lies just outside the window until S
// is released. A trailer of S + 64 sampled before the header of S reaches the pads must find
// it outside the window, and one sampled after the header of S + 1 must close it.
task automatic window_edge(int first);
  int frame;
  int lost_at [$];
  int closed_at [$];
  frame = first;
  for (int delay = 0; delay < 56; delay += 4) begin
    int edge_frame;
    longint trailer_cycle;
    longint start_cycle;
    longint next_cycle;
    bit lost;
    frame_image image;
    wait_frames_below(0, 50000.0);
    edge_frame = frame + 64;
    header_cycle[frame % 256] = -1;
    header_cycle[(frame + 1) % 256] = -1;
    for (int f = frame; f < edge_frame; f++) begin
      for (int k = 0; k < 4; k++) begin
        send_trailer(k, f, 1'b0);
      end
    end
    for (int k = 0; k < 4; k++) begin
      streams.push_idle(k, delay);
    end
    trailer_cycle = streams.next_cycle(0);
    for (int k = 0; k < 4; k++) begin
      send_trailer(k, edge_frame, 1'b0);
    end

    // the edge frame's fate follows from the pads
    while (header_cycle[(frame + 1) % 256] < 0 || link_cycle < trailer_cycle + 2) begin
      wait_link_cycles(1);
    end
    start_cycle = header_cycle[frame % 256];
    next_cycle = header_cycle[(frame + 1) % 256];
    if (trace) begin
      $display("frame %0d: header in link cycle %0d, next header in %0d, trailers of frame %0d in %0d",
               frame % 256, start_cycle, next_cycle, edge_frame % 256, trailer_cycle);
    end
    for (int k = 0; k < 4; k++) begin
      if (trailer_cycle + 1 < start_cycle) begin
        expected(edge_frame).lanes[k].set_status(STATUS_MISSING);
        count(7'(ADDRESS_LOST + k), 1, 1);
      end
      else if (trailer_cycle + 1 <= next_cycle) begin
        expected(edge_frame).lanes[k].may_be_missing = 1'b1;
        count(7'(ADDRESS_LOST + k), 0, 1);
      end
    end

    wait_frames_below(0, 100000.0);
    image = new();
    void'(parse_frame(last_beats, image));
    if (image.number != edge_frame % 256) begin
      fail($sformatf("frame %0d was the last to leave, expected %0d", image.number, edge_frame % 256));
    end
    lost = image.lanes[0].status == STATUS_MISSING;
    $display("trailers of S + 64 sampled %0d link cycles after the header of S and %0d before that of S + 1: %s",
             trailer_cycle + 1 - start_cycle, next_cycle - trailer_cycle - 1, lost ? "lost" : "closed");
    if (lost) begin
      lost_at.push_back(delay);
    end
    else begin
      closed_at.push_back(delay);
    end
    frame = edge_frame + 1;
  end
  if (lost_at.size() == 0 || closed_at.size() == 0) begin
    fail("the sweep did not cross the window edge");
  end
endtask

// Reset cases beside the resets run: the first record after each reset, the SPI crossings,
// the last beat of a frame and a self-test start held across a core reset
task automatic reset_cases();
  int frame;
  frame = 0;

  // a record starting on each of the first seven link edges after each reset
  for (int iteration = 0; iteration < 21; iteration++) begin
    first_record(iteration % 3 != 1, iteration % 3 != 0, iteration / 3 + 1,
                 0.5 + real'((iteration * 37) % 140) / 10.0, frame);
  end

  // core reset in each core cycle of an SPI write's crossing
  for (int cycle = 0; cycle < 10; cycle++) begin
    write_cut_by_core_reset(real'(cycle) * core_period_ns + real'(cycle % 4) * 2.0);
  end

  // core reset in each core cycle of an SPI read's crossing, with spi_sclk stopped
  for (int cycle = 0; cycle < 10; cycle++) begin
    read_cut_by_core_reset(ADDRESS_ID, real'(cycle) * core_period_ns + real'(cycle % 4) * 2.0);
  end
  expect_register(ADDRESS_ID, CHIP_ID);
  frame = 0;

  // link reset in the middle of an SPI read, which it does not touch
  for (int rising_edge = 2; rising_edge <= 32; rising_edge += 6) begin
    read_across_link_reset(rising_edge);
  end

  // each reset in each link cycle around the last beat of a frame
  for (int offset = 0; offset < 12; offset++) begin
    reset_at_last_beat(1'b0, offset, frame);
  end
  for (int offset = 0; offset < 12; offset += 3) begin
    reset_at_last_beat(1'b1, offset, frame);
  end

  // each reset in each link cycle of a lane enable's crossing
  // The write reaches CONTROL within 8 core cycles of its last SPI edge and the link side two
  // link edges later, so 9 cycles take the reset across the whole crossing and past it.
  for (int offset = 0; offset < 9; offset++) begin
    enable_cut_by_reset(1'b0, 1'b1, offset, frame);
    enable_cut_by_reset(1'b1, 1'b0, offset, frame);
    enable_cut_by_reset(1'b1, 1'b1, offset, frame);
  end

  // bist_start high while a core reset ends starts the self-test
  wait_frames_below(0, 100000.0);
  monitor_hold = 1'b1;
  core_rst_n = 1'b0;
  core_reset_effects();
  #100.0;
  bist_start = 1'b1;
  #100.0;
  core_rst_n = 1'b1;
  monitor_hold = 1'b0;
  frame = 0;
  wait_for_bist();
  bist_start = 1'b0;
  pulse_resets(1'b1, 1'b0, 200.0);
  #1000;

  for (int k = 0; k < 4; k++) begin
    send_region(k, frame, region_source::random(region_source::mixed()), FATE_REQUIRED);
    send_trailer(k, frame, 1'b1);
  end
endtask

// A reset of 200 ns while the links are idle, then a region record whose first byte is
// sampled on the given link edge after the release, and a second one after a low cycle
// Up to the fifth edge the receiver may take or ignore the record; from the sixth it must take it.
task automatic first_record(bit core, bit link, int rising_edge, real phase, inout int frame);
  longint release_cycle;
  longint first;
  wait_streams_below(0);
  wait_frames_below(0, 100000.0);
  wait_link_cycles(2);
  wait_until_cycle(link_cycle + 1);
  #(phase);

  reset_assert_cycle = link_cycle;
  if (core) begin
    monitor_hold = 1'b1;
    core_rst_n = 1'b0;
    core_reset_effects();
    frame = 0;
  end
  if (link) begin
    link_rst_n = 1'b0;
  end

  // edge 1 after the release samples the byte driven in the release cycle
  release_cycle = link_cycle + 10;
  first = release_cycle + rising_edge - 1;
  for (int k = 0; k < 4; k++) begin
    streams.push_idle(k, int'(first - streams.next_cycle(k)));
    send_region(k, frame, region_source::random(region_source::mixed()), rising_edge <= 5 ? FATE_OPTIONAL : FATE_REQUIRED);
    streams.push_idle(k, 1);
    send_region(k, frame, region_source::random(region_source::mixed()), FATE_REQUIRED);
    send_trailer(k, frame, 1'b0);
  end
  #200.0;
  core_rst_n = 1'b1;
  link_rst_n = 1'b1;
  monitor_hold = 1'b0;
  $display("[%0t] reset core %0d link %0d released in link cycle %0d, first record on edge %0d",
           $realtime, core, link, link_cycle, rising_edge);
  frame++;
  if (core) begin
    #1000;
  end
endtask

task automatic pulse_core_reset();
  monitor_hold = 1'b1;
  core_rst_n = 1'b0;
  cut_streams();
  core_reset_effects();
  #200.0;
  core_rst_n = 1'b1;
  monitor_hold = 1'b0;
endtask

// The register must come back at its default: a write cut by the reset is not replayed,
// neither is the one before it, and the next write acts once
task automatic write_cut_by_core_reset(real delay_ns);
  spi_write(ADDRESS_TIMEOUT, 16'h0BAD);
  expect_register(ADDRESS_TIMEOUT, 16'h0BAD);
  fork
    spi_write(ADDRESS_TIMEOUT, 16'h0C0D);
    begin
      repeat (24) @(posedge spi_sclk);
      #(delay_ns);
      pulse_core_reset();
    end
  join
  #1000;
  expect_register(ADDRESS_TIMEOUT, 16'h1000);
  expect_register(ADDRESS_CONTROL, 16'h000F);
  spi_write(ADDRESS_TIMEOUT, 16'h2345);
  expect_register(ADDRESS_TIMEOUT, 16'h2345);
endtask

// The host stops spi_sclk after the command byte, a core reset comes the given time after
// edge 8, and 1 us after its release the host clocks out the rest of the frame, which reads 0
task automatic read_cut_by_core_reset(bit [6:0] address, real delay_ns);
  bit [15:0] data;
  bit [7:0] command;
  command = {1'b1, address};
  data = '0;
  spi_cs_n = 1'b0;
  #50;
  for (int e = 1; e <= 33; e++) begin
    spi_mosi = e <= 8 ? command[8 - e] : 1'b0;
    #50;
    if (e >= 18) begin
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
        fail($sformatf("spi_miso unknown at read bit %0d", 33 - e));
      end
      data[33 - e] = spi_miso;
    end
    spi_sclk = 1'b1;
    if (e == 8) begin
      #(delay_ns);
      pulse_core_reset();
      #1000;
    end
    #50;
    spi_sclk = 1'b0;
  end
  #50;
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #1000;
  if (data != 16'h0000) begin
    fail($sformatf("read of %02h cut %0.1f ns after its command byte returns %04h", address, delay_ns, data));
  end
endtask

task automatic read_across_link_reset(int rising_edge);
  bit [15:0] data;
  fork
    spi_read(ADDRESS_ID, data);
    begin
      repeat (rising_edge) @(posedge spi_sclk);
      #(real'(rising_edge) * 3.0);
      link_rst_n = 1'b0;
      #200.0;
      link_rst_n = 1'b1;
    end
  join
  if (data != CHIP_ID) begin
    fail($sformatf("read of ID across a link reset from edge %0d returns %04h", rising_edge, data));
  end
endtask

// A frame on every lane, and a reset 3 link cycles before its last beat is due plus the offset
task automatic reset_at_last_beat(bit core, int offset, inout int frame);
  int length;
  wait_streams_below(0);
  wait_frames_below(0, 100000.0);
  for (int k = 0; k < 4; k++) begin
    send_region(k, frame, region_source::random(region_source::mixed()), FATE_REQUIRED);
    send_trailer(k, frame, 1'b1);
  end
  while (current_frame_number != (frame % 256) || frame_length(current_beats) == 0) begin
    wait_link_cycles(1);
  end
  length = frame_length(current_beats);
  while (current_frame_number == (frame % 256) && current_beats.size() < length - 3) begin
    wait_link_cycles(1);
  end
  wait_link_cycles(offset);
  #(real'(offset % 5) * 3.7);
  pulse_resets(core, !core, 200.0);
  frame = core ? 0 : frame + 1;
  if (core) begin
    #1000;
  end
  wait_link_cycles(8);
endtask

// A CONTROL write that disables one lane, then one that enables it again, each with a reset
// starting the given number of link cycles after the write's last SPI edge
task automatic enable_cut_by_reset(bit core, bit link, int offset, inout int frame);
  int lane;
  real delay_ns;
  lane = (offset + 2 * int'(core) + int'(link)) % 4;
  delay_ns = real'(offset) * 20.0 + real'(offset % 5) * 3.7;
  enable_write_with_reset(4'hF & ~(4'b0001 << lane), lane, core, link, delay_ns, frame);

  // a core reset has enabled the lane again
  if (lanes_enabled[lane]) begin
    wait_frames_below(0, 100000.0);
    set_control(4'hF & ~(4'b0001 << lane));
  end
  enable_write_with_reset(4'hF, lane, core, link, delay_ns, frame);
endtask

// The write stands after a link reset alone and is undone by a core reset, which restores
// the default. From the sixth link edge after the release the lane must take a record if
// CONTROL reads it enabled and ignore one if not.
task automatic enable_write_with_reset(bit [3:0] enables, int lane, bit core, bit link,
                                       real delay_ns, inout int frame);
  real release_ns;
  wait_streams_below(0);
  wait_frames_below(0, 100000.0);
  release_ns = 0.0;
  fork
    spi_write(ADDRESS_CONTROL, control_value(enables));
    begin
      repeat (24) @(posedge spi_sclk);
      #(delay_ns);
      pulse_resets(core, link, 200.0);
      release_ns = $realtime;
      if (core) begin
        frame = 0;
      end
      else begin
        lanes_enabled = enables;
      end
      records_after_release(lane, frame);
    end
  join
  if ($realtime < release_ns + 1000.0) begin
    #(release_ns + 1000.0 - $realtime);
  end
  expect_register(ADDRESS_CONTROL, control_value(lanes_enabled));
endtask

// A region record on the lane and trailers on every lane, each first sampled on the sixth
// link edge after the release
// A record taken on a disabled lane leaves its region or trailer in the lane's next frame.
task automatic records_after_release(int lane, inout int frame);
  longint first;
  first = reset_release_cycle + 5;
  for (int k = 0; k < 4; k++) begin
    streams.push_idle(k, int'(first - streams.next_cycle(k)));
  end
  if (lanes_enabled[lane]) begin
    send_region(lane, frame, region_source::random(region_source::sparse($urandom_range(0, 6))), FATE_REQUIRED);
    for (int k = 0; k < 4; k++) begin
      send_trailer(k, frame, k == lane);
    end
    frame++;
  end
  else begin
    streams.push_region(lane, region_source::random(region_source::sparse($urandom_range(0, 6))));
    streams.push_byte(lane, 1'b1, 8'(frame));
    streams.push_idle(lane, 1);
  end
endtask

task automatic wait_for_bist();
  real start;
  start = $realtime;
  while (bist_done !== 1'b1) begin
    if ($realtime - start > 500000.0) begin
      fail("bist_done did not rise within 500 us of the release");
    end
    #1000;
  end
  if (bist_fail !== 1'b0) begin
    fail("memory self-test failed");
  end
  expect_register(ADDRESS_BIST_STATUS, 16'h0001);
  expect_register(ADDRESS_VOTE_STATUS, 16'h0000);
endtask

task automatic test_trailer_storm();
  trailer_storm();
  finish_run(100000.0);
endtask

task automatic test_reset_cases();
  reset_cases();
  finish_run(100000.0);
endtask

// An episode ahead of another run, which then starts from a core reset
task automatic run_first(string name);
  case (name)
    "trailer_storm": trailer_storm();
    "reset_cases": reset_cases();
    "frame_status": frame_status_episode();
    default: status_sweeps();
  endcase
  wait_frames_drained(100000.0);
  wait_link_cycles(200);
  check_counters();
  pulse_resets(1'b1, 1'b0, 200.0);
  #1000;
  duplicate_window = 1'b0;
  for (int k = 0; k < 4; k++) begin
    sent_records[k].delete();
  end
  $display("[%0t] %s done, the run goes on from a core reset", $realtime, name);
endtask
