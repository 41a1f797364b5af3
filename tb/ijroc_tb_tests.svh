// Runs of the top-level testbench, included in ijroc_tb

// Dense regions on every lane at the full rate
task automatic test_workload();
  int frames;
  int regions;
  longint first_cycle;
  longint last_cycle;
  real burst_start_ns;
  real burst_end_ns;
  real worst;
  int worst_lane;

  frames = 8;
  regions = 25;
  first_cycle = streams.next_cycle(0);
  for (int f = 0; f < frames; f++) begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < regions; i++) begin
        send_region(k, f, region_source::random(region_source::dense()), FATE_REQUIRED);
      end
      send_trailer(k, f, 1'b1);
    end
  end
  last_cycle = streams.next_cycle(0) - 3;
  start_status_watch();

  wait_until_cycle(first_cycle);
  burst_start_ns = $realtime;
  wait_until_cycle(last_cycle);
  burst_end_ns = $realtime;
  wait_frames_drained(1000000.0);
  stop_status_watch(3);

  // Region spacing over the intact regions of each run
  worst = 0.0;
  worst_lane = 0;
  for (int k = 0; k < 4; k++) begin
    longint span;
    int gaps;
    real spacing;
    span = 0;
    gaps = 0;
    for (int i = 0; i < sent_records[k].size(); ) begin
      region_record first;
      region_record last;
      int intact;
      int j;
      first = null;
      last = null;
      intact = 0;
      j = i;
      while (j < sent_records[k].size() && sent_records[k][j].run_start == sent_records[k][i].run_start) begin
        if (sent_records[k][j].intact) begin
          if (first == null) begin
            first = sent_records[k][j];
          end
          last = sent_records[k][j];
          intact++;
        end
        j++;
      end
      if (intact > 1) begin
        span += last.start_cycle - first.start_cycle;
        gaps += intact - 1;
      end
      i = j;
    end
    spacing = gaps > 0 ? real'(span) / real'(gaps) : 1.0e9;
    $display("lane %0d: %0d link cycles over %0d region gaps", k, span, gaps);
    if (spacing > worst) begin
      worst = spacing;
      worst_lane = k;
    end
  end
  if (worst == $floor(worst)) begin
    $display("FIGURE region_cycles %0d", int'(worst));
  end
  else begin
    $display("FIGURE region_cycles %0.2f", worst);
  end
  $display("FIGURE burst_start_ns %0.1f", burst_start_ns);
  $display("FIGURE burst_end_ns %0.1f", burst_end_ns);
  $display("FIGURE output_end_ns %0.1f", last_beat_ns);
  if (worst != 33.0) begin
    fail($sformatf("lane %0d takes %0.2f link cycles a region", worst_lane, worst));
  end
  finish_run(100000.0);
endtask

// Regions of every density, with gaps, and a lane disabled in the second half
task automatic test_mixed();
  int frame;
  count_table_errors(1'b1);
  frame = 0;
  for (int half = 0; half < 2; half++) begin
    if (half == 1) begin
      wait_streams_below(0);
      wait_frames_drained(400000.0);
      set_control(4'b1011);
    end
    for (int f = 0; f < 10; f++) begin
      for (int k = 0; k < 4; k++) begin
        int regions;
        regions = $urandom_range(0, 6);
        streams.push_idle(k, $urandom_range(0, 4));
        for (int i = 0; i < regions; i++) begin
          if (lanes_enabled[k]) begin
            send_region(k, frame, region_source::random(region_source::mixed()), FATE_REQUIRED);
          end
          else begin
            streams.push_region(k, region_source::random(region_source::mixed()));
          end
          if ($urandom_range(3) == 0) begin
            streams.push_idle(k, $urandom_range(1, 3));
          end
        end
        if (lanes_enabled[k]) begin
          send_trailer(k, frame, 1'($urandom_range(1)));
        end
        else begin
          streams.push_byte(k, 1'b1, 8'(frame));
          streams.push_idle(k, 1);
        end
      end
      frame++;
      wait_streams_below(300);
    end
  end
  finish_run(400000.0);
endtask

// Encoding choices at each threshold, with the model's own figures checked first
task automatic test_encoding();
  bitmap_t bitmaps [$];
  bit [1:0] kinds [$];
  int lengths [$];
  bitmap_t bitmap;
  int frame;

  count_table_errors(1'b1);

  bitmaps.push_back('0);                        kinds.push_back(KIND_ADDRESS); lengths.push_back(16);
  bitmap = '0; bitmap[0] = 1'b1;
  bitmaps.push_back(bitmap);                    kinds.push_back(KIND_ADDRESS); lengths.push_back(24);
  bitmap = '0; bitmap[255] = 1'b1;
  bitmaps.push_back(bitmap);                    kinds.push_back(KIND_ADDRESS); lengths.push_back(24);
  bitmaps.push_back(region_source::isolated(31));       kinds.push_back(KIND_ADDRESS); lengths.push_back(264);
  bitmaps.push_back(region_source::isolated(32));       kinds.push_back(KIND_ADDRESS); lengths.push_back(272);
  bitmaps.push_back(region_source::isolated(33));       kinds.push_back(KIND_RAW);     lengths.push_back(272);
  bitmaps.push_back(region_source::runs(20, 2));        kinds.push_back(KIND_RUN);     lengths.push_back(256);
  bitmaps.push_back(region_source::runs(21, 2));        kinds.push_back(KIND_RUN);     lengths.push_back(268);
  bitmaps.push_back(region_source::runs(22, 2));        kinds.push_back(KIND_RAW);     lengths.push_back(272);
  bitmaps.push_back('1);                        kinds.push_back(KIND_RUN);     lengths.push_back(208);
  bitmaps.push_back(region_source::pairs_and_singles(1, 1));   kinds.push_back(KIND_ADDRESS); lengths.push_back(40);
  bitmaps.push_back(region_source::pairs_and_singles(10, 12)); kinds.push_back(KIND_ADDRESS); lengths.push_back(272);
  bitmaps.push_back(region_source::pairs_and_singles(11, 10)); kinds.push_back(KIND_RUN);     lengths.push_back(268);
  bitmaps.push_back(region_source::pairs_and_singles(12, 9));  kinds.push_back(KIND_RUN);     lengths.push_back(268);
  bitmaps.push_back(region_source::pairs_and_singles(10, 10)); kinds.push_back(KIND_ADDRESS); lengths.push_back(256);
  bitmaps.push_back(region_source::pairs_and_singles(8, 6));   kinds.push_back(KIND_RUN);     lengths.push_back(184);
  bitmaps.push_back(region_source::pairs_and_singles(7, 7));   kinds.push_back(KIND_ADDRESS); lengths.push_back(184);
  bitmap = '0; bitmap[3 * 16 + 6 +: 4] = 4'hF;
  bitmaps.push_back(bitmap);                    kinds.push_back(KIND_RUN);     lengths.push_back(28);
  bitmap = '0; bitmap[5 * 16 + 12 +: 8] = 8'hFF;
  bitmaps.push_back(bitmap);                    kinds.push_back(KIND_RUN);     lengths.push_back(40);
  bitmap = '0;
  for (int row = 0; row < 16; row += 2) begin
    bitmap[row * 16 +: 16] = 16'hFFFF;
  end
  bitmaps.push_back(bitmap);                    kinds.push_back(KIND_RUN);     lengths.push_back(112);
  bitmap = '0;
  for (int row = 0; row < 16; row++) begin
    bitmap[row * 16 +: 16] = row % 2 ? 16'hAAAA : 16'h5555;
  end
  bitmaps.push_back(bitmap);                    kinds.push_back(KIND_RAW);     lengths.push_back(272);
  bitmap = '0; bitmap[15 * 16 +: 16] = 16'hFFFF;
  bitmaps.push_back(bitmap);                    kinds.push_back(KIND_RUN);     lengths.push_back(28);
  bitmap = '0; bitmap[0 +: 16] = 16'h8001;
  bitmaps.push_back(bitmap);                    kinds.push_back(KIND_ADDRESS); lengths.push_back(32);

  foreach (bitmaps[i]) begin
    if (choose_kind(bitmaps[i]) != kinds[i] || encoded_length(bitmaps[i]) != lengths[i]) begin
      fail($sformatf("model gives case %0d kind %0d and %0d bits, expected kind %0d and %0d bits",
                     i, choose_kind(bitmaps[i]), encoded_length(bitmaps[i]), kinds[i], lengths[i]));
    end
  end

  // Each case on each lane, at address extremes too
  frame = 0;
  for (int k = 0; k < 4; k++) begin
    foreach (bitmaps[i]) begin
      bit [7:0] address;
      address = (i == 0) ? 8'h00 : (i == 1 ? 8'hFF : 8'(i * 37 + k));
      send_region(k, frame, region_source::make(address, bitmaps[(i + k * 5) % bitmaps.size()]), FATE_REQUIRED);
      if (i % 7 == 6) begin
        send_trailer(k, frame, 1'(i % 2));
        frame++;
      end
    end
    send_trailer(k, frame, 1'b0);
    frame = 0;
  end
  wait_streams_below(0);

  // Small regions that put field boundaries at every offset of a word
  frame = 4;
  for (int k = 0; k < 4; k++) begin
    for (int i = 0; i < 30; i++) begin
      send_region(k, frame, region_source::random(region_source::sparse($urandom_range(0, 5))), FATE_REQUIRED);
      if (i % 3 == 0) begin
        streams.push_idle(k, 1);
      end
    end
    send_trailer(k, frame, 1'b0);
  end
  wait_streams_below(0);
  wait_frames_drained(400000.0);
  trailers_after_regions(5);
  finish_run(400000.0);
endtask

// Regions with their trailer appended, in every count modulo 4, then slow regions followed at
// once by a run of trailers and by short records, which wait in the lane's queue behind the readout
task automatic trailers_after_regions(int first);
  int frame;
  frame = first;
  for (int f = 0; f < 8; f++) begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i <= (f + k) % 4; i++) begin
        bitmap_t bitmap;
        case ((i + f) % 3)
          0: bitmap = region_source::isolated(32);
          1: bitmap = region_source::runs(21, 2);
          default: bitmap = region_source::dense();
        endcase
        send_region(k, frame, region_source::random(bitmap), FATE_REQUIRED);
      end
      send_trailer(k, frame, 1'b1);
    end
    frame++;
  end
  for (int k = 0; k < 4; k++) begin
    for (int t = 0; t < 16; t++) begin
      if (t == 0) begin
        send_region(k, frame + t, region_source::random(region_source::isolated(32)), FATE_REQUIRED);
      end
      send_trailer(k, frame + t, t == 0);
    end
    for (int t = 16; t < 20; t++) begin
      send_region(k, frame + t, region_source::random(region_source::isolated(32)), FATE_REQUIRED);
      send_trailer(k, frame + t, 1'b1);
      for (int i = 0; i < 3; i++) begin
        send_bad_record(k, frame + t + 1, 2);
      end
      expected(frame + t + 1).lanes[k].errors_dropped = 1'b1;
    end
    send_trailer(k, frame + 20, 1'b0);
  end
endtask

// Records of the wrong length, and trailers that do not match
task automatic test_framing();
  region_t region;

  count_table_errors(1'b1);

  // lane 0: short records between regions
  send_region(0, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
  streams.push_idle(0, 1);
  send_bad_record(0, 0, 2);
  send_region(0, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
  streams.push_idle(0, 1);
  send_bad_record(0, 0, 5);
  send_region(0, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
  streams.push_idle(0, 1);
  send_bad_record(0, 0, 32);
  send_trailer(0, 0, 1'b0);

  // lane 1: regions followed at once by the start of a record that is too short
  send_region(1, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
  send_bad_record(1, 0, 2);
  send_region(1, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
  send_bad_record(1, 0, 7);
  send_region(1, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
  send_region(1, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
  send_bad_record(1, 0, 2);
  send_trailer(1, 0, 1'b0);

  // lane 2: a region split by a strobe that drops for one cycle
  region = region_source::random(region_source::dense());
  streams.push_byte(2, 1'b1, region.address);
  for (int i = 0; i < 32; i++) begin
    streams.push_byte(2, i != 9, region.bitmap[i * 8 +: 8]);
  end
  streams.push_idle(2, 1);
  note_framing_error(2, 0);
  note_framing_error(2, 0);
  send_region(2, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
  send_trailer(2, 0, 1'b1);

  // lane 3: the trailer of frame 1 is lost in a framing error, so trailer 2 mismatches
  send_region(3, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
  send_trailer(3, 0, 1'b1);
  for (int i = 0; i < 2; i++) begin
    streams.push_region(3, region_source::random(region_source::mixed()));
  end
  streams.push_idle(3, 1);
  streams.push_byte(3, 1'b1, 8'd1);
  streams.push_byte(3, 1'b1, 8'd1);
  streams.push_idle(3, 1);
  streams.push_region(3, region_source::random(region_source::mixed()));
  streams.push_byte(3, 1'b1, 8'd2);
  streams.push_idle(3, 1);
  expected(1).lanes[3].set_status(STATUS_MISSING);
  expected(2).lanes[3].set_status(STATUS_MISSING);
  count(7'(ADDRESS_REGIONS + 3), 3, 3);
  count(7'(ADDRESS_FRAMING + 3), 1, 1);
  count(7'(ADDRESS_DROPPED + 3), 0, 1);
  count(7'(ADDRESS_LOST + 3), 1, 2);

  for (int k = 0; k < 3; k++) begin
    send_region(k, 1, region_source::random(region_source::mixed()), FATE_REQUIRED);
    send_trailer(k, 1, 1'b1);
    send_trailer(k, 2, 1'b0);
  end
  wait_streams_below(0);

  // every lane back in step
  for (int k = 0; k < 4; k++) begin
    send_region(k, 3, region_source::random(region_source::mixed()), FATE_REQUIRED);
    send_trailer(k, 3, 1'b1);
  end
  wait_streams_below(0);
  wait_frames_drained(100000.0);

  // empty frames closed by trailers one low cycle apart, the closest the link format allows
  for (int f = 4; f < 36; f++) begin
    for (int k = 0; k < 4; k++) begin
      send_trailer(k, f, 1'b0);
    end
  end
  wait_streams_below(0);
  wait_frames_drained(200000.0);
  late_trailers(36);
  finish_run(200000.0);
endtask

// Every lane closes F, F + 1 and F + 2; while F + 1 is sent, a trailer of F + 1 takes each
// lane back a whole turn and F + 2 comes again, which its written entry makes unwritable
task automatic late_trailers(int first);
  for (int k = 0; k < 4; k++) begin
    for (int f = first; f < first + 2; f++) begin
      for (int i = 0; i < 8; i++) begin
        send_region(k, f, region_source::random(region_source::dense()), FATE_REQUIRED);
      end
      send_trailer(k, f, 1'b1);
    end
    send_region(k, first + 2, region_source::random(region_source::mixed()), FATE_REQUIRED);
    send_trailer(k, first + 2, 1'b1);
  end
  while (current_frame_number != 8'(first + 1)) begin
    @(negedge link_clk);
  end
  for (int k = 0; k < 4; k++) begin
    streams.push_byte(k, 1'b1, 8'(first + 1));
    streams.push_idle(k, 1);
    for (int i = 0; i < 2; i++) begin
      streams.push_region(k, region_source::random(region_source::mixed()));
    end
    streams.push_byte(k, 1'b1, 8'(first + 2));
    streams.push_idle(k, 1);
    count(7'(ADDRESS_DROPPED + k), 2, 2);
    count(7'(ADDRESS_LOST + k), 0, 1);
    expected(first + 2).lanes[k].may_be_missing = 1'b1;
  end
  wait_streams_below(0);
  wait_link_cycles(50);
  if (current_frame_number != 8'(first + 1)) begin
    fail("the late records were not in before the frame being sent was released");
  end
endtask

// Lane 1 closes many frames in a row; two low cycles between its trailers
int trailer_gap = 1;

// Regions admitted while a lane holds the output, frame 0 waiting for the silent lane 1
int held_bits [4];

function automatic fate_t held_admission(int k, region_t region);
  if (1024 - held_bits[k] / 56 >= 6) begin
    held_bits[k] += encoded_length(region.bitmap);
    return FATE_REQUIRED;
  end
  return FATE_DROPPED;
endfunction

task automatic test_full_buffer();
  region_t region;
  int dropped [4];
  bitmap_t last_bitmap [4];

  count_table_errors(1'b1);
  spi_write(ADDRESS_TIMEOUT, 16'hFFFF);
  for (int k = 0; k < 4; k++) begin
    held_bits[k] = 0;
    dropped[k] = 0;
  end

  // lanes 0 and 2 end at 5 free words with 24 and 52 bits waiting; lane 3 runs far past full
  last_bitmap[0] = region_source::isolated(28);
  last_bitmap[2] = region_source::runs(21, 2);
  for (int i = 0; i < 350; i++) begin
    for (int k = 0; k < 4; k++) begin
      bitmap_t bitmap;
      fate_t fate;
      if (k == 1 || (k != 3 && i > 210)) begin
        continue;
      end
      bitmap = (k != 3 && i == 209) ? last_bitmap[k] : region_source::dense();
      region = region_source::random(bitmap);
      fate = held_admission(k, region);
      if (k != 3 && i == 210) begin
        if (fate != FATE_DROPPED || held_bits[k] % 56 != (k == 0 ? 24 : 52) || 1024 - held_bits[k] / 56 != 5) begin
          fail($sformatf("lane %0d stimulus does not reach 5 free words at the planned offset", k));
        end
      end
      if (fate == FATE_DROPPED) begin
        dropped[k]++;
      end
      send_region(k, 0, region, fate);
    end
    if (i == 210) begin
      send_trailer(0, 0, 1'b0);
      send_trailer(2, 0, 1'b0);
    end
    if (i % 20 == 0) begin
      wait_streams_below(400);
    end
  end
  send_trailer(3, 0, 1'b0);
  count(7'(ADDRESS_DROPPED + 0), 0, 0);
  $display("dropped regions per lane: %0d %0d %0d %0d", dropped[0], dropped[1], dropped[2], dropped[3]);
  wait_streams_below(0);
  wait_link_cycles(100);
  if (frames_received != 0) begin
    fail("frame 0 left before the silent lane closed it");
  end

  // lane 1 closes frame 0 and the output drains
  send_trailer(1, 0, 1'b0);
  wait_frames_drained(400000.0);

  // frame window: lane 1 holds frame 1 while lane 0 closes 65 frames
  set_control(4'b0011);
  for (int f = 1; f <= 65; f++) begin
    region = region_source::random(region_source::isolated(3));
    if (f == 65) begin
      send_region(0, f, region, FATE_DROPPED);
      expected(f).lanes[0].set_status(STATUS_MISSING);
      count(7'(ADDRESS_DROPPED + 0), 1, 1);
      count(7'(ADDRESS_LOST + 0), 1, 2);
    end
    else begin
      send_region(0, f, region, FATE_REQUIRED);
    end
    send_trailer(0, f, 1'b0);
  end
  wait_streams_below(0);
  wait_link_cycles(100);
  if (expected_frames.size() != 65) begin
    fail("a frame left before the silent lane closed it");
  end
  for (int f = 1; f <= 65; f++) begin
    send_trailer(1, f, 1'b0);
    streams.push_idle(1, trailer_gap);
  end

  // frame 65 goes out at once, or at the latest when a short timeout expires
  while (expected_frames.size() > 1) begin
    wait_link_cycles(10);
  end
  spi_write(ADDRESS_TIMEOUT, 16'h0010);
  finish_run(400000.0);
endtask

// A silent lane is sent missing after the timeout; lost trailers make every lane missing
task automatic test_missing();
  count_table_errors(1'b1);
  spi_write(ADDRESS_TIMEOUT, 16'h0008);
  for (int f = 0; f < 3; f++) begin
    for (int k = 0; k < 3; k++) begin
      send_region(k, f, region_source::random(region_source::mixed()), FATE_REQUIRED);
      send_trailer(k, f, 1'b1);
    end
    expected(f).lanes[3].set_status(STATUS_MISSING);
  end
  count(7'(ADDRESS_LOST + 3), 3, 3);
  wait_streams_below(0);
  wait_frames_drained(100000.0);

  // late records of lane 3 for frames already sent
  streams.push_region(3, region_source::random(region_source::mixed()));
  streams.push_byte(3, 1'b1, 8'd0);
  streams.push_idle(3, 2);
  streams.push_byte(3, 1'b1, 8'd1);
  streams.push_idle(3, 2);
  streams.push_byte(3, 1'b1, 8'd2);
  streams.push_idle(3, 2);
  count(7'(ADDRESS_DROPPED + 3), 1, 1);
  count(7'(ADDRESS_LOST + 3), 0, 3);
  wait_streams_below(0);
  wait_link_cycles(50);

  for (int k = 0; k < 4; k++) begin
    send_region(k, 3, region_source::random(region_source::mixed()), FATE_REQUIRED);
    send_trailer(k, 3, 1'b1);
  end
  wait_streams_below(0);
  wait_frames_drained(100000.0);

  // every lane loses trailer 4
  for (int k = 0; k < 4; k++) begin
    streams.push_region(k, region_source::random(region_source::mixed()));
    streams.push_idle(k, 1);
    streams.push_byte(k, 1'b1, 8'd4);
    streams.push_byte(k, 1'b1, 8'd4);
    streams.push_idle(k, 1);
    count(7'(ADDRESS_DROPPED + k), 0, 1);
    streams.push_region(k, region_source::random(region_source::mixed()));
    streams.push_byte(k, 1'b1, 8'd5);
    streams.push_idle(k, 1);
    expected(4).lanes[k].set_status(STATUS_MISSING);
    expected(5).lanes[k].set_status(STATUS_MISSING);
    count(7'(ADDRESS_REGIONS + k), 2, 2);
    count(7'(ADDRESS_FRAMING + k), 1, 1);
    count(7'(ADDRESS_LOST + k), 1, 2);
  end
  wait_streams_below(0);

  for (int k = 0; k < 4; k++) begin
    send_region(k, 6, region_source::random(region_source::mixed()), FATE_REQUIRED);
    send_trailer(k, 6, 1'b1);
  end
  finish_run(200000.0);
endtask

// Errors injected into stored words, one case a frame
task automatic test_ecc();
  bit [15:0] settings [$];
  settings.push_back({1'b1, 2'd0, 1'b0, 6'd0, 6'd0});
  settings.push_back({1'b1, 2'd1, 1'b0, 6'd0, 6'd55});
  settings.push_back({1'b1, 2'd2, 1'b0, 6'd0, 6'd63});
  settings.push_back({1'b1, 2'd3, 1'b1, 6'd40, 6'd3});
  settings.push_back({1'b1, 2'd0, 1'b1, 6'd58, 6'd7});
  settings.push_back({1'b1, 2'd1, 1'b1, 6'd57, 6'd56});
  settings.push_back({1'b1, 2'd2, 1'b0, 6'd44, 6'd30});
  settings.push_back({1'b1, 2'd3, 1'b0, 6'd0, 6'd60});
  settings.push_back({1'b1, 2'd0, 1'b1, 6'd12, 6'd54});

  foreach (settings[i]) begin
    int lane;
    lane = int'(settings[i][14:13]);
    spi_write(ADDRESS_ECC_INJECT, settings[i]);
    for (int k = 0; k < 4; k++) begin
      send_region(k, i, region_source::random(region_source::dense()), FATE_REQUIRED);
      if (k == lane) begin
        send_region(k, i, region_source::random(region_source::mixed()), FATE_REQUIRED);
      end
      send_trailer(k, i, 1'b1);
    end
    expected(i).lanes[lane].inject(0, inject_mask(settings[i]));
    wait_streams_below(0);
    wait_frames_drained(100000.0);
    expect_register(ADDRESS_ECC_INJECT, settings[i] & 16'h7FFF);
  end
  table_errors();
  finish_run(100000.0);
endtask

// Every register address, writes, clears, and writes around a core reset
task automatic test_spi();
  bit [6:0] unused [$];
  for (int address = 0; address < 128; address++) begin
    expect_register(7'(address), register_default(7'(address)));
  end

  spi_write(ADDRESS_CONTROL, 16'hFFF5);
  expect_register(ADDRESS_CONTROL, 16'h0015);
  control_bit_4();
  spi_write(ADDRESS_CONTROL, 16'h000A);
  expect_register(ADDRESS_CONTROL, 16'h000A);
  spi_write(ADDRESS_TIMEOUT, 16'hBEEF);
  expect_register(ADDRESS_TIMEOUT, 16'hBEEF);
  spi_write(ADDRESS_TIMEOUT, 16'h4110);
  expect_register(ADDRESS_TIMEOUT, 16'h4110);
  spi_write(ADDRESS_ECC_INJECT, 16'h7ABC);
  expect_register(ADDRESS_ECC_INJECT, 16'h7ABC);
  spi_write(ADDRESS_ECC_INJECT, 16'h0543);
  expect_register(ADDRESS_ECC_INJECT, 16'h0543);
  spi_write(ADDRESS_ECC_INJECT, 16'h0000);
  spi_write(ADDRESS_ID, 16'h1234);
  expect_register(ADDRESS_ID, CHIP_ID);
  spi_write(ADDRESS_VOTE_STATUS, 16'hFFFF);
  expect_register(ADDRESS_VOTE_STATUS, 16'h0000);
  spi_write(ADDRESS_BIST_STATUS, 16'hFFFF);
  expect_register(ADDRESS_BIST_STATUS, 16'h0000);
  unused = '{7'h07, 7'h0C, 7'h0F, 7'h23, 7'h40, 7'h7F};
  foreach (unused[i]) begin
    spi_write(unused[i], 16'hFFFF);
    expect_register(unused[i], 16'h0000);
  end
  expect_register(ADDRESS_TIMEOUT, 16'h4110);
  set_control(4'hF);

  // counters from traffic, then cleared by writes
  for (int k = 0; k < 4; k++) begin
    for (int i = 0; i <= k; i++) begin
      send_region(k, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
    end
    streams.push_idle(k, 1);
    send_bad_record(k, 0, 2);
    send_trailer(k, 0, 1'b0);
  end
  wait_streams_below(0);
  wait_frames_drained(100000.0);
  check_counters();
  for (int address = 7'h10; address <= 7'h22; address++) begin
    spi_write(7'(address), 16'($urandom));
  end
  clear_counts();
  check_counters();

  // a write does not come back after a core reset
  spi_write(ADDRESS_TIMEOUT, 16'h1234);
  expect_register(ADDRESS_TIMEOUT, 16'h1234);
  spi_write(ADDRESS_CONTROL, 16'h0013);
  pulse_resets(1'b1, 1'b0, 200.0);
  #1000;
  expect_register(ADDRESS_TIMEOUT, 16'h1000);
  expect_register(ADDRESS_CONTROL, 16'h000F);

  // a write during a core reset has no effect
  core_rst_n = 1'b0;
  monitor_hold = 1'b1;
  spi_write(ADDRESS_TIMEOUT, 16'h5555);
  spi_write(ADDRESS_CONTROL, 16'h0011);
  core_rst_n = 1'b1;
  monitor_hold = 1'b0;
  #1000;
  expect_register(ADDRESS_TIMEOUT, 16'h1000);
  expect_register(ADDRESS_CONTROL, 16'h000F);

  // an armed injection acts once and does not survive a core reset
  spi_write(ADDRESS_ECC_INJECT, {1'b1, 2'd0, 1'b0, 6'd0, 6'd4});
  send_region(0, 0, region_source::random(region_source::dense()), FATE_REQUIRED);
  send_region(0, 0, region_source::random(region_source::dense()), FATE_REQUIRED);
  send_trailer(0, 0, 1'b1);
  for (int k = 1; k < 4; k++) begin
    send_trailer(k, 0, 1'b0);
  end
  expected(0).lanes[0].inject(0, inject_mask(16'h8004));
  wait_streams_below(0);
  wait_frames_drained(100000.0);
  expect_register(ADDRESS_ECC_INJECT, 16'h0004);
  spi_write(ADDRESS_ECC_INJECT, {1'b1, 2'd1, 1'b0, 6'd0, 6'd9});
  pulse_resets(1'b1, 1'b0, 200.0);
  #1000;
  expect_register(ADDRESS_ECC_INJECT, 16'h0000);

  // a read cut by a core reset returns the cleared held data, and no request is left over
  for (int i = 0; i < 3; i++) begin
    expect_register(ADDRESS_ID, CHIP_ID);
  end
  read_in_core_reset(ADDRESS_ID);
  expect_register(ADDRESS_TIMEOUT, 16'h1000);
  expect_register(ADDRESS_ID, CHIP_ID);
  expect_register(ADDRESS_CONTROL, 16'h000F);
  check_counters();

  for (int k = 0; k < 4; k++) begin
    send_region(k, 0, region_source::random(region_source::dense()), FATE_REQUIRED);
    send_trailer(k, 0, 1'b1);
  end
  finish_run(100000.0);
endtask

// The host stops spi_sclk after rising edge 15 of a read, a core reset comes and goes, and
// after the 1 us that follows a release the host clocks out the rest of the frame
task automatic read_in_core_reset(bit [6:0] address);
  bit [15:0] data;
  bit [7:0] command;
  command = {1'b1, address};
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
    #50;
    spi_sclk = 1'b0;
    if (e == 15) begin
      #50;
      monitor_hold = 1'b1;
      core_rst_n = 1'b0;
      cut_streams();
      core_reset_effects();
      #200;
      core_rst_n = 1'b1;
      monitor_hold = 1'b0;
      #1000;
    end
  end
  #50;
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #1000;
  if (data != 16'h0000) begin
    fail($sformatf("read of %02h cut by a core reset returns %04h", address, data));
  end
endtask

// Memory self-test, then normal traffic after a core reset
task automatic test_bist();
  real start;
  if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
    fail($sformatf("bist_done %b and bist_fail %b after reset", bist_done, bist_fail));
  end
  expect_register(ADDRESS_BIST_STATUS, 16'h0000);
  bist_start = 1'b1;
  #1000;
  bist_start = 1'b0;
  start = $realtime;
  while (bist_done !== 1'b1) begin
    if ($realtime - start > 2500000.0) begin
      fail("bist_done did not rise within 2.5 ms");
    end
    #1000;
  end
  $display("FIGURE bist_ns %0.0f", $realtime - start);
  if (bist_fail !== 1'b0) begin
    fail("memory self-test failed");
  end
  expect_register(ADDRESS_BIST_STATUS, 16'h0001);
  expect_register(ADDRESS_VOTE_STATUS, 16'h0000);

  pulse_resets(1'b1, 1'b1, 200.0);
  #1000;
  if (bist_done !== 1'b0) begin
    fail("bist_done still high after a core reset");
  end
  expect_register(ADDRESS_BIST_STATUS, 16'h0000);
  for (int k = 0; k < 4; k++) begin
    send_region(k, 0, region_source::random(region_source::dense()), FATE_REQUIRED);
    send_region(k, 0, region_source::random(region_source::mixed()), FATE_REQUIRED);
    send_trailer(k, 0, 1'b1);
  end
  stale_entries(1);
  finish_run(100000.0);
endtask

// Each reset alone and both together, at the minimum length, swept over clock phases
task automatic test_resets();
  int frame;
  count_table_errors(1'b1);
  frame = 0;
  for (int iteration = 0; iteration < 24; iteration++) begin
    bit core;
    bit link;
    bit first_cycle;
    longint start;
    real phase;
    core = (iteration % 3) != 1;
    link = (iteration % 3) != 0;
    first_cycle = (iteration % 4) == 3;
    phase = real'((iteration * 37) % 200) / 10.0;
    wait_streams_below(0);
    wait_link_cycles(2);

    if (!first_cycle) begin
      // reset in the middle of a region, with output frames in flight
      start = streams.next_cycle(0);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 4; i++) begin
          send_region(k, frame, region_source::random(region_source::mixed()), FATE_REQUIRED);
        end
        send_trailer(k, frame, 1'b0);
      end
      wait_until_cycle(start + 33 + 1 + (iteration * 5) % 31);
      #(phase);
      pulse_resets(core, link, 200.0);
      frame = core ? 0 : frame + 1;
    end
    else begin
      // a record whose first byte is sampled on the first link edge after the release
      longint cycle;
      wait_frames_drained(200000.0);
      cycle = streams.next_cycle(0) + 12;
      wait_until_cycle(cycle - 10);
      #(20.0 - 4.5 - 3.0);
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
      wait_until_cycle(cycle - 1);
      for (int k = 0; k < 4; k++) begin
        send_region(k, frame, region_source::random(region_source::mixed()), FATE_OPTIONAL);
        streams.push_idle(k, 1);
        send_region(k, frame, region_source::random(region_source::mixed()), FATE_REQUIRED);
        send_trailer(k, frame, 1'b0);
      end
      #(20.0 - 4.5 - 3.0 + 0.0);
      core_rst_n = 1'b1;
      link_rst_n = 1'b1;
      monitor_hold = 1'b0;
      if (link && !core) begin
        counter_high[ADDRESS_FRAMES_SENT] += 1;
        duplicate_window = 1'b1;
      end
      frame++;
    end

    // the configuration port right after the reset, every other time a frame status register
    if (core) begin
      #1000;
    end
    if (iteration % 2 == 1) begin
      bit [15:0] got;
      read_status((iteration / 2) % 5 == 0 ? ADDRESS_SEND_STATUS : 7'(ADDRESS_EXPECTED + (iteration / 2) % 5 - 1),
                  expected_frames.size() == 0, got);
    end
    else if (core) begin
      expect_register(ADDRESS_CONTROL, 16'h000F);
    end
    else begin
      expect_register(ADDRESS_ID, CHIP_ID);
    end
  end
  wait_streams_below(0);
  for (int k = 0; k < 4; k++) begin
    send_region(k, frame, region_source::random(region_source::dense()), FATE_REQUIRED);
    send_trailer(k, frame, 1'b1);
  end
  finish_run(200000.0);
endtask

// Link reset released at every byte offset of back-to-back regions
task automatic test_link_offsets();
  region_record cut [4];
  int frame;
  count_table_errors(1'b1);
  frame = 0;
  cut_boundary(frame);
  for (int offset = 1; offset <= 32; offset++) begin
    longint start;
    wait_streams_below(0);
    wait_link_cycles(2);
    start = streams.next_cycle(0);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 6; i++) begin
        send_region(k, frame, region_source::random(i < 3 ? region_source::dense() : region_source::mixed()), FATE_REQUIRED);
        if (i == 2) begin
          cut[k] = sent_records[k][sent_records[k].size() - 1];
        end
      end
      send_trailer(k, frame, 1'b0);
    end
    wait_until_cycle(start + 66 + 16);
    #(real'((offset * 7) % 13));
    reset_assert_cycle = link_cycle;
    reset_assert_ns = $realtime;
    link_rst_n = 1'b0;

    // the first edge after the release samples byte 'offset' of the fourth region
    wait_until_cycle(start + 99 + offset);
    #(20.0 - 4.5 - 3.0);
    link_rst_n = 1'b1;
    reset_release_cycle = link_cycle;
    link_reset_effects(reset_assert_cycle, reset_assert_ns, reset_release_cycle);
    for (int k = 0; k < 4; k++) begin
      cut[k].fate = FATE_DROPPED;
    end
    frame++;
  end
  wait_streams_below(0);
  for (int k = 0; k < 4; k++) begin
    for (int i = 0; i < 3; i++) begin
      send_region(k, frame, region_source::random(region_source::mixed()), FATE_REQUIRED);
    end
    send_trailer(k, frame, 1'b1);
  end
  finish_run(400000.0);
endtask

// Records cut by a link reset whose first byte was sampled 3 to 6 link cycles before the reset
// pad fell, with the pad falling just after a link_clk edge, in mid-cycle and just before the
// next edge, over core_clk phases. The lane's drop count must follow link_reset_effects.
task automatic cut_boundary(inout int frame);
  int cycles_before [4];
  real positions [3];
  int counted [4][3];
  int trials [4][3];
  cycles_before = '{3, 4, 5, 6};
  positions = '{0.5, 10.0, 19.5};
  for (int n = 0; n < 4; n++) begin
    for (int p = 0; p < 3; p++) begin
      counted[n][p] = 0;
      trials[n][p] = 0;
    end
  end
  for (int trial = 0; trial < 36; trial++) begin
    longint reset_cycle;
    int lane_cycles [4];
    frame_image image;
    wait_streams_below(0);
    wait_frames_below(0, 100000.0);
    wait_link_cycles(2);

    // the pad falls in the cycle that starts on edge reset_cycle + 1
    reset_cycle = streams.next_cycle(0) + 40 + trial % 7;
    for (int k = 0; k < 4; k++) begin
      lane_cycles[k] = cycles_before[(k + trial / 3) % 4];
      streams.push_idle(k, int'(reset_cycle - lane_cycles[k] - streams.next_cycle(k)));
      send_region(k, frame, region_source::random(region_source::sparse(3)), FATE_REQUIRED);
      streams.push_idle(k, int'(reset_cycle + 24 - streams.next_cycle(k)));
      send_trailer(k, frame, 1'b0);
    end
    wait_until_cycle(reset_cycle);
    #(15.5 + positions[trial % 3]);
    pulse_resets(1'b0, 1'b1, 200.0);
    wait_streams_below(0);
    wait_frames_below(0, 100000.0);
    image = new();
    void'(parse_frame(last_beats, image));
    for (int k = 0; k < 4; k++) begin
      trials[lane_cycles[k] - 3][trial % 3]++;
      counted[lane_cycles[k] - 3][trial % 3] += image.lanes[k].dropped;
    end
    frame++;
  end
  for (int n = 0; n < 4; n++) begin
    $display("first byte %0d link cycles before the reset: counted in %0d, %0d and %0d of %0d", n + 3,
             counted[n][0], counted[n][1], counted[n][2], trials[n][0]);
  end
endtask

// A link reset in the middle of an output frame once the buffer is full and being reused
task automatic test_resend();
  int start_frames;
  count_table_errors(1'b1);
  set_control(4'b0011);
  spi_write(ADDRESS_TIMEOUT, 16'hFFFF);
  for (int k = 0; k < 4; k++) begin
    held_bits[k] = 0;
  end

  // lane 0 fills its buffer while lane 1 holds frame 0
  for (int f = 0; f <= 20; f++) begin
    for (int i = 0; i < 10; i++) begin
      region_t region;
      region = region_source::random(region_source::dense());
      send_region(0, f, region, held_admission(0, region));
    end
    send_trailer(0, f, 1'b1);
    held_bits[0] = (held_bits[0] + 55) / 56 * 56;
    wait_streams_below(400);
  end
  if (held_bits[0] != 1024 * 56) begin
    fail($sformatf("buffer stimulus ends at %0d bits", held_bits[0]));
  end
  wait_streams_below(0);

  // lane 1 releases every frame while lane 0 keeps writing
  for (int f = 0; f <= 26; f++) begin
    send_trailer(1, f, 1'b0);
    streams.push_idle(1, 1);
  end
  for (int f = 21; f <= 26; f++) begin
    for (int i = 0; i < 10; i++) begin
      send_region(0, f, region_source::random(region_source::dense()), FATE_DROPPABLE);
    end
    send_trailer(0, f, 1'b0);
  end

  // cut frame 0 after 120 beats
  while (current_frame_number != 0 || current_beats.size() < 120) begin
    @(negedge link_clk);
  end
  #(real'($urandom_range(0, 190)) / 10.0);
  pulse_resets(1'b0, 1'b1, 200.0);
  finish_run(600000.0);
endtask
