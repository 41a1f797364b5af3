// Frame status registers: reads against the model, and runs that sweep reads across a change

// Read timing and change delays
// A read takes its register at one core clock edge 25 to 45 ns after rising edge 8 of its
// frame, behind the request's synchronizer and edge detector. The delays run from a pad event
// to the core cycle in which the register changes: from the link_clk edge that samples a
// trailer to its E, from the edge that samples the last trailer closing S to
// the sending bit, and from the edge that puts the last beat of S on out_data to S + 1. They
// set the windows of the sweeps. The lags bound the same delays with queueing, for reads in
// ordinary traffic.
localparam real READ_TAKE_MIN_NS = 25.0;
localparam real READ_TAKE_MAX_NS = 45.0;
localparam real EXPECTED_DELAY_MIN_NS = 150.0;
localparam real EXPECTED_DELAY_MAX_NS = 180.0;
localparam real SENDING_DELAY_MIN_NS = 160.0;
localparam real SENDING_DELAY_MAX_NS = 190.0;
localparam real RELEASE_DELAY_MIN_NS = 40.0;
localparam real RELEASE_DELAY_MAX_NS = 70.0;
localparam real SWEEP_STEP_NS = 2.5;
localparam real SWEEP_MARGIN_NS = 10.0;
localparam real EXPECTED_LAG_NS = 520.0;
localparam real RELEASE_LAG_NS = 70.0;

// Rising edge 8 of a read comes 800 ns after spi_cs_n falls
localparam real EDGE_8_NS = 800.0;

int status_reads = 0;
int status_exact_reads = 0;
int status_reads_in_frames = 0;

// Values the model allows for a read whose frame started at start_ns. With idle set, no
// frame is due.
function automatic void status_allowed(bit [6:0] address, real start_ns, bit idle, ref bit [15:0] values[$]);
  real take_from;
  real take_to;
  take_from = start_ns + EDGE_8_NS + READ_TAKE_MIN_NS;
  take_to = start_ns + EDGE_8_NS + READ_TAKE_MAX_NS;
  if (address == ADDRESS_SEND_STATUS) begin
    sent_frames.allowed(take_from, take_to, RELEASE_LAG_NS, idle, values);
  end
  else begin
    expected_values[address - ADDRESS_EXPECTED].allowed(take_from - EXPECTED_LAG_NS, take_to, values);
  end
endfunction

task automatic read_status(bit [6:0] address, bit idle, output bit [15:0] got);
  bit [15:0] values [$];
  real start_ns;
  bit found;
  start_ns = $realtime;
  spi_read(address, got);
  status_allowed(address, start_ns, idle, values);
  status_reads++;
  if (values.size() == 1) begin
    status_exact_reads++;
    if (address == ADDRESS_SEND_STATUS && values[0][8]) begin
      status_reads_in_frames++;
    end
  end
  found = 1'b0;
  foreach (values[i]) begin
    found |= got == values[i];
  end
  if (!found) begin
    status_fail($sformatf("register %02h reads %04h (%s), expected %s", address, got,
                          status_text(address, got), values_text(address, values)));
  end
  else if (address != ADDRESS_SEND_STATUS) begin
    expected_values[address - ADDRESS_EXPECTED].settle(start_ns + EDGE_8_NS + READ_TAKE_MIN_NS - EXPECTED_LAG_NS, got[7:0]);
  end
  if (trace) begin
    $display("[%0t] register %02h reads %s, allowed %s", $realtime, address, status_text(address, got),
             values_text(address, values));
  end
endtask

