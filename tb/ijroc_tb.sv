// Top-level testbench of ijroc, checked against the reference model
`timescale 1ns/1ps

module ijroc_tb;
  import ijroc_model_pkg::*;
  import ijroc_tb_pkg::*;

  // Pads
  bit core_clk;
  bit link_clk;
  bit test_clk;
  logic core_rst_n;
  logic link_rst_n;
  logic [3:0] sensor_frame;
  logic [7:0] sensor_data [4];
  wire out_valid;
  wire [15:0] out_data;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  logic test_mode;
  logic scan_en;
  logic bist_start;
  wire bist_done;
  wire bist_fail;

  ijroc dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .test_clk(test_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .sensor0_frame(sensor_frame[0]),
    .sensor0_data(sensor_data[0]),
    .sensor1_frame(sensor_frame[1]),
    .sensor1_data(sensor_data[1]),
    .sensor2_frame(sensor_frame[2]),
    .sensor2_data(sensor_data[2]),
    .sensor3_frame(sensor_frame[3]),
    .sensor3_data(sensor_data[3]),
    .out_valid(out_valid),
    .out_data(out_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Run state
  string test_name;
  int error_count;
  bit trace;
  real core_period_ns;

  // $realtime counts in the module's unit, ns
  task automatic fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    error_count++;
    $finish;
  endtask

  // A wrong frame status value ends no run, so that the rest of the run still checks the chip.
  // A summary, such as a sweep's verdict, is always shown.
  int status_failures;

  task automatic status_fail(string message, bit summary = 1'b0);
    status_failures++;
    error_count++;
    if (status_failures <= 20 || summary) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
    else if (status_failures == 21) begin
      $display("BENCH FAIL: further frame status failures not shown");
    end
  endtask

  // Clocks

  initial begin
    core_period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  // Rising edges of core_clk, for the phase of a link_clk edge against them
  real core_rise_ns;
  real core_first_rise_ns;
  longint core_rises;

  initial begin
    core_rises = 0;
    forever begin
      @(posedge core_clk);
      if (core_rises == 0) begin
        core_first_rise_ns = $realtime;
      end
      core_rises++;
      core_rise_ns = $realtime;
    end
  end

  function automatic real core_period_seen();
    return (core_rise_ns - core_first_rise_ns) / real'(core_rises - 1);
  endfunction

  // Time from the last rising edge of core_clk at or before a given time
  function automatic real core_phase(real time_ns);
    real period;
    real cycles;
    period = core_period_seen();
    cycles = (time_ns - core_rise_ns) / period;
    return (cycles - $floor(cycles)) * period;
  endfunction

  initial begin
    link_clk = 1'b0;
    #3.1;
    forever begin
      #10;
      link_clk = !link_clk;
    end
  end

  // The test clock toggles in every run, although only test mode uses it
  initial begin
    test_clk = 1'b0;
    forever begin
      #6.25;
      test_clk = !test_clk;
    end
  end

  // Self-test status hold
  // The constraints give bist_done and bist_fail four core cycles to reach the tester, so
  // after each change out of reset both must hold for at least four core cycles.
  localparam int STATUS_HOLD_CYCLES = 4;
  logic [1:0] status_last;
  int status_stable;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      status_stable <= STATUS_HOLD_CYCLES;
    end
    else if ({bist_done, bist_fail} !== status_last) begin
      if (status_stable < STATUS_HOLD_CYCLES) begin
        fail($sformatf("bist status changed %0d core cycles after its last change", status_stable));
      end
      status_stable <= 1;
    end
    else if (status_stable < STATUS_HOLD_CYCLES) begin
      status_stable <= status_stable + 1;
    end
    status_last <= {bist_done, bist_fail};
  end

  // Sensor links

  sensor_streams streams;
  longint link_cycle;
  real link_cycle_edge_ns;

  initial begin
    streams = new();
    link_cycle = 0;
    sensor_frame = '0;
    for (int k = 0; k < 4; k++) begin
      sensor_data[k] = 8'h00;
    end
    forever begin
      real edge_ns;
      @(posedge link_clk);
      edge_ns = $realtime;
      #4;
      link_cycle++;
      link_cycle_edge_ns = edge_ns;
      streams.cycle = link_cycle;
      for (int k = 0; k < 4; k++) begin
        bit [8:0] entry;
        entry = streams.pop(k);
        // In test mode the test mode run drives the sensor pins on the shift clocks
        if (test_mode !== 1'b1) begin
          sensor_frame[k] = entry[8];
          sensor_data[k] = entry[7:0];
        end
      end
    end
  end

  // The link_clk rising edge that starts a link cycle; a byte driven in cycle c is sampled
  // on the edge that starts cycle c + 1
  function automatic real link_edge_ns(longint cycle);
    return link_cycle_edge_ns + 20.0 * real'(cycle - link_cycle);
  endfunction

  task automatic wait_link_cycles(int cycles);
    repeat (cycles) begin
      @(posedge link_clk);
    end
  endtask

  task automatic wait_streams_below(int size);
    forever begin
      bit done;
      done = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (streams.size(k) > size) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      @(posedge link_clk);
    end
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (link_cycle < cycle) begin
      @(posedge link_clk);
      #4.5;
    end
  endtask

  // Expectations

  frame_expect expected_frames [$];
  region_record sent_records [4][$];
  bit [3:0] lanes_enabled;
  int counter_low [128];
  int counter_high [128];

  function automatic frame_expect expected(int number);
    frame_expect frame;
    foreach (expected_frames[i]) begin
      if (expected_frames[i].number == 8'(number)) begin
        return expected_frames[i];
      end
    end
    frame = new(8'(number));
    for (int k = 0; k < 4; k++) begin
      if (!lanes_enabled[k]) begin
        frame.lanes[k].set_status(STATUS_DISABLED);
      end
    end
    expected_frames.push_back(frame);
    return frame;
  endfunction

  function automatic void count(bit [6:0] address, int low, int high);
    counter_low[address] += low;
    counter_high[address] += high;
  endfunction

  function automatic void clear_counts();
    for (int i = 0; i < 128; i++) begin
      counter_low[i] = 0;
      counter_high[i] = 0;
    end
  endfunction

  task automatic send_region(int k, int frame_number, region_t region, fate_t fate);
    longint start;
    frame_expect frame;
    start = streams.next_cycle(k);
    streams.push_region(k, region);
    frame = expected(frame_number);
    frame.lanes[k].add(region, fate, start, streams.pushed_run_start[k]);
    if (trace) begin
      $display("lane %0d frame %0d region at cycle %0d, %0d bits, %s", k, frame_number, start,
               encoded_length(region.bitmap), fate.name());
    end
    sent_records[k].push_back(frame.lanes[k].records[frame.lanes[k].records.size() - 1]);
  endtask

  // A record of the wrong length, counted as a framing error and perhaps as a dropped region
  task automatic note_framing_error(int k, int frame_number);
    frame_expect frame;
    frame = expected(frame_number);
    frame.lanes[k].framing_errors++;
    count(7'(ADDRESS_FRAMING + k), 1, 1);
  endtask

  task automatic send_bad_record(int k, int frame_number, int length);
    for (int i = 0; i < length; i++) begin
      streams.push_byte(k, 1'b1, 8'($urandom));
    end
    streams.push_idle(k, 1);
    note_framing_error(k, frame_number);
  endtask

  // A trailer is its own record unless it follows a region with the strobe still high
  task automatic send_trailer(int k, int frame_number, bit appended);
    void'(expected(frame_number));
    if (!appended && streams.last_strobe(k)) begin
      streams.push_idle(k, 1);
    end
    if (trace) begin
      $display("lane %0d frame %0d trailer at cycle %0d", k, frame_number, streams.next_cycle(k));
    end
    streams.push_byte(k, 1'b1, 8'(frame_number));
    streams.push_idle(k, 1);
  endtask

  // Frame status model
  // Each lane's trailers come from its pins as the receiver frames them, and S from the frames
  // on out_data. The receiver runs from the fifth link_clk edge after a reset pad rises, so a
  // record that starts on edges 1 to 5 may be ignored. A CONTROL write makes the trailers of
  // the lanes that it changes uncertain until it has ended.
  link_tracker trackers [4];
  expected_history expected_values [4];
  send_history sent_frames;
  bit [3:0] enable_changing;
  int edges_after_release;

  initial begin
    for (int k = 0; k < 4; k++) begin
      trackers[k] = new();
      expected_values[k] = new();
    end
    sent_frames = new();
    enable_changing = '0;
    edges_after_release = 0;
  end

  always @(posedge link_clk) begin
    if (core_rst_n !== 1'b1 || link_rst_n !== 1'b1 || test_mode === 1'b1) begin
      edges_after_release = 0;
    end
    else if (edges_after_release < 6) begin
      edges_after_release++;
    end
    for (int k = 0; k < 4; k++) begin
      bit [7:0] number;
      real sampled_ns;
      bit certain;
      if (trackers[k].step($realtime, sensor_frame[k] === 1'b1, sensor_data[k], edges_after_release > 5,
                           edges_after_release >= 1 && edges_after_release <= 5, lanes_enabled[k],
                           number, sampled_ns, certain)) begin
        expected_values[k].add(sampled_ns, number + 8'd1, certain && !enable_changing[k]);
      end
    end
  end

  always @(negedge core_rst_n) begin
    sent_frames.core_reset();
    for (int k = 0; k < 4; k++) begin
      expected_values[k].add($realtime, 8'd0, 1'b1);
    end
  end

  always @(negedge link_rst_n) begin
    sent_frames.link_reset();
    for (int k = 0; k < 4; k++) begin
      expected_values[k].cut($realtime);
    end
  end

  // Output monitor and scoreboard

  bit monitor_armed;
  bit monitor_hold;
  bit duplicate_window;
  beat_queue_t current_beats;
  beat_queue_t last_beats;
  int frames_received;
  int current_frame_number;
  real last_beat_ns;
  real first_beat_ns;

  function automatic bit same_beats(beat_queue_t first, beat_queue_t second);
    if (first.size() != second.size()) begin
      return 1'b0;
    end
    foreach (first[i]) begin
      if (first[i] != second[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic take_frame(beat_queue_t beats);
    frame_image image;
    string error;
    image = new();
    error = parse_frame(beats, image);
    if (error != "") begin
      fail(error);
    end
    if (duplicate_window && same_beats(beats, last_beats)) begin
      $display("[%0t] frame %0d sent again after a link reset", $realtime, image.number);
      duplicate_window = 1'b0;
      return;
    end
    duplicate_window = 1'b0;
    if (expected_frames.size() == 0) begin
      fail($sformatf("frame %0d arrived with no frame expected", image.number));
    end
    error = check_frame(image, expected_frames[0]);
    if (error != "") begin
      fail(error);
    end
    for (int k = 0; k < 4; k++) begin
      lane_expect lane;
      lane = expected_frames[0].lanes[k];
      count(7'(ADDRESS_REGIONS + k), lane.resolved_regions, lane.resolved_regions);
      count(7'(ADDRESS_DROPPED + k), lane.resolved_dropped, lane.resolved_dropped);
    end
    count(ADDRESS_ECC_CORRECTED, image.corrected, image.corrected);
    count(ADDRESS_ECC_UNCORRECTABLE, image.uncorrectable, image.uncorrectable);
    count(ADDRESS_FRAMES_SENT, 1, 1);
    void'(expected_frames.pop_front());
    last_beats = beats;
    frames_received++;
  endtask

  initial begin
    monitor_armed = 1'b0;
    monitor_hold = 1'b0;
    duplicate_window = 1'b0;
    frames_received = 0;
    current_frame_number = -1;
    last_beat_ns = 0.0;
    first_beat_ns = 0.0;
    forever begin
      @(negedge link_clk);
      if (!monitor_armed || monitor_hold || link_rst_n !== 1'b1) begin
        current_beats.delete();
        current_frame_number = -1;
      end
      else if (out_valid === 1'b1) begin
        int length;
        if ($isunknown(out_data)) begin
          fail($sformatf("out_data is %04h with out_valid high", out_data));
        end
        if (first_beat_ns == 0.0) begin
          first_beat_ns = $realtime;
        end
        last_beat_ns = $realtime;
        current_beats.push_back(out_data);
        if (current_beats.size() == 1) begin
          if (out_data[15:8] != 8'hFA) begin
            fail($sformatf("beat %04h where a frame header was expected", out_data));
          end
          current_frame_number = int'(out_data[7:0]);
          sent_frames.header(out_data[7:0], $realtime - 10.0);
        end
        length = frame_length(current_beats);
        if (length > 0 && current_beats.size() == length) begin
          sent_frames.last_beat($realtime - 10.0);
          take_frame(current_beats);
          current_beats.delete();
          current_frame_number = -1;
        end
      end
      else if (out_valid !== 1'b0) begin
        fail("out_valid is unknown after reset");
      end
    end
  end

  task automatic wait_frames_drained(real limit_ns);
    real start;
    start = $realtime;
    while (expected_frames.size() > 0) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("frame %0d not received within %0.0f ns (%0d frames outstanding)",
                       expected_frames[0].number, limit_ns, expected_frames.size()));
      end
      wait_link_cycles(10);
    end
  endtask

  // SPI host, mode 0, 10 MHz
  //
  // One process drives every frame; spi_frame hands it the frame, waits until spi_cs_n is
  // high again and then waits 1 us itself, so a caller sees the same pin timing as if it
  // drove the frame itself. The simulator copies a task's body into each caller; driven
  // from one process, the frame's code is compiled once instead of in each of the bench's
  // some two hundred register accesses. A frame asked for while another is on the pins is
  // a bench fault and fails the run.

  bit spi_pending = 1'b0;
  bit [31:0] spi_request_bits;
  int spi_request_edges;
  bit [15:0] spi_reply;

  initial begin : spi_host
    logic sample [1:33];
    forever begin
      wait (spi_pending);
      spi_cs_n = 1'b0;
      #50;
      for (int e = 1; e <= spi_request_edges; e++) begin
        spi_mosi = e <= 32 ? spi_request_bits[32 - e] : 1'b0;
        #50;
        sample[e] = spi_miso;
        spi_sclk = 1'b1;
        #50;
        spi_sclk = 1'b0;
      end
      #50;
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      spi_reply = '0;
      if (spi_request_edges == 33) begin
        for (int b = 0; b < 16; b++) begin
          if (sample[33 - b] !== 1'b0 && sample[33 - b] !== 1'b1) begin
            fail($sformatf("spi_miso unknown at read bit %0d", b));
          end
          spi_reply[b] = sample[33 - b];
        end
      end
      spi_pending = 1'b0;
    end
  end

  task automatic spi_frame(input bit [7:0] first, input bit [7:0] second, input bit [7:0] third,
                           input int edges, output bit [15:0] data);
    if (spi_pending) begin
      fail("SPI frame asked for while another frame is on the pins");
    end
    spi_request_bits = {first, second, third, 8'h00};
    spi_request_edges = edges;
    spi_pending = 1'b1;
    wait (!spi_pending);
    data = spi_reply;
    #1000;
  endtask

  task automatic spi_write(bit [6:0] address, bit [15:0] value);
    bit [15:0] unused;
    spi_frame({1'b0, address}, value[15:8], value[7:0], 24, unused);
  endtask

  task automatic spi_read(bit [6:0] address, output bit [15:0] value);
    spi_frame({1'b1, address}, 8'h00, 8'h00, 33, value);
  endtask

  task automatic expect_register(bit [6:0] address, bit [15:0] value);
    bit [15:0] got;
    bit [15:0] mask;
    spi_read(address, got);
    mask = register_mask(address);
    if ((got & mask) != (value & mask)) begin
      fail($sformatf("register %02h reads %04h, expected %04h (mask %04h)", address, got, value, mask));
    end
  endtask

  // CONTROL bit 4 as the bench last wrote it, cleared by a core reset
  bit table_counting;

  function automatic bit [15:0] control_value(bit [3:0] enables);
    return {11'h000, table_counting, enables};
  endfunction

  task automatic set_control(bit [3:0] enables);
    enable_changing = enables ^ lanes_enabled;
    spi_write(ADDRESS_CONTROL, control_value(enables));
    lanes_enabled = enables;
    enable_changing = '0;
  endtask

  task automatic count_table_errors(bit enabled);
    table_counting = enabled;
    spi_write(ADDRESS_CONTROL, control_value(lanes_enabled));
  endtask

  task automatic check_counter(bit [6:0] address);
    bit [15:0] got;
    int low;
    int high;
    spi_read(address, got);
    low = saturate(counter_low[address], 65535);
    high = saturate(counter_high[address], 65535);
    if (int'(got) < low || int'(got) > high) begin
      if (low == high) begin
        fail($sformatf("counter %02h reads %0d, expected %0d", address, got, low));
      end
      else begin
        fail($sformatf("counter %02h reads %0d, expected %0d to %0d", address, got, low, high));
      end
    end
  endtask

  task automatic check_counters();
    for (int address = 7'h10; address <= 7'h22; address++) begin
      check_counter(7'(address));
    end
  endtask

  // Resets

  // Core reset clears the whole core: the bench forgets frames not yet received
  task automatic core_reset_effects();
    expected_frames.delete();
    clear_counts();
    lanes_enabled = 4'hF;
    table_counting = 1'b0;
  endtask

  task automatic cut_streams();
    for (int k = 0; k < 4; k++) begin
      streams.cut(k);
    end
  endtask

  // Records around a link reset: cut ones may be dropped, later ones of the same strobe run are ignored
  // A byte reaches the lane 4 to 5 link cycles after the edge that samples it, so the time
  // from that edge to the fall of the reset pad decides. A record whose last byte was sampled
  // 5 or more cycles before is kept whole, and 4 cycles before it may be. A cut record is
  // counted if its first byte was sampled 5 or more cycles before, and vanishes without a
  // count at 3 or fewer. At 4 cycles it may be counted or not.
  function automatic void link_reset_effects(longint assert_cycle, real assert_ns, longint release_cycle);
    foreach (expected_frames[f]) begin
      for (int k = 0; k < 4; k++) begin
        lane_expect lane;
        region_record kept [$];
        lane = expected_frames[f].lanes[k];
        foreach (lane.records[i]) begin
          region_record record;
          int first_before;
          int last_before;
          record = lane.records[i];
          first_before = int'($floor((assert_ns - link_edge_ns(record.start_cycle + 1)) / 20.0));
          last_before = int'($floor((assert_ns - link_edge_ns(record.end_cycle + 1)) / 20.0));
          if (last_before >= 5) begin
            kept.push_back(record);
          end
          else if (first_before >= 5) begin
            if (record.fate == FATE_REQUIRED || record.fate == FATE_DROPPABLE) begin
              record.fate = last_before == 4 ? FATE_DROPPABLE : FATE_DROPPED;
            end
            kept.push_back(record);
          end
          else if (first_before == 4) begin
            if (record.fate == FATE_REQUIRED || record.fate == FATE_DROPPABLE) begin
              record.fate = FATE_CUT;
            end
            kept.push_back(record);
          end
          else if (record.start_cycle <= assert_cycle) begin
            record.fate = FATE_OPTIONAL;
            kept.push_back(record);
          end
          else if (record.run_start > release_cycle + 4) begin
            kept.push_back(record);
          end
          else if (record.run_start >= release_cycle - 1) begin
            record.fate = FATE_OPTIONAL;
            kept.push_back(record);
          end
        end
        lane.records = kept;
      end
    end
    counter_high[ADDRESS_FRAMES_SENT] += 1;
    duplicate_window = 1'b1;
  endfunction

  longint reset_assert_cycle;
  real reset_assert_ns;
  longint reset_release_cycle;

  task automatic pulse_resets(bit core, bit link, real length_ns);
    reset_assert_cycle = link_cycle;
    reset_assert_ns = $realtime;
    if (core) begin
      monitor_hold = 1'b1;
      core_rst_n = 1'b0;
    end
    if (link) begin
      link_rst_n = 1'b0;
    end
    if (core) begin
      cut_streams();
      core_reset_effects();
    end
    #(length_ns);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    reset_release_cycle = link_cycle;
    $display("[%0t] reset core %0d link %0d from link cycle %0d to %0d", $realtime, core, link, reset_assert_cycle, reset_release_cycle);
    if (link && !core) begin
      link_reset_effects(reset_assert_cycle, reset_assert_ns, reset_release_cycle);
    end
    if (core) begin
      monitor_hold = 1'b0;
    end
  endtask

  // Start from whatever state the chip powers up in
  // The reset pads fall and spi_cs_n rises just after time 0, so that every asynchronous
  // reset sees an edge from a random start as well. Without that edge the simulator leaves
  // the SPI bit counter at its random start until the first frame ends. With
  // +core_reset_alone only core_rst_n is pulsed.
  task automatic power_up();
    table_upsets::clear();
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    spi_cs_n = 1'b0;
    #1;
    core_rst_n = 1'b0;
    link_rst_n = $test$plusargs("core_reset_alone") ? 1'b1 : 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_start = 1'b0;
    lanes_enabled = 4'hF;
    table_counting = 1'b0;
    clear_counts();
    #200;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    monitor_armed = 1'b1;
    #1000;
  endtask

  task automatic finish_run(real drain_ns);
    wait_frames_drained(drain_ns);
    wait_link_cycles(200);
    check_counters();
    check_frame_status(1'b1);
    expect_register(ADDRESS_VOTE_STATUS, 16'h0000);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d checks failed", error_count);
    end
    $finish;
  endtask

  `include "ijroc_tb_tests.svh"
  `include "ijroc_tb_tests_reset.svh"
  `include "ijroc_tb_tests_test_mode.svh"
  `include "ijroc_tb_tests_status.svh"
  `include "ijroc_tb_tests_table.svh"

  // Watchdog and test selection

  initial begin
    real limit_ns;
    limit_ns = $test$plusargs("test=table_saturation") ? 20000000.0 : 3000000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog expired after %0.0f ns", limit_ns));
  end

  initial begin
    int seed;
    error_count = 0;
    status_failures = 0;
    $timeformat(-9, 3, " ns", 0);
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, core clock period %0.3f ns", test_name, core_period_ns);
    power_up();
    if ($test$plusargs("test_mode_first")) begin
      run_process(100);
    end
    if ($test$plusargs("trailer_storm_first")) begin
      run_process(101);
    end
    if ($test$plusargs("reset_cases_first")) begin
      run_process(102);
    end
    if ($test$plusargs("frame_status_first")) begin
      run_process(103);
    end
    if ($test$plusargs("status_sweep_first")) begin
      run_process(104);
    end
    case (test_name)
      "workload": run_process(0);
      "mixed": run_process(1);
      "encoding": run_process(2);
      "framing": run_process(3);
      "full_buffer": run_process(4);
      "missing": run_process(5);
      "ecc": run_process(6);
      "spi": run_process(7);
      "bist": run_process(8);
      "resets": run_process(9);
      "link_offsets": run_process(10);
      "resend": run_process(11);
      "trailer_storm": run_process(12);
      "reset_cases": run_process(13);
      "test_mode": run_process(14);
      "frame_status": run_process(15);
      "status_sweeps": run_process(16);
      "table_saturation": run_process(17);
      default: fail($sformatf("no test named %s", test_name));
    endcase
  end

  // Each test and each episode run before a test is a process of its own, which the process
  // above starts and waits for: the simulator copies every task into its caller, and one
  // process calling all of them compiled to one function of some 500,000 lines. The call
  // stands inside an if, as one statement: the simulator splits a process's top-level
  // statements into functions, and split between a fork and the statement before it, the
  // compiled bench does not build.
  int started_process = -1;
  int finished_process = -1;

  task automatic run_process(int index);
    started_process = index;
    wait (finished_process == index);
  endtask

  initial begin
    wait (started_process == 100);
    if (started_process == 100) begin
      test_mode_episode();
    end
    finished_process = 100;
  end

  initial begin
    wait (started_process == 101);
    if (started_process == 101) begin
      run_first("trailer_storm");
    end
    finished_process = 101;
  end

  initial begin
    wait (started_process == 102);
    if (started_process == 102) begin
      run_first("reset_cases");
    end
    finished_process = 102;
  end

  initial begin
    wait (started_process == 103);
    if (started_process == 103) begin
      run_first("frame_status");
    end
    finished_process = 103;
  end

  initial begin
    wait (started_process == 104);
    if (started_process == 104) begin
      run_first("status_sweeps");
    end
    finished_process = 104;
  end

  initial begin
    wait (started_process == 0);
    if (started_process == 0) begin
      test_workload();
    end
    finished_process = 0;
  end

  initial begin
    wait (started_process == 1);
    if (started_process == 1) begin
      test_mixed();
    end
    finished_process = 1;
  end

  initial begin
    wait (started_process == 2);
    if (started_process == 2) begin
      test_encoding();
    end
    finished_process = 2;
  end

  initial begin
    wait (started_process == 3);
    if (started_process == 3) begin
      test_framing();
    end
    finished_process = 3;
  end

  initial begin
    wait (started_process == 4);
    if (started_process == 4) begin
      test_full_buffer();
    end
    finished_process = 4;
  end

  initial begin
    wait (started_process == 5);
    if (started_process == 5) begin
      test_missing();
    end
    finished_process = 5;
  end

  initial begin
    wait (started_process == 6);
    if (started_process == 6) begin
      test_ecc();
    end
    finished_process = 6;
  end

  initial begin
    wait (started_process == 7);
    if (started_process == 7) begin
      test_spi();
    end
    finished_process = 7;
  end

  initial begin
    wait (started_process == 8);
    if (started_process == 8) begin
      test_bist();
    end
    finished_process = 8;
  end

  initial begin
    wait (started_process == 9);
    if (started_process == 9) begin
      test_resets();
    end
    finished_process = 9;
  end

  initial begin
    wait (started_process == 10);
    if (started_process == 10) begin
      test_link_offsets();
    end
    finished_process = 10;
  end

  initial begin
    wait (started_process == 11);
    if (started_process == 11) begin
      test_resend();
    end
    finished_process = 11;
  end

  initial begin
    wait (started_process == 12);
    if (started_process == 12) begin
      test_trailer_storm();
    end
    finished_process = 12;
  end

  initial begin
    wait (started_process == 13);
    if (started_process == 13) begin
      test_reset_cases();
    end
    finished_process = 13;
  end

  initial begin
    wait (started_process == 14);
    if (started_process == 14) begin
      test_test_mode();
    end
    finished_process = 14;
  end

  initial begin
    wait (started_process == 15);
    if (started_process == 15) begin
      test_frame_status();
    end
    finished_process = 15;
  end

  initial begin
    wait (started_process == 16);
    if (started_process == 16) begin
      test_status_sweeps();
    end
    finished_process = 16;
  end

  initial begin
    wait (started_process == 17);
    if (started_process == 17) begin
      test_table_saturation();
    end
    finished_process = 17;
  end

endmodule
