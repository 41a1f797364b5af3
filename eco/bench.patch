diff -ruN a/tb/ijroc_tb.sv b/tb/ijroc_tb.sv
--- a/tb/ijroc_tb.sv
+++ b/tb/ijroc_tb.sv
@@ -58,12 +58,28 @@
   bit trace;
   real core_period_ns;
 
+  // $realtime counts in the module's unit, ns
   task automatic fail(string message);
-    $display("BENCH FAIL at %0t ns: %s", $realtime, message);
+    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
     error_count++;
     $finish;
   endtask
 
+  // A wrong frame status value ends no run, so that the rest of the run still checks the chip.
+  // A summary, such as a sweep's verdict, is always shown.
+  int status_failures;
+
+  task automatic status_fail(string message, bit summary = 1'b0);
+    status_failures++;
+    error_count++;
+    if (status_failures <= 20 || summary) begin
+      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
+    end
+    else if (status_failures == 21) begin
+      $display("BENCH FAIL: further frame status failures not shown");
+    end
+  endtask
+
   // Clocks
 
   initial begin
@@ -76,6 +92,36 @@
     end
   end
 
+  // Rising edges of core_clk, for the phase of a link_clk edge against them
+  real core_rise_ns;
+  real core_first_rise_ns;
+  longint core_rises;
+
+  initial begin
+    core_rises = 0;
+    forever begin
+      @(posedge core_clk);
+      if (core_rises == 0) begin
+        core_first_rise_ns = $realtime;
+      end
+      core_rises++;
+      core_rise_ns = $realtime;
+    end
+  end
+
+  function automatic real core_period_seen();
+    return (core_rise_ns - core_first_rise_ns) / real'(core_rises - 1);
+  endfunction
+
+  // Time from the last rising edge of core_clk at or before a given time
+  function automatic real core_phase(real time_ns);
+    real period;
+    real cycles;
+    period = core_period_seen();
+    cycles = (time_ns - core_rise_ns) / period;
+    return (cycles - $floor(cycles)) * period;
+  endfunction
+
   initial begin
     link_clk = 1'b0;
     #3.1;
@@ -121,6 +167,7 @@
 
   sensor_streams streams;
   longint link_cycle;
+  real link_cycle_edge_ns;
 
   initial begin
     streams = new();
@@ -130,9 +177,12 @@
       sensor_data[k] = 8'h00;
     end
     forever begin
+      real edge_ns;
       @(posedge link_clk);
+      edge_ns = $realtime;
       #4;
       link_cycle++;
+      link_cycle_edge_ns = edge_ns;
       streams.cycle = link_cycle;
       for (int k = 0; k < 4; k++) begin
         bit [8:0] entry;
@@ -146,6 +196,12 @@
     end
   end
 
+  // The link_clk rising edge that starts a link cycle; a byte driven in cycle c is sampled
+  // on the edge that starts cycle c + 1
+  function automatic real link_edge_ns(longint cycle);
+    return link_cycle_edge_ns + 20.0 * real'(cycle - link_cycle);
+  endfunction
+
   task automatic wait_link_cycles(int cycles);
     repeat (cycles) begin
       @(posedge link_clk);
@@ -255,6 +311,60 @@
     streams.push_idle(k, 1);
   endtask
 
+  // Frame status model
+  // Each lane's trailers come from its pins as the receiver frames them, and S from the frames
+  // on out_data. The receiver runs from the fifth link_clk edge after a reset pad rises, so a
+  // record that starts on edges 1 to 5 may be ignored. A CONTROL write makes the trailers of
+  // the lanes that it changes uncertain until it has ended.
+  link_tracker trackers [4];
+  expected_history expected_values [4];
+  send_history sent_frames;
+  bit [3:0] enable_changing;
+  int edges_after_release;
+
+  initial begin
+    for (int k = 0; k < 4; k++) begin
+      trackers[k] = new();
+      expected_values[k] = new();
+    end
+    sent_frames = new();
+    enable_changing = '0;
+    edges_after_release = 0;
+  end
+
+  always @(posedge link_clk) begin
+    if (core_rst_n !== 1'b1 || link_rst_n !== 1'b1 || test_mode === 1'b1) begin
+      edges_after_release = 0;
+    end
+    else if (edges_after_release < 6) begin
+      edges_after_release++;
+    end
+    for (int k = 0; k < 4; k++) begin
+      bit [7:0] number;
+      real sampled_ns;
+      bit certain;
+      if (trackers[k].step($realtime, sensor_frame[k] === 1'b1, sensor_data[k], edges_after_release > 5,
+                           edges_after_release >= 1 && edges_after_release <= 5, lanes_enabled[k],
+                           number, sampled_ns, certain)) begin
+        expected_values[k].add(sampled_ns, number + 8'd1, certain && !enable_changing[k]);
+      end
+    end
+  end
+
+  always @(negedge core_rst_n) begin
+    sent_frames.core_reset();
+    for (int k = 0; k < 4; k++) begin
+      expected_values[k].add($realtime, 8'd0, 1'b1);
+    end
+  end
+
+  always @(negedge link_rst_n) begin
+    sent_frames.link_reset();
+    for (int k = 0; k < 4; k++) begin
+      expected_values[k].cut($realtime);
+    end
+  end
+
   // Output monitor and scoreboard
 
   bit monitor_armed;
@@ -343,9 +453,11 @@
             fail($sformatf("beat %04h where a frame header was expected", out_data));
           end
           current_frame_number = int'(out_data[7:0]);
+          sent_frames.header(out_data[7:0], $realtime - 10.0);
         end
         length = frame_length(current_beats);
         if (length > 0 && current_beats.size() == length) begin
+          sent_frames.last_beat($realtime - 10.0);
           take_frame(current_beats);
           current_beats.delete();
           current_frame_number = -1;
@@ -421,8 +533,10 @@
   endtask
 
   task automatic set_control(bit [3:0] enables);
+    enable_changing = enables ^ lanes_enabled;
     spi_write(ADDRESS_CONTROL, {12'h000, enables});
     lanes_enabled = enables;
+    enable_changing = '0;
   endtask
 
   task automatic check_counters();
@@ -460,10 +574,12 @@
   endtask
 
   // Records around a link reset: cut ones may be dropped, later ones of the same strobe run are ignored
-  // A byte reaches the assembler up to 5 link cycles after the edge that samples it, so a
-  // record is kept whole only if its last byte was sampled 5 or more cycles before the reset
-  // fell. That is the bound the interface gives for the first byte of a counted cut record.
-  function automatic void link_reset_effects(longint assert_cycle, longint release_cycle);
+  // A byte reaches the lane 4 to 5 link cycles after the edge that samples it, so the time
+  // from that edge to the fall of the reset pad decides. A record whose last byte was sampled
+  // 5 or more cycles before is kept whole, and 4 cycles before it may be. A cut record is
+  // counted if its first byte was sampled 5 or more cycles before, and vanishes without a
+  // count at 3 or fewer. At 4 cycles it may be counted or not.
+  function automatic void link_reset_effects(longint assert_cycle, real assert_ns, longint release_cycle);
     foreach (expected_frames[f]) begin
       for (int k = 0; k < 4; k++) begin
         lane_expect lane;
@@ -471,13 +587,23 @@
         lane = expected_frames[f].lanes[k];
         foreach (lane.records[i]) begin
           region_record record;
+          int first_before;
+          int last_before;
           record = lane.records[i];
-          if (record.end_cycle < assert_cycle - 5) begin
+          first_before = int'($floor((assert_ns - link_edge_ns(record.start_cycle + 1)) / 20.0));
+          last_before = int'($floor((assert_ns - link_edge_ns(record.end_cycle + 1)) / 20.0));
+          if (last_before >= 5) begin
             kept.push_back(record);
           end
-          else if (record.start_cycle <= assert_cycle - 5) begin
-            if (record.fate == FATE_REQUIRED) begin
-              record.fate = FATE_DROPPABLE;
+          else if (first_before >= 5) begin
+            if (record.fate == FATE_REQUIRED || record.fate == FATE_DROPPABLE) begin
+              record.fate = last_before == 4 ? FATE_DROPPABLE : FATE_DROPPED;
+            end
+            kept.push_back(record);
+          end
+          else if (first_before == 4) begin
+            if (record.fate == FATE_REQUIRED || record.fate == FATE_DROPPABLE) begin
+              record.fate = FATE_CUT;
             end
             kept.push_back(record);
           end
@@ -501,10 +627,12 @@
   endfunction
 
   longint reset_assert_cycle;
+  real reset_assert_ns;
   longint reset_release_cycle;
 
   task automatic pulse_resets(bit core, bit link, real length_ns);
     reset_assert_cycle = link_cycle;
+    reset_assert_ns = $realtime;
     if (core) begin
       monitor_hold = 1'b1;
       core_rst_n = 1'b0;
@@ -522,7 +650,7 @@
     reset_release_cycle = link_cycle;
     $display("[%0t] reset core %0d link %0d from link cycle %0d to %0d", $realtime, core, link, reset_assert_cycle, reset_release_cycle);
     if (link && !core) begin
-      link_reset_effects(reset_assert_cycle, reset_release_cycle);
+      link_reset_effects(reset_assert_cycle, reset_assert_ns, reset_release_cycle);
     end
     if (core) begin
       monitor_hold = 1'b0;
@@ -560,15 +688,20 @@
     wait_frames_drained(drain_ns);
     wait_link_cycles(200);
     check_counters();
+    check_frame_status(1'b1);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end
+    else begin
+      $display("BENCH FAIL: %0d checks failed", error_count);
+    end
     $finish;
   endtask
 
   `include "ijroc_tb_tests.svh"
   `include "ijroc_tb_tests_reset.svh"
   `include "ijroc_tb_tests_test_mode.svh"
+  `include "ijroc_tb_tests_status.svh"
 
   // Watchdog and test selection
 
@@ -583,6 +716,8 @@
   initial begin
     int seed;
     error_count = 0;
+    status_failures = 0;
+    $timeformat(-9, 3, " ns", 0);
     trace = $test$plusargs("trace");
     if ($value$plusargs("seed=%d", seed)) begin
       void'($urandom(seed));
@@ -601,6 +736,12 @@
     if ($test$plusargs("reset_cases_first")) begin
       run_first("reset_cases");
     end
+    if ($test$plusargs("frame_status_first")) begin
+      run_first("frame_status");
+    end
+    if ($test$plusargs("status_sweep_first")) begin
+      run_first("status_sweeps");
+    end
     case (test_name)
       "workload": test_workload();
       "mixed": test_mixed();
@@ -617,6 +758,8 @@
       "trailer_storm": test_trailer_storm();
       "reset_cases": test_reset_cases();
       "test_mode": test_test_mode();
+      "frame_status": test_frame_status();
+      "status_sweeps": test_status_sweeps();
       default: fail($sformatf("no test named %s", test_name));
     endcase
   end
diff -ruN a/tb/ijroc_tb_tests.svh b/tb/ijroc_tb_tests.svh
--- a/tb/ijroc_tb_tests.svh
+++ b/tb/ijroc_tb_tests.svh
@@ -23,12 +23,14 @@
     end
   end
   last_cycle = streams.next_cycle(0) - 3;
+  start_status_watch();
 
   wait_until_cycle(first_cycle);
   burst_start_ns = $realtime;
   wait_until_cycle(last_cycle);
   burst_end_ns = $realtime;
   wait_frames_drained(1000000.0);
+  stop_status_watch(3);
 
   // Region spacing over the intact regions of each run
   worst = 0.0;
@@ -593,7 +595,7 @@
   expect_register(ADDRESS_VOTE_STATUS, 16'h0000);
   spi_write(ADDRESS_BIST_STATUS, 16'hFFFF);
   expect_register(ADDRESS_BIST_STATUS, 16'h0000);
-  unused = '{7'h06, 7'h0F, 7'h23, 7'h40, 7'h7F};
+  unused = '{7'h07, 7'h0C, 7'h0F, 7'h23, 7'h40, 7'h7F};
   foreach (unused[i]) begin
     spi_write(unused[i], 16'hFFFF);
     expect_register(unused[i], 16'h0000);
@@ -817,9 +819,16 @@
       frame++;
     end
 
-    // the configuration port right after the reset
+    // the configuration port right after the reset, every other time a frame status register
     if (core) begin
       #1000;
+    end
+    if (iteration % 2 == 1) begin
+      bit [15:0] got;
+      read_status((iteration / 2) % 5 == 0 ? ADDRESS_SEND_STATUS : 7'(ADDRESS_EXPECTED + (iteration / 2) % 5 - 1),
+                  expected_frames.size() == 0, got);
+    end
+    else if (core) begin
       expect_register(ADDRESS_CONTROL, 16'h000F);
     end
     else begin
@@ -839,6 +848,7 @@
   region_record cut [4];
   int frame;
   frame = 0;
+  cut_boundary(frame);
   for (int offset = 1; offset <= 32; offset++) begin
     longint start;
     wait_streams_below(0);
@@ -856,6 +866,7 @@
     wait_until_cycle(start + 66 + 16);
     #(real'((offset * 7) % 13));
     reset_assert_cycle = link_cycle;
+    reset_assert_ns = $realtime;
     link_rst_n = 1'b0;
 
     // the first edge after the release samples byte 'offset' of the fourth region
@@ -863,7 +874,7 @@
     #(20.0 - 4.5 - 3.0);
     link_rst_n = 1'b1;
     reset_release_cycle = link_cycle;
-    link_reset_effects(reset_assert_cycle, reset_release_cycle);
+    link_reset_effects(reset_assert_cycle, reset_assert_ns, reset_release_cycle);
     for (int k = 0; k < 4; k++) begin
       cut[k].fate = FATE_DROPPED;
     end
@@ -879,6 +890,58 @@
   finish_run(400000.0);
 endtask
 
+// Records cut by a link reset whose first byte was sampled 3 to 6 link cycles before the reset
+// pad fell, with the pad falling just after a link_clk edge, in mid-cycle and just before the
+// next edge, over core_clk phases. The lane's drop count must follow link_reset_effects.
+task automatic cut_boundary(inout int frame);
+  int cycles_before [4];
+  real positions [3];
+  int counted [4][3];
+  int trials [4][3];
+  cycles_before = '{3, 4, 5, 6};
+  positions = '{0.5, 10.0, 19.5};
+  for (int n = 0; n < 4; n++) begin
+    for (int p = 0; p < 3; p++) begin
+      counted[n][p] = 0;
+      trials[n][p] = 0;
+    end
+  end
+  for (int trial = 0; trial < 36; trial++) begin
+    longint reset_cycle;
+    int lane_cycles [4];
+    frame_image image;
+    wait_streams_below(0);
+    wait_frames_below(0, 100000.0);
+    wait_link_cycles(2);
+
+    // the pad falls in the cycle that starts on edge reset_cycle + 1
+    reset_cycle = streams.next_cycle(0) + 40 + trial % 7;
+    for (int k = 0; k < 4; k++) begin
+      lane_cycles[k] = cycles_before[(k + trial / 3) % 4];
+      streams.push_idle(k, int'(reset_cycle - lane_cycles[k] - streams.next_cycle(k)));
+      send_region(k, frame, region_source::random(region_source::sparse(3)), FATE_REQUIRED);
+      streams.push_idle(k, int'(reset_cycle + 24 - streams.next_cycle(k)));
+      send_trailer(k, frame, 1'b0);
+    end
+    wait_until_cycle(reset_cycle);
+    #(15.5 + positions[trial % 3]);
+    pulse_resets(1'b0, 1'b1, 200.0);
+    wait_streams_below(0);
+    wait_frames_below(0, 100000.0);
+    image = new();
+    void'(parse_frame(last_beats, image));
+    for (int k = 0; k < 4; k++) begin
+      trials[lane_cycles[k] - 3][trial % 3]++;
+      counted[lane_cycles[k] - 3][trial % 3] += image.lanes[k].dropped;
+    end
+    frame++;
+  end
+  for (int n = 0; n < 4; n++) begin
+    $display("first byte %0d link cycles before the reset: counted in %0d, %0d and %0d of %0d", n + 3,
+             counted[n][0], counted[n][1], counted[n][2], trials[n][0]);
+  end
+endtask
+
 // A link reset in the middle of an output frame once the buffer is full and being reused
 task automatic test_resend();
   int start_frames;
diff -ruN a/tb/ijroc_tb_tests_reset.svh b/tb/ijroc_tb_tests_reset.svh
--- a/tb/ijroc_tb_tests_reset.svh
+++ b/tb/ijroc_tb_tests_reset.svh
@@ -63,6 +63,7 @@
 task automatic trailer_storm();
   int frame;
   frame = 0;
+  start_status_watch();
   for (int burst = 0; burst < 4; burst++) begin
     longint start;
     longint last;
@@ -92,6 +93,7 @@
     $display("[%0t] burst %0d: 56 frames on 4 lanes over link cycles %0d to %0d", $realtime, burst, start, last);
   end
   wait_frames_below(0, 50000.0);
+  stop_status_watch(0);
   $display("longest output pause with frames due: %0d link cycles", longest_pause);
   window_edge(frame);
 endtask
@@ -490,14 +492,14 @@
   finish_run(100000.0);
 endtask
 
-// Either of the two ahead of another run, which then starts from a core reset
+// An episode ahead of another run, which then starts from a core reset
 task automatic run_first(string name);
-  if (name == "trailer_storm") begin
-    trailer_storm();
-  end
-  else begin
-    reset_cases();
-  end
+  case (name)
+    "trailer_storm": trailer_storm();
+    "reset_cases": reset_cases();
+    "frame_status": frame_status_episode();
+    default: status_sweeps();
+  endcase
   wait_frames_drained(100000.0);
   wait_link_cycles(200);
   check_counters();
diff -ruN a/tb/ijroc_tb_tests_status.svh b/tb/ijroc_tb_tests_status.svh
--- a/tb/ijroc_tb_tests_status.svh
+++ b/tb/ijroc_tb_tests_status.svh
@@ -0,0 +1,544 @@
+// Frame status registers: reads against the model, and runs that sweep reads across a change
+
+// Read timing and change delays
+// A read takes its register at one core clock edge 25 to 45 ns after rising edge 8 of its
+// frame, behind the request's synchronizer and edge detector. The delays run from a pad event
+// to the core cycle in which the register changes: from the link_clk edge that samples a
+// trailer to its E, from the edge that samples the last trailer closing S to
+// the sending bit, and from the edge that puts the last beat of S on out_data to S + 1. They
+// set the windows of the sweeps. The lags bound the same delays with queueing, for reads in
+// ordinary traffic.
+localparam real READ_TAKE_MIN_NS = 25.0;
+localparam real READ_TAKE_MAX_NS = 45.0;
+localparam real EXPECTED_DELAY_MIN_NS = 150.0;
+localparam real EXPECTED_DELAY_MAX_NS = 180.0;
+localparam real SENDING_DELAY_MIN_NS = 160.0;
+localparam real SENDING_DELAY_MAX_NS = 190.0;
+localparam real RELEASE_DELAY_MIN_NS = 40.0;
+localparam real RELEASE_DELAY_MAX_NS = 70.0;
+localparam real SWEEP_STEP_NS = 2.5;
+localparam real SWEEP_MARGIN_NS = 10.0;
+localparam real EXPECTED_LAG_NS = 520.0;
+localparam real RELEASE_LAG_NS = 70.0;
+
+// Rising edge 8 of a read comes 800 ns after spi_cs_n falls
+localparam real EDGE_8_NS = 800.0;
+
+int status_reads = 0;
+int status_exact_reads = 0;
+int status_reads_in_frames = 0;
+
+// Values the model allows for a read whose frame started at start_ns. With idle set, no
+// frame is due.
+function automatic void status_allowed(bit [6:0] address, real start_ns, bit idle, ref bit [15:0] values[$]);
+  real take_from;
+  real take_to;
+  take_from = start_ns + EDGE_8_NS + READ_TAKE_MIN_NS;
+  take_to = start_ns + EDGE_8_NS + READ_TAKE_MAX_NS;
+  if (address == ADDRESS_SEND_STATUS) begin
+    sent_frames.allowed(take_from, take_to, RELEASE_LAG_NS, idle, values);
+  end
+  else begin
+    expected_values[address - ADDRESS_EXPECTED].allowed(take_from - EXPECTED_LAG_NS, take_to, values);
+  end
+endfunction
+
+task automatic read_status(bit [6:0] address, bit idle, output bit [15:0] got);
+  bit [15:0] values [$];
+  real start_ns;
+  bit found;
+  start_ns = $realtime;
+  spi_read(address, got);
+  status_allowed(address, start_ns, idle, values);
+  status_reads++;
+  if (values.size() == 1) begin
+    status_exact_reads++;
+    if (address == ADDRESS_SEND_STATUS && values[0][8]) begin
+      status_reads_in_frames++;
+    end
+  end
+  found = 1'b0;
+  foreach (values[i]) begin
+    found |= got == values[i];
+  end
+  if (!found) begin
+    status_fail($sformatf("register %02h reads %04h (%s), expected %s", address, got,
+                          status_text(address, got), values_text(address, values)));
+  end
+  else if (address != ADDRESS_SEND_STATUS) begin
+    expected_values[address - ADDRESS_EXPECTED].settle(start_ns + EDGE_8_NS + READ_TAKE_MIN_NS - EXPECTED_LAG_NS, got[7:0]);
+  end
+  if (trace) begin
+    $display("[%0t] register %02h reads %s, allowed %s", $realtime, address, status_text(address, got),
+             values_text(address, values));
+  end
+endtask
+
+task automatic check_frame_status(bit idle);
+  bit [15:0] got;
+  read_status(ADDRESS_SEND_STATUS, idle, got);
+  for (int k = 0; k < 4; k++) begin
+    read_status(7'(ADDRESS_EXPECTED + k), idle, got);
+    expected_values[k].trim($realtime - 10000.0);
+  end
+  $display("[%0t] frame status: %0d reads, %0d with one value allowed, %0d inside a frame", $realtime,
+           status_reads, status_exact_reads, status_reads_in_frames);
+endtask
+
+// Reads in ordinary traffic, until stopped
+bit status_watch_stop = 1'b0;
+bit status_watch_busy = 1'b0;
+
+task automatic status_watch();
+  int count;
+  bit [15:0] got;
+  status_watch_busy = 1'b1;
+  status_watch_stop = 1'b0;
+  count = 0;
+  while (!status_watch_stop) begin
+    read_status(count % 2 == 0 ? ADDRESS_SEND_STATUS : 7'(ADDRESS_EXPECTED + (count / 2) % 4), 1'b0, got);
+    count++;
+  end
+  status_watch_busy = 1'b0;
+endtask
+
+task automatic start_status_watch();
+  status_watch_stop = 1'b0;
+  status_watch_busy = 1'b1;
+  fork
+    status_watch();
+  join_none
+endtask
+
+task automatic stop_status_watch(int reads_in_frames);
+  status_watch_stop = 1'b1;
+  while (status_watch_busy) begin
+    #100;
+  end
+  $display("[%0t] frame status in traffic: %0d reads, %0d inside a frame", $realtime, status_reads,
+           status_reads_in_frames);
+  if (status_reads_in_frames < reads_in_frames) begin
+    fail($sformatf("only %0d frame status reads fell inside a frame", status_reads_in_frames));
+  end
+endtask
+
+// Lanes in and out of step, trailer mismatches, a frame timeout, and both resets
+task automatic frame_status_episode();
+  bit [15:0] got;
+
+  // ordinary frames, then the registers at rest, which writes do not change
+  for (int f = 0; f < 3; f++) begin
+    for (int k = 0; k < 4; k++) begin
+      send_region(k, f, region_source::random(region_source::mixed()), FATE_REQUIRED);
+      send_trailer(k, f, 1'b1);
+    end
+  end
+  wait_streams_below(0);
+  wait_frames_drained(100000.0);
+  wait_link_cycles(150);
+  check_frame_status(1'b1);
+  spi_write(ADDRESS_SEND_STATUS, 16'hFFFF);
+  for (int k = 0; k < 4; k++) begin
+    spi_write(7'(ADDRESS_EXPECTED + k), 16'h0000);
+  end
+  check_frame_status(1'b1);
+
+  // lane 3 jumps from 3 to 7 after a region, lane 1 closes 3, and frame 3 waits for lanes 0 and 2
+  streams.push_region(3, region_source::random(region_source::mixed()));
+  streams.push_byte(3, 1'b1, 8'd7);
+  streams.push_idle(3, 1);
+  count(7'(ADDRESS_REGIONS + 3), 1, 1);
+  for (int f = 3; f <= 7; f++) begin
+    expected(f).lanes[3].set_status(STATUS_MISSING);
+  end
+  count(7'(ADDRESS_LOST + 3), 5, 5);
+  send_region(1, 3, region_source::random(region_source::mixed()), FATE_REQUIRED);
+  send_trailer(1, 3, 1'b1);
+  wait_streams_below(0);
+  wait_link_cycles(150);
+  check_frame_status(1'b1);
+  for (int f = 3; f <= 7; f++) begin
+    for (int k = 0; k < 3; k++) begin
+      if (k != 1 || f > 3) begin
+        send_region(k, f, region_source::random(region_source::sparse(4)), FATE_REQUIRED);
+        send_trailer(k, f, 1'b1);
+      end
+    end
+  end
+  wait_streams_below(0);
+  wait_frames_drained(100000.0);
+  wait_link_cycles(150);
+  check_frame_status(1'b1);
+
+  // lane 3 stays silent in frame 8, which goes out on its timeout, and lane 3 keeps E = 8
+  spi_write(ADDRESS_TIMEOUT, 16'h0100);
+  for (int k = 0; k < 3; k++) begin
+    send_region(k, 8, region_source::random(region_source::mixed()), FATE_REQUIRED);
+    send_trailer(k, 8, 1'b1);
+  end
+  expected(8).lanes[3].set_status(STATUS_MISSING);
+  count(7'(ADDRESS_LOST + 3), 1, 1);
+  wait_streams_below(0);
+  wait_link_cycles(150);
+  check_frame_status(1'b1);
+  if (expected_frames.size() == 0) begin
+    fail("frame 8 left before its timeout");
+  end
+  wait_frames_drained(200000.0);
+  wait_link_cycles(150);
+  check_frame_status(1'b1);
+
+  // the late trailer of lane 3 closes frame 8 as lost
+  streams.push_byte(3, 1'b1, 8'd8);
+  streams.push_idle(3, 1);
+  wait_streams_below(0);
+  wait_link_cycles(150);
+  read_status(7'(ADDRESS_EXPECTED + 3), 1'b1, got);
+  spi_write(ADDRESS_TIMEOUT, 16'h1000);
+
+  // lanes out of step: lane 0 closes 9 and 10, lane 1 closes 9, lane 2 none, lane 3 jumps to 12
+  for (int f = 9; f <= 10; f++) begin
+    send_region(0, f, region_source::random(region_source::mixed()), FATE_REQUIRED);
+    send_trailer(0, f, 1'b1);
+  end
+  send_trailer(1, 9, 1'b0);
+  streams.push_byte(3, 1'b1, 8'd12);
+  streams.push_idle(3, 1);
+  for (int f = 9; f <= 12; f++) begin
+    expected(f).lanes[3].set_status(STATUS_MISSING);
+  end
+  count(7'(ADDRESS_LOST + 3), 4, 4);
+  wait_streams_below(0);
+  wait_link_cycles(150);
+  check_frame_status(1'b1);
+
+  // a link reset keeps every value: a read across it, and reads from its release on
+  fork
+    read_status(7'(ADDRESS_EXPECTED + 3), 1'b1, got);
+    begin
+      #300.0;
+      pulse_resets(1'b0, 1'b1, 200.0);
+    end
+  join
+  pulse_resets(1'b0, 1'b1, 200.0);
+  check_frame_status(1'b1);
+
+  // frame 9 cut by a link reset is sent again, with the sending bit set throughout
+  for (int i = 0; i < 8; i++) begin
+    send_region(2, 9, region_source::random(region_source::dense()), FATE_REQUIRED);
+  end
+  send_trailer(2, 9, 1'b1);
+  while (current_frame_number != 9 || current_beats.size() < 20) begin
+    @(negedge link_clk);
+  end
+  pulse_resets(1'b0, 1'b1, 200.0);
+  read_status(ADDRESS_SEND_STATUS, 1'b0, got);
+  for (int k = 0; k < 4; k++) begin
+    read_status(7'(ADDRESS_EXPECTED + k), 1'b0, got);
+  end
+  wait_frames_below(3, 100000.0);
+  wait_link_cycles(150);
+  check_frame_status(1'b1);
+
+  // a core reset in frame 10, then the first read allowed after it
+  for (int f = 10; f <= 12; f++) begin
+    for (int k = 1; k < 3; k++) begin
+      if (f == 10) begin
+        for (int i = 0; i < 6; i++) begin
+          send_region(k, f, region_source::random(region_source::dense()), FATE_REQUIRED);
+        end
+      end
+      send_trailer(k, f, 1'b1);
+    end
+  end
+  while (current_frame_number != 10 || current_beats.size() < 20) begin
+    @(negedge link_clk);
+  end
+  pulse_resets(1'b1, 1'b0, 200.0);
+  #1000.0;
+  read_status(ADDRESS_SEND_STATUS, 1'b1, got);
+  check_frame_status(1'b1);
+
+  // each lane at its own E, then a core reset and each EXPECTED_k first
+  // Lane k jumps to frame 5 + k, so frames 0 to 5 go out with every lane missing.
+  for (int first = 0; first < 4; first++) begin
+    for (int k = 0; k < 4; k++) begin
+      streams.push_byte(k, 1'b1, 8'(5 + k));
+      streams.push_idle(k, 1);
+    end
+    for (int f = 0; f <= 5; f++) begin
+      for (int k = 0; k < 4; k++) begin
+        expected(f).lanes[k].set_status(STATUS_MISSING);
+      end
+    end
+    for (int k = 0; k < 4; k++) begin
+      count(7'(ADDRESS_LOST + k), 6, 6);
+    end
+    wait_streams_below(0);
+    wait_frames_drained(100000.0);
+    wait_link_cycles(150);
+    read_status(7'(ADDRESS_EXPECTED + first), 1'b1, got);
+    pulse_resets(1'b1, 1'b0, 200.0);
+    #1000.0;
+    read_status(7'(ADDRESS_EXPECTED + first), 1'b1, got);
+  end
+  check_frame_status(1'b1);
+endtask
+
+// Link_clk edges within the next 2 us from an edge of a chosen phase against core_clk stay
+// clear of core_clk edges, so every crossing of the chip takes the same cycle from one sweep
+// step to the next. The phase window is the widest gap between the phases at which one of
+// those edges would meet a core_clk edge.
+real aligned_from;
+real aligned_to;
+
+task automatic choose_phase_window();
+  real period;
+  real points [$];
+  real widest;
+  period = core_period_seen();
+  for (int j = 0; j <= 100; j++) begin
+    real point;
+    point = -20.0 * real'(j) / period;
+    points.push_back((point - $floor(point)) * period);
+  end
+  points.push_back(period);
+  points.sort();
+  widest = 0.0;
+  for (int i = 0; i + 1 < points.size(); i++) begin
+    if (points[i + 1] - points[i] > widest) begin
+      widest = points[i + 1] - points[i];
+      aligned_from = points[i] + 0.1;
+      aligned_to = points[i + 1] - 0.1;
+    end
+  end
+  if (aligned_to <= aligned_from) begin
+    fail("no phase window for the sweeps");
+  end
+endtask
+
+task automatic aligned_cycle(longint from, output longint cycle);
+  for (cycle = from; cycle < from + 5000; cycle++) begin
+    real phase;
+    phase = core_phase(link_edge_ns(cycle));
+    if (phase >= aligned_from && phase <= aligned_to) begin
+      return;
+    end
+  end
+  fail("no link_clk edge in the phase window");
+endtask
+
+// First link cycle whose starting edge comes after the given time
+function automatic longint cycle_after(real time_ns);
+  longint cycle;
+  cycle = link_cycle;
+  while (link_edge_ns(cycle) <= time_ns) begin
+    cycle++;
+  end
+  return cycle;
+endfunction
+
+function automatic real next_core_edge(real time_ns);
+  return time_ns + core_period_seen() - core_phase(time_ns);
+endfunction
+
+// Sweep reads in order of edge 8, each old (0) or new (1); the sweep must change once
+int sweep_outcome [$];
+real sweep_offset [$];
+
+task automatic read_at(bit [6:0] address, real edge_ns, output bit [15:0] got);
+  if (edge_ns - EDGE_8_NS < $realtime) begin
+    fail("sweep read scheduled in the past");
+  end
+  #(edge_ns - EDGE_8_NS - $realtime);
+  spi_read(address, got);
+endtask
+
+task automatic sweep_note(string name, bit [6:0] address, bit [15:0] got, bit [15:0] old_value, bit [15:0] new_value,
+                          real offset_ns);
+  if (got == old_value) begin
+    sweep_outcome.push_back(0);
+  end
+  else if (got == new_value) begin
+    sweep_outcome.push_back(1);
+  end
+  else begin
+    sweep_outcome.push_back(-1);
+    status_fail($sformatf("%s sweep: register %02h reads %s with edge 8 at %0.1f ns, expected %s or %s", name, address,
+                          status_text(address, got), offset_ns, status_text(address, old_value),
+                          status_text(address, new_value)));
+  end
+  sweep_offset.push_back(offset_ns);
+endtask
+
+task automatic sweep_verdict(string name);
+  int first_new;
+  int last_old;
+  first_new = -1;
+  last_old = -1;
+  foreach (sweep_outcome[i]) begin
+    if (sweep_outcome[i] == 1 && first_new < 0) begin
+      first_new = i;
+    end
+    if (sweep_outcome[i] == 0) begin
+      last_old = i;
+    end
+  end
+  if (first_new < 0 || last_old < 0) begin
+    status_fail($sformatf("%s sweep: %0d reads saw %s", name, sweep_outcome.size(),
+                          first_new < 0 ? "no new value" : "no old value"), 1'b1);
+  end
+  else if (last_old > first_new) begin
+    status_fail($sformatf("%s sweep: the new value at edge 8 %0.1f ns is followed by the old one at %0.1f ns", name,
+                          sweep_offset[first_new], sweep_offset[last_old]), 1'b1);
+  end
+  else begin
+    $display("[%0t] %s sweep: %0d reads, old value up to edge 8 at %0.1f ns, new value from %0.1f ns", $realtime,
+             name, sweep_outcome.size(), sweep_offset[last_old], sweep_offset[first_new]);
+  end
+  sweep_outcome.delete();
+  sweep_offset.delete();
+endtask
+
+// E of lane k read across its change, lanes in turn. Edge 8 is placed against the core_clk
+// edge after the link_clk edge that samples the trailer.
+task automatic expected_sweep();
+  real first;
+  real last;
+  int step;
+  first = EXPECTED_DELAY_MIN_NS - READ_TAKE_MAX_NS - SWEEP_MARGIN_NS - core_period_seen();
+  last = EXPECTED_DELAY_MAX_NS - READ_TAKE_MIN_NS + SWEEP_MARGIN_NS;
+  step = 0;
+  for (real offset = first; offset <= last; offset += SWEEP_STEP_NS) begin
+    int k;
+    bit [7:0] frame;
+    longint cycle;
+    real sample_ns;
+    real edge_ns;
+    bit [15:0] got;
+    k = step % 4;
+    frame = expected_values[k].latest();
+    aligned_cycle(cycle_after($realtime + EDGE_8_NS - offset + 60.0), cycle);
+    if (cycle < streams.next_cycle(k) + 1) begin
+      aligned_cycle(streams.next_cycle(k) + 1, cycle);
+    end
+    streams.push_idle(k, int'(cycle - 1 - streams.next_cycle(k)));
+    send_trailer(k, frame, 1'b0);
+    sample_ns = link_edge_ns(cycle);
+    edge_ns = next_core_edge(sample_ns) + offset;
+    read_at(7'(ADDRESS_EXPECTED + k), edge_ns, got);
+    sweep_note("EXPECTED", 7'(ADDRESS_EXPECTED + k), got, {8'd0, frame}, {8'd0, frame + 8'd1}, edge_ns - sample_ns);
+    step++;
+  end
+  sweep_verdict("EXPECTED");
+endtask
+
+// One empty frame S closed by all lanes on one link_clk edge, with a read placed against the
+// core_clk edge after that edge (sending bit set) or after the edge of the last beat (release)
+task automatic send_sweep(bit release_sweep);
+  real first;
+  real last;
+  real header_delay;
+  real last_beat_delay;
+  bit calibrated;
+  if (release_sweep) begin
+    first = RELEASE_DELAY_MIN_NS - READ_TAKE_MAX_NS - SWEEP_MARGIN_NS - core_period_seen();
+    last = RELEASE_DELAY_MAX_NS - READ_TAKE_MIN_NS + SWEEP_MARGIN_NS;
+  end
+  else begin
+    first = SENDING_DELAY_MIN_NS - READ_TAKE_MAX_NS - SWEEP_MARGIN_NS - core_period_seen();
+    last = SENDING_DELAY_MAX_NS - READ_TAKE_MIN_NS + SWEEP_MARGIN_NS;
+  end
+  calibrated = 1'b0;
+  for (real offset = first; offset <= last; ) begin
+    bit [7:0] frame;
+    longint cycle;
+    real sample_ns;
+    real reference_ns;
+    real edge_ns;
+    bit [15:0] got;
+    pad_frame sent;
+    wait_frames_below(0, 100000.0);
+    wait_link_cycles(4);
+    frame = expected_values[0].latest();
+    aligned_cycle(cycle_after($realtime + EDGE_8_NS - offset + 60.0 - (release_sweep ? last_beat_delay : 0.0)), cycle);
+    for (int k = 0; k < 4; k++) begin
+      if (cycle < streams.next_cycle(k) + 1) begin
+        aligned_cycle(streams.next_cycle(k) + 1, cycle);
+      end
+    end
+    for (int k = 0; k < 4; k++) begin
+      streams.push_idle(k, int'(cycle - 1 - streams.next_cycle(k)));
+      send_trailer(k, frame, 1'b0);
+    end
+    sample_ns = link_edge_ns(cycle);
+    if (calibrated) begin
+      reference_ns = release_sweep ? sample_ns + last_beat_delay : sample_ns;
+      edge_ns = next_core_edge(reference_ns) + offset;
+      read_at(ADDRESS_SEND_STATUS, edge_ns, got);
+      if (release_sweep) begin
+        sweep_note("release", ADDRESS_SEND_STATUS, got, send_status(1'b1, frame), send_status(1'b0, frame + 8'd1),
+                   edge_ns - reference_ns);
+      end
+      else begin
+        sweep_note("sending", ADDRESS_SEND_STATUS, got, send_status(1'b0, frame), send_status(1'b1, frame),
+                   edge_ns - reference_ns);
+      end
+    end
+    wait_frames_below(0, 100000.0);
+    sent = sent_frames.frames[$];
+    if (!calibrated) begin
+      header_delay = sent.start_ns - sample_ns;
+      last_beat_delay = sent.end_ns - sample_ns;
+      calibrated = 1'b1;
+      $display("[%0t] frame %0d: header %0.1f ns and last beat %0.1f ns after the edge that samples the trailers",
+               $realtime, frame, header_delay, last_beat_delay);
+    end
+    else begin
+      if (sent.start_ns - sample_ns != header_delay || sent.end_ns - sample_ns != last_beat_delay) begin
+        fail($sformatf("frame %0d: header %0.1f ns and last beat %0.1f ns after the trailers, not %0.1f and %0.1f",
+                       frame, sent.start_ns - sample_ns, sent.end_ns - sample_ns, header_delay, last_beat_delay));
+      end
+      offset += SWEEP_STEP_NS;
+    end
+  end
+  sweep_verdict(release_sweep ? "release" : "sending");
+endtask
+
+// Trailers that bring every lane to the same E
+task automatic lanes_in_step();
+  bit [7:0] last;
+  last = 8'd0;
+  for (int k = 0; k < 4; k++) begin
+    if (expected_values[k].latest() > last) begin
+      last = expected_values[k].latest();
+    end
+  end
+  for (int k = 0; k < 4; k++) begin
+    for (int f = expected_values[k].latest(); f < last; f++) begin
+      send_trailer(k, f, 1'b0);
+    end
+  end
+  wait_streams_below(0);
+  wait_frames_drained(100000.0);
+endtask
+
+task automatic status_sweeps();
+  choose_phase_window();
+  $display("[%0t] sweeps from link_clk edges %0.3f to %0.3f ns after a core_clk edge", $realtime, aligned_from, aligned_to);
+  lanes_in_step();
+  expected_sweep();
+  lanes_in_step();
+  send_sweep(1'b0);
+  send_sweep(1'b1);
+endtask
+
+task automatic test_frame_status();
+  frame_status_episode();
+  finish_run(100000.0);
+endtask
+
+task automatic test_status_sweeps();
+  status_sweeps();
+  finish_run(100000.0);
+endtask
diff -ruN a/model/ijroc_model_pkg.sv b/model/ijroc_model_pkg.sv
--- a/model/ijroc_model_pkg.sv
+++ b/model/ijroc_model_pkg.sv
@@ -233,6 +233,8 @@
   localparam bit [6:0] ADDRESS_ECC_INJECT = 7'h03;
   localparam bit [6:0] ADDRESS_VOTE_STATUS = 7'h04;
   localparam bit [6:0] ADDRESS_BIST_STATUS = 7'h05;
+  localparam bit [6:0] ADDRESS_SEND_STATUS = 7'h06;
+  localparam bit [6:0] ADDRESS_EXPECTED = 7'h08;
   localparam bit [6:0] ADDRESS_REGIONS = 7'h10;
   localparam bit [6:0] ADDRESS_DROPPED = 7'h14;
   localparam bit [6:0] ADDRESS_FRAMING = 7'h18;
@@ -253,7 +255,7 @@
   endfunction
 
   function automatic bit register_implemented(bit [6:0] address);
-    return address <= 7'h05 || (address >= 7'h10 && address <= 7'h22);
+    return address <= 7'h06 || (address >= 7'h08 && address <= 7'h0B) || (address >= 7'h10 && address <= 7'h22);
   endfunction
 
   // Bits of a register that the specification defines
@@ -465,7 +467,8 @@
     FATE_REQUIRED,      // must come out
     FATE_OPTIONAL,      // may come out; if not, it is not counted anywhere
     FATE_DROPPABLE,     // may come out; if not, it is counted as dropped
-    FATE_DROPPED        // never comes out and is counted as dropped
+    FATE_DROPPED,       // never comes out and is counted as dropped
+    FATE_CUT            // never comes out, and may or may not be counted as dropped
   } fate_t;
 
   class region_record;
@@ -589,8 +592,10 @@
     word_queue_t words;
     string error;
     int dropped;
+    int uncounted;
     int position;
     expect_lane.resolved_missing = 1'b0;
+    uncounted = 0;
 
     if (expect_lane.status_fixed && (expect_lane.fixed_status == STATUS_MISSING || expect_lane.fixed_status == STATUS_DISABLED)) begin
       if (got.status != expect_lane.fixed_status) begin
@@ -642,7 +647,8 @@
         region_record record;
         record = expect_lane.records[i];
         record.intact = 1'b0;
-        if (record.fate != FATE_DROPPED && position < decoded.size() && decoded[position] == record.region) begin
+        if (record.fate != FATE_DROPPED && record.fate != FATE_CUT && position < decoded.size()
+            && decoded[position] == record.region) begin
           record.intact = 1'b1;
           kept.push_back(record.region);
           position++;
@@ -650,6 +656,9 @@
         else if (record.fate == FATE_REQUIRED) begin
           return $sformatf("lane %0d lost required region %0d (address %02h)", k, i, record.region.address);
         end
+        else if (record.fate == FATE_CUT) begin
+          uncounted++;
+        end
         else if (record.fate != FATE_OPTIONAL) begin
           dropped++;
         end
@@ -662,12 +671,14 @@
     end
 
     // A record of the wrong length may or may not count as a dropped region, unless the
-    // bench knows that each one lands in this frame
+    // bench knows that each one lands in this frame, and so may a record cut early by a link reset
     if (expect_lane.errors_dropped) begin
       dropped += expect_lane.framing_errors;
     end
-    else if (expect_lane.framing_errors > 0 && got.dropped > saturate(dropped, 127)
-        && got.dropped <= saturate(dropped + expect_lane.framing_errors, 127)) begin
+    else begin
+      uncounted += expect_lane.framing_errors;
+    end
+    if (uncounted > 0 && got.dropped > saturate(dropped, 127) && got.dropped <= saturate(dropped + uncounted, 127)) begin
       dropped = got.dropped;
     end
     expect_lane.resolved_dropped = dropped;
@@ -719,4 +730,250 @@
     return "";
   endfunction
 
+  // Frame status registers
+
+  function automatic bit [15:0] send_status(bit sending, bit [7:0] frame);
+    return {7'd0, sending, frame};
+  endfunction
+
+  function automatic string status_text(bit [6:0] address, bit [15:0] value);
+    if (address == ADDRESS_SEND_STATUS) begin
+      return $sformatf("S %0d sending %0d", value[7:0], value[8]);
+    end
+    return $sformatf("E %0d", value[7:0]);
+  endfunction
+
+  function automatic void add_value(ref bit [15:0] values[$], input bit [15:0] value);
+    foreach (values[i]) begin
+      if (values[i] == value) begin
+        return;
+      end
+    end
+    values.push_back(value);
+  endfunction
+
+  function automatic string values_text(bit [6:0] address, bit [15:0] values[$]);
+    string text;
+    text = "";
+    foreach (values[i]) begin
+      text = {text, i == 0 ? "" : " or ", status_text(address, values[i])};
+    end
+    return text;
+  endfunction
+
+  // Record framing of one sensor link as the receiver sees it, to find the trailers a lane
+  // takes. The bench calls step on every link_clk edge with the sampled pins. A record that
+  // starts while the receiver may not yet run is taken whole or ignored whole.
+  class link_tracker;
+    int length;
+    bit discard;
+    bit uncertain;
+    bit [7:0] first_byte;
+    real first_ns;
+    bit strobe_last;
+
+    function new();
+      length = 0;
+      discard = 1'b1;
+      uncertain = 1'b0;
+      strobe_last = 1'b0;
+    endfunction
+
+    // running: the receiver runs for sure; starting: it may or may not run yet
+    function bit step(real time_ns, bit strobe, bit [7:0] data, bit running, bit starting, bit enabled,
+                      output bit [7:0] number, output real sampled_ns, output bit certain);
+      bit trailer;
+      trailer = 1'b0;
+      number = first_byte;
+      sampled_ns = first_ns;
+      certain = !uncertain;
+      if (!(running || starting) || !enabled) begin
+        length = 0;
+        discard = 1'b1;
+        strobe_last = strobe;
+        return 1'b0;
+      end
+      if (!strobe) begin
+        trailer = length == 1;
+        length = 0;
+        discard = 1'b0;
+      end
+      else if (!discard) begin
+        if (!strobe_last) begin
+          uncertain = starting;
+        end
+        if (length == 0 || length == 33) begin
+          length = 1;
+          first_byte = data;
+          first_ns = time_ns;
+        end
+        else begin
+          length++;
+        end
+      end
+      strobe_last = strobe;
+      return trailer;
+    endfunction
+  endclass
+
+  // The expected frame E of one lane over time, from the trailers seen at the pads. Each
+  // change is dated by the link_clk edge that sampled its trailer. A change that the lane may
+  // or may not have taken (around a reset or an enable change) is uncertain.
+  class expected_change;
+    real time_ns;
+    bit [7:0] value;
+    bit certain;
+  endclass
+
+  class expected_history;
+    expected_change changes[$];
+
+    function new();
+      add(0.0, 8'd0, 1'b1);
+    endfunction
+
+    function void add(real time_ns, bit [7:0] value, bit certain);
+      expected_change change;
+      change = new();
+      change.time_ns = time_ns;
+      change.value = value;
+      change.certain = certain;
+      changes.push_back(change);
+    endfunction
+
+    // A link reset may lose the trailers sampled in the 5 link cycles before it fell
+    function void cut(real reset_ns);
+      foreach (changes[i]) begin
+        if (changes[i].time_ns > reset_ns - 100.0) begin
+          changes[i].certain = 1'b0;
+        end
+      end
+    endfunction
+
+    // Values for a register that reflects the changes dated from_ns to to_ns
+    function void allowed(real from_ns, real to_ns, ref bit [15:0] values[$]);
+      int base;
+      base = 0;
+      foreach (changes[i]) begin
+        if (changes[i].certain && changes[i].time_ns <= from_ns) begin
+          base = i;
+        end
+      end
+      for (int i = base; i < changes.size(); i++) begin
+        if (changes[i].time_ns <= to_ns) begin
+          add_value(values, {8'd0, changes[i].value});
+        end
+      end
+    endfunction
+
+    // A read has shown the value, and nothing changed since from_ns
+    function void settle(real from_ns, bit [7:0] value);
+      if (changes[changes.size() - 1].time_ns <= from_ns) begin
+        add(from_ns, value, 1'b1);
+      end
+    endfunction
+
+    function bit [7:0] latest();
+      return changes[changes.size() - 1].value;
+    endfunction
+
+    // Keeps the history short; changes before the last certain one up to keep_ns are not needed
+    function void trim(real keep_ns);
+      int base;
+      base = 0;
+      foreach (changes[i]) begin
+        if (changes[i].certain && changes[i].time_ns <= keep_ns) begin
+          base = i;
+        end
+      end
+      for (int i = 0; i < base; i++) begin
+        void'(changes.pop_front());
+      end
+    endfunction
+  endclass
+
+  // Frames as they appear on out_data, for S and its sending bit. A frame cut by a link reset
+  // stays open until its resend ends.
+  class pad_frame;
+    bit [7:0] number;
+    real start_ns;
+    real end_ns;
+    bit complete;
+    bit cut;
+  endclass
+
+  class send_history;
+    pad_frame frames[$];
+
+    function void core_reset();
+      frames.delete();
+    endfunction
+
+    function void header(bit [7:0] number, real time_ns);
+      pad_frame frame;
+      if (frames.size() > 0 && frames[$].cut && !frames[$].complete && frames[$].number == number) begin
+        frames[$].cut = 1'b0;
+        return;
+      end
+      frame = new();
+      frame.number = number;
+      frame.start_ns = time_ns;
+      frame.end_ns = 0.0;
+      frame.complete = 1'b0;
+      frame.cut = 1'b0;
+      frames.push_back(frame);
+      if (frames.size() > 64) begin
+        void'(frames.pop_front());
+      end
+    endfunction
+
+    function void last_beat(real time_ns);
+      if (frames.size() > 0) begin
+        frames[$].end_ns = time_ns;
+        frames[$].complete = 1'b1;
+      end
+    endfunction
+
+    function void link_reset();
+      if (frames.size() > 0 && !frames[$].complete) begin
+        frames[$].cut = 1'b1;
+      end
+    endfunction
+
+    // Values of SEND_STATUS for a read taken between take_from and take_to. The sending bit is
+    // set while a frame is on out_data. Before the header of S reaches the pads the bit may be
+    // set already, and after the last beat of S the release may take up to release_lag. With
+    // idle set the bench knows that no frame is due.
+    function void allowed(real take_from, real take_to, real release_lag, bit idle, ref bit [15:0] values[$]);
+      int last_complete;
+      last_complete = -1;
+      foreach (frames[i]) begin
+        if (frames[i].start_ns <= take_from && (!frames[i].complete || frames[i].end_ns >= take_to)) begin
+          add_value(values, send_status(1'b1, frames[i].number));
+          return;
+        end
+        if (frames[i].complete && frames[i].end_ns <= take_to) begin
+          last_complete = i;
+        end
+        if (frames[i].start_ns > take_from && frames[i].start_ns <= take_to) begin
+          add_value(values, send_status(1'b1, frames[i].number));
+        end
+      end
+      if (last_complete < 0) begin
+        add_value(values, send_status(1'b0, 8'd0));
+        if (!idle) begin
+          add_value(values, send_status(1'b1, 8'd0));
+        end
+        return;
+      end
+      if (frames[last_complete].end_ns >= take_from - release_lag) begin
+        add_value(values, send_status(1'b1, frames[last_complete].number));
+      end
+      add_value(values, send_status(1'b0, frames[last_complete].number + 8'd1));
+      if (!idle) begin
+        add_value(values, send_status(1'b1, frames[last_complete].number + 8'd1));
+      end
+    endfunction
+  endclass
+
 endpackage