task automatic check_frame_status(bit idle);
  bit [15:0] got;
  read_status(ADDRESS_SEND_STATUS, idle, got);
  for (int k = 0; k < 4; k++) begin
    read_status(7'(ADDRESS_EXPECTED + k), idle, got);
    expected_values[k].trim($realtime - 10000.0);
  end
  $display("[%0t] frame status: %0d reads, %0d with one value allowed, %0d inside a frame", $realtime,
           status_reads, status_exact_reads, status_reads_in_frames);
endtask

// Reads in ordinary traffic, until stopped
bit status_watch_stop = 1'b0;
bit status_watch_busy = 1'b0;

task automatic status_watch();
  int count;
  bit [15:0] got;
  status_watch_busy = 1'b1;
  status_watch_stop = 1'b0;
  count = 0;
  while (!status_watch_stop) begin
    read_status(count % 2 == 0 ? ADDRESS_SEND_STATUS : 7'(ADDRESS_EXPECTED + (count / 2) % 4), 1'b0, got);
    count++;
  end
  status_watch_busy = 1'b0;
endtask

task automatic start_status_watch();
  status_watch_stop = 1'b0;
  status_watch_busy = 1'b1;
  fork
    status_watch();
  join_none
endtask

task automatic stop_status_watch(int reads_in_frames);
  status_watch_stop = 1'b1;
  while (status_watch_busy) begin
    #100;
  end
  $display("[%0t] frame status in traffic: %0d reads, %0d inside a frame", $realtime, status_reads,
           status_reads_in_frames);
  if (status_reads_in_frames < reads_in_frames) begin
    fail($sformatf("only %0d frame status reads fell inside a frame", status_reads_in_frames));
  end
endtask

// Lanes in and out of step, trailer mismatches, a frame timeout, and both resets
task automatic frame_status_episode();
  bit [15:0] got;

  // ordinary frames, then the registers at rest, which writes do not change
  for (int f = 0; f < 3; f++) begin
    for (int k = 0; k < 4; k++) begin
      send_region(k, f, region_source::random(region_source::mixed()), FATE_REQUIRED);
      send_trailer(k, f, 1'b1);
    end
  end
  wait_streams_below(0);
  wait_frames_drained(100000.0);
  wait_link_cycles(150);
  check_frame_status(1'b1);
  spi_write(ADDRESS_SEND_STATUS, 16'hFFFF);
  for (int k = 0; k < 4; k++) begin
    spi_write(7'(ADDRESS_EXPECTED + k), 16'h0000);
  end
  check_frame_status(1'b1);

  // lane 3 jumps from 3 to 7 after a region, lane 1 closes 3, and frame 3 waits for lanes 0 and 2
  streams.push_region(3, region_source::random(region_source::mixed()));
  streams.push_byte(3, 1'b1, 8'd7);
  streams.push_idle(3, 1);
  count(7'(ADDRESS_REGIONS + 3), 1, 1);
  for (int f = 3; f <= 7; f++) begin
    expected(f).lanes[3].set_status(STATUS_MISSING);
  end
  count(7'(ADDRESS_LOST + 3), 5, 5);
  send_region(1, 3, region_source::random(region_source::mixed()), FATE_REQUIRED);
  send_trailer(1, 3, 1'b1);
  wait_streams_below(0);
  wait_link_cycles(150);
  check_frame_status(1'b1);
  for (int f = 3; f <= 7; f++) begin
    for (int k = 0; k < 3; k++) begin
      if (k != 1 || f > 3) begin
        send_region(k, f, region_source::random(region_source::sparse(4)), FATE_REQUIRED);
        send_trailer(k, f, 1'b1);
      end
    end
  end
  wait_streams_below(0);
  wait_frames_drained(100000.0);
  wait_link_cycles(150);
  check_frame_status(1'b1);

  // lane 3 stays silent in frame 8, which goes out on its timeout, and lane 3 keeps E = 8
  spi_write(ADDRESS_TIMEOUT, 16'h0100);
  for (int k = 0; k < 3; k++) begin
    send_region(k, 8, region_source::random(region_source::mixed()), FATE_REQUIRED);
    send_trailer(k, 8, 1'b1);
  end
  expected(8).lanes[3].set_status(STATUS_MISSING);
  count(7'(ADDRESS_LOST + 3), 1, 1);
  wait_streams_below(0);
  wait_link_cycles(150);
  check_frame_status(1'b1);
  if (expected_frames.size() == 0) begin
    fail("frame 8 left before its timeout");
  end
  wait_frames_drained(200000.0);
  wait_link_cycles(150);
  check_frame_status(1'b1);

  // the late trailer of lane 3 closes frame 8 as lost
  streams.push_byte(3, 1'b1, 8'd8);
  streams.push_idle(3, 1);
  wait_streams_below(0);
  wait_link_cycles(150);
  read_status(7'(ADDRESS_EXPECTED + 3), 1'b1, got);
  spi_write(ADDRESS_TIMEOUT, 16'h1000);

  // lanes out of step: lane 0 closes 9 and 10, lane 1 closes 9, lane 2 none, lane 3 jumps to 12
  for (int f = 9; f <= 10; f++) begin
    send_region(0, f, region_source::random(region_source::mixed()), FATE_REQUIRED);
    send_trailer(0, f, 1'b1);
  end
  send_trailer(1, 9, 1'b0);
  streams.push_byte(3, 1'b1, 8'd12);
  streams.push_idle(3, 1);
  for (int f = 9; f <= 12; f++) begin
    expected(f).lanes[3].set_status(STATUS_MISSING);
  end
  count(7'(ADDRESS_LOST + 3), 4, 4);
  wait_streams_below(0);
  wait_link_cycles(150);
  check_frame_status(1'b1);

  // a link reset keeps every value: a read across it, and reads from its release on
  fork
    read_status(7'(ADDRESS_EXPECTED + 3), 1'b1, got);
    begin
      #300.0;
      pulse_resets(1'b0, 1'b1, 200.0);
    end
  join
  pulse_resets(1'b0, 1'b1, 200.0);
  check_frame_status(1'b1);

  // frame 9 cut by a link reset is sent again, with the sending bit set throughout
  for (int i = 0; i < 8; i++) begin
    send_region(2, 9, region_source::random(region_source::dense()), FATE_REQUIRED);
  end
  send_trailer(2, 9, 1'b1);
  while (current_frame_number != 9 || current_beats.size() < 20) begin
    @(negedge link_clk);
  end
  pulse_resets(1'b0, 1'b1, 200.0);
  read_status(ADDRESS_SEND_STATUS, 1'b0, got);
  for (int k = 0; k < 4; k++) begin
    read_status(7'(ADDRESS_EXPECTED + k), 1'b0, got);
  end
  wait_frames_below(3, 100000.0);
  wait_link_cycles(150);
  check_frame_status(1'b1);

  // a core reset in frame 10, then the first read allowed after it
  for (int f = 10; f <= 12; f++) begin
    for (int k = 1; k < 3; k++) begin
      if (f == 10) begin
        for (int i = 0; i < 6; i++) begin
          send_region(k, f, region_source::random(region_source::dense()), FATE_REQUIRED);
        end
      end
      send_trailer(k, f, 1'b1);
    end
  end
  while (current_frame_number != 10 || current_beats.size() < 20) begin
    @(negedge link_clk);
  end
  pulse_resets(1'b1, 1'b0, 200.0);
  #1000.0;
  read_status(ADDRESS_SEND_STATUS, 1'b1, got);
  check_frame_status(1'b1);

  // each lane at its own E, then a core reset and each EXPECTED_k first
  // Lane k jumps to frame 5 + k, so frames 0 to 5 go out with every lane missing.
  for (int first = 0; first < 4; first++) begin
    for (int k = 0; k < 4; k++) begin
      streams.push_byte(k, 1'b1, 8'(5 + k));
      streams.push_idle(k, 1);
    end
    for (int f = 0; f <= 5; f++) begin
      for (int k = 0; k < 4; k++) begin
        expected(f).lanes[k].set_status(STATUS_MISSING);
      end
    end
    for (int k = 0; k < 4; k++) begin
      count(7'(ADDRESS_LOST + k), 6, 6);
    end
    wait_streams_below(0);
    wait_frames_drained(100000.0);
    wait_link_cycles(150);
    read_status(7'(ADDRESS_EXPECTED + first), 1'b1, got);
    pulse_resets(1'b1, 1'b0, 200.0);
    #1000.0;
    read_status(7'(ADDRESS_EXPECTED + first), 1'b1, got);
  end
  check_frame_status(1'b1);
endtask

// Link_clk edges within the next 2 us from an edge of a chosen phase against core_clk stay
// clear of core_clk edges, so every crossing of the chip takes the same cycle from one sweep
// step to the next. The phase window is the widest gap between the phases at which one of
// those edges would meet a core_clk edge.
real aligned_from;
real aligned_to;

task automatic choose_phase_window();
  real period;
  real points [$];
  real widest;
  period = core_period_seen();
  for (int j = 0; j <= 100; j++) begin
    real point;
    point = -20.0 * real'(j) / period;
    points.push_back((point - $floor(point)) * period);
  end
  points.push_back(period);
  points.sort();
  widest = 0.0;
  for (int i = 0; i + 1 < points.size(); i++) begin
    if (points[i + 1] - points[i] > widest) begin
      widest = points[i + 1] - points[i];
      aligned_from = points[i] + 0.1;
      aligned_to = points[i + 1] - 0.1;
    end
  end
  if (aligned_to <= aligned_from) begin
    fail("no phase window for the sweeps");
  end
endtask

task automatic aligned_cycle(longint from, output longint cycle);
  for (cycle = from; cycle < from + 5000; cycle++) begin
    real phase;
    phase = core_phase(link_edge_ns(cycle));
    if (phase >= aligned_from && phase <= aligned_to) begin
      return;
    end
  end
  fail("no link_clk edge in the phase window");
endtask

// First link cycle whose starting edge comes after the given time
function automatic longint cycle_after(real time_ns);
  longint cycle;
  cycle = link_cycle;
  while (link_edge_ns(cycle) <= time_ns) begin
    cycle++;
  end
  return cycle;
endfunction

function automatic real next_core_edge(real time_ns);
  return time_ns + core_period_seen() - core_phase(time_ns);
endfunction

// Sweep reads in order of edge 8, each old (0) or new (1); the sweep must change once
int sweep_outcome [$];
real sweep_offset [$];

task automatic read_at(bit [6:0] address, real edge_ns, output bit [15:0] got);
  if (edge_ns - EDGE_8_NS < $realtime) begin
    fail("sweep read scheduled in the past");
  end
  #(edge_ns - EDGE_8_NS - $realtime);
  spi_read(address, got);
endtask

task automatic sweep_note(string name, bit [6:0] address, bit [15:0] got, bit [15:0] old_value, bit [15:0] new_value,
                          real offset_ns);
  if (got == old_value) begin
    sweep_outcome.push_back(0);
  end
  else if (got == new_value) begin
    sweep_outcome.push_back(1);
  end
  else begin
    sweep_outcome.push_back(-1);
    status_fail($sformatf("%s sweep: register %02h reads %s with edge 8 at %0.1f ns, expected %s or %s", name, address,
                          status_text(address, got), offset_ns, status_text(address, old_value),
                          status_text(address, new_value)));
  end
  sweep_offset.push_back(offset_ns);
endtask

task automatic sweep_verdict(string name);
  int first_new;
  int last_old;
  first_new = -1;
  last_old = -1;
  foreach (sweep_outcome[i]) begin
    if (sweep_outcome[i] == 1 && first_new < 0) begin
      first_new = i;
    end
    if (sweep_outcome[i] == 0) begin
      last_old = i;
    end
  end
  if (first_new < 0 || last_old < 0) begin
    status_fail($sformatf("%s sweep: %0d reads saw %s", name, sweep_outcome.size(),
                          first_new < 0 ? "no new value" : "no old value"), 1'b1);
  end
  else if (last_old > first_new) begin
    status_fail($sformatf("%s sweep: the new value at edge 8 %0.1f ns is followed by the old one at %0.1f ns", name,
                          sweep_offset[first_new], sweep_offset[last_old]), 1'b1);
  end
  else begin
    $display("[%0t] %s sweep: %0d reads, old value up to edge 8 at %0.1f ns, new value from %0.1f ns", $realtime,
             name, sweep_outcome.size(), sweep_offset[last_old], sweep_offset[first_new]);
  end
  sweep_outcome.delete();
  sweep_offset.delete();
endtask

// E of lane k read across its change, lanes in turn. Edge 8 is placed against the core_clk
// edge after the link_clk edge that samples the trailer.
task automatic expected_sweep();
  real first;
  real last;
  int step;
  first = EXPECTED_DELAY_MIN_NS - READ_TAKE_MAX_NS - SWEEP_MARGIN_NS - core_period_seen();
  last = EXPECTED_DELAY_MAX_NS - READ_TAKE_MIN_NS + SWEEP_MARGIN_NS;
  step = 0;
  for (real offset = first; offset <= last; offset += SWEEP_STEP_NS) begin
    int k;
    bit [7:0] frame;
    longint cycle;
    real sample_ns;
    real edge_ns;
    bit [15:0] got;
    k = step % 4;
    frame = expected_values[k].latest();
    aligned_cycle(cycle_after($realtime + EDGE_8_NS - offset + 60.0), cycle);
    if (cycle < streams.next_cycle(k) + 1) begin
      aligned_cycle(streams.next_cycle(k) + 1, cycle);
    end
    streams.push_idle(k, int'(cycle - 1 - streams.next_cycle(k)));
    send_trailer(k, frame, 1'b0);
    sample_ns = link_edge_ns(cycle);
    edge_ns = next_core_edge(sample_ns) + offset;
    read_at(7'(ADDRESS_EXPECTED + k), edge_ns, got);
    sweep_note("EXPECTED", 7'(ADDRESS_EXPECTED + k), got, {8'd0, frame}, {8'd0, frame + 8'd1}, edge_ns - sample_ns);
    step++;
  end
  sweep_verdict("EXPECTED");
endtask

// One empty frame S closed by all lanes on one link_clk edge, with a read placed against the
// core_clk edge after that edge (sending bit set) or after the edge of the last beat (release)
task automatic send_sweep(bit release_sweep);
  real first;
  real last;
  real header_delay;
  real last_beat_delay;
  bit calibrated;
  if (release_sweep) begin
    first = RELEASE_DELAY_MIN_NS - READ_TAKE_MAX_NS - SWEEP_MARGIN_NS - core_period_seen();
    last = RELEASE_DELAY_MAX_NS - READ_TAKE_MIN_NS + SWEEP_MARGIN_NS;
  end
  else begin
    first = SENDING_DELAY_MIN_NS - READ_TAKE_MAX_NS - SWEEP_MARGIN_NS - core_period_seen();
    last = SENDING_DELAY_MAX_NS - READ_TAKE_MIN_NS + SWEEP_MARGIN_NS;
  end
  calibrated = 1'b0;
  for (real offset = first; offset <= last; ) begin
    bit [7:0] frame;
    longint cycle;
    real sample_ns;
    real reference_ns;
    real edge_ns;
    bit [15:0] got;
    pad_frame sent;
    wait_frames_below(0, 100000.0);
    wait_link_cycles(4);
    frame = expected_values[0].latest();
    aligned_cycle(cycle_after($realtime + EDGE_8_NS - offset + 60.0 - (release_sweep ? last_beat_delay : 0.0)), cycle);
    for (int k = 0; k < 4; k++) begin
      if (cycle < streams.next_cycle(k) + 1) begin
        aligned_cycle(streams.next_cycle(k) + 1, cycle);
      end
    end
    for (int k = 0; k < 4; k++) begin
      streams.push_idle(k, int'(cycle - 1 - streams.next_cycle(k)));
      send_trailer(k, frame, 1'b0);
    end
    sample_ns = link_edge_ns(cycle);
    if (calibrated) begin
      reference_ns = release_sweep ? sample_ns + last_beat_delay : sample_ns;
      edge_ns = next_core_edge(reference_ns) + offset;
      read_at(ADDRESS_SEND_STATUS, edge_ns, got);
      if (release_sweep) begin
        sweep_note("release", ADDRESS_SEND_STATUS, got, send_status(1'b1, frame), send_status(1'b0, frame + 8'd1),
                   edge_ns - reference_ns);
      end
      else begin
        sweep_note("sending", ADDRESS_SEND_STATUS, got, send_status(1'b0, frame), send_status(1'b1, frame),
                   edge_ns - reference_ns);
      end
    end
    wait_frames_below(0, 100000.0);
    sent = sent_frames.frames[$];
    if (!calibrated) begin
      header_delay = sent.start_ns - sample_ns;
      last_beat_delay = sent.end_ns - sample_ns;
      calibrated = 1'b1;
      $display("[%0t] frame %0d: header %0.1f ns and last beat %0.1f ns after the edge that samples the trailers",
               $realtime, frame, header_delay, last_beat_delay);
    end
    else begin
      if (sent.start_ns - sample_ns != header_delay || sent.end_ns - sample_ns != last_beat_delay) begin
        fail($sformatf("frame %0d: header %0.1f ns and last beat %0.1f ns after the trailers, not %0.1f and %0.1f",
                       frame, sent.start_ns - sample_ns, sent.end_ns - sample_ns, header_delay, last_beat_delay));
      end
      offset += SWEEP_STEP_NS;
    end
  end
  sweep_verdict(release_sweep ? "release" : "sending");
endtask

// Trailers that bring every lane to the same E
task automatic lanes_in_step();
  bit [7:0] last;
  last = 8'd0;
  for (int k = 0; k < 4; k++) begin
    if (expected_values[k].latest() > last) begin
      last = expected_values[k].latest();
    end
  end
  for (int k = 0; k < 4; k++) begin
    for (int f = expected_values[k].latest(); f < last; f++) begin
      send_trailer(k, f, 1'b0);
    end
  end
  wait_streams_below(0);
  wait_frames_drained(100000.0);
endtask

task automatic status_sweeps();
  choose_phase_window();
  $display("[%0t] sweeps from link_clk edges %0.3f to %0.3f ns after a core_clk edge", $realtime, aligned_from, aligned_to);
  lanes_in_step();
  expected_sweep();
  lanes_in_step();
  send_sweep(1'b0);
  send_sweep(1'b1);
endtask

task automatic test_frame_status();
  frame_status_episode();
  finish_run(100000.0);
endtask

task automatic test_status_sweeps();
  status_sweeps();
  finish_run(100000.0);
endtask
