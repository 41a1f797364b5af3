// Frame table errors and CONTROL bit 4, included in ijroc_tb

// Upsets go into stored table words through the frame table's simulation model. The model
// inverts the given bits of the entry's word right after the lane has written it, so the
// framer reads the word as upset each time it sends the frame.
typedef enum int {TABLE_CORRECTED, TABLE_UNCORRECTABLE} table_outcome_t;

class table_case;
  string name;
  bit [31:0] pointer_mask;
  bit [31:0] count_mask;
  table_outcome_t outcome;

  function new(string case_name, bit [31:0] pointer_bits, bit [31:0] count_bits, table_outcome_t case_outcome);
    name = case_name;
    pointer_mask = pointer_bits;
    count_mask = count_bits;
    outcome = case_outcome;
  endfunction

  static function table_case make(string case_name, bit [31:0] pointer_bits, bit [31:0] count_bits,
                                  table_outcome_t case_outcome);
    table_case made;
    made = new(case_name, pointer_bits, count_bits, case_outcome);
    return made;
  endfunction
endclass

int upsets_armed [2];

function automatic bit [7:0] table_index(int frame, int k);
  return {6'(frame), 2'(k)};
endfunction

task automatic arm_table_upset(int frame, int k, bit [31:0] pointer_mask, bit [31:0] count_mask);
  if (pointer_mask != '0) begin
    table_upsets::arm(table_upsets::POINTER_TABLE, table_index(frame, k), pointer_mask);
    upsets_armed[table_upsets::POINTER_TABLE]++;
  end
  if (count_mask != '0) begin
    table_upsets::arm(table_upsets::COUNT_TABLE, table_index(frame, k), count_mask);
    upsets_armed[table_upsets::COUNT_TABLE]++;
  end
endtask

// Every armed upset must have reached a stored word, or the case tested nothing
task automatic check_upsets_placed();
  for (int t = 0; t < 2; t++) begin
    if (table_upsets::placed[t] != upsets_armed[t]) begin
      fail($sformatf("%0d of %0d upsets armed in table %0d reached a stored word; is the frame table's own model in use?",
                     table_upsets::placed[t], upsets_armed[t], t));
    end
  end
endtask

task automatic check_error_counters();
  check_counter(ADDRESS_ECC_CORRECTED);
  check_counter(ADDRESS_ECC_UNCORRECTABLE);
endtask

// Expectations of a lane whose entry the framer reads as uncorrectable
// The lane goes out missing and its second header beat is undefined. Its regions were
// admitted all the same, and the frame counts in LOST_k.
function automatic void lane_lost_to_table(int frame, int k, int regions);
  expected(frame).lanes[k].set_status(STATUS_MISSING);
  count(7'(ADDRESS_REGIONS + k), regions, regions);
  count(7'(ADDRESS_LOST + k), 1, 1);
endfunction

// One frame with small regions on every lane
task automatic table_frame(int frame, int regions);
  for (int k = 0; k < 4; k++) begin
    for (int i = 0; i < regions; i++) begin
      send_region(k, frame, region_source::random(region_source::sparse($urandom_range(1, 8))), FATE_REQUIRED);
    end
    send_trailer(k, frame, 1'b1);
  end
endtask

task automatic drain_frames();
  wait_streams_below(0);
  wait_frames_drained(100000.0);
  wait_link_cycles(20);
endtask

// Each case in the entry of one lane, with CONTROL bit 4 set and then clear
task automatic table_cases(inout int frame);
  table_case cases [$];
  cases.push_back(table_case::make("pointer data bit", 32'h0000_0400, 32'h0, TABLE_CORRECTED));
  cases.push_back(table_case::make("pointer check bit", 32'h0800_0000, 32'h0, TABLE_CORRECTED));
  cases.push_back(table_case::make("pointer double", 32'h0000_1008, 32'h0, TABLE_UNCORRECTABLE));
  cases.push_back(table_case::make("count data bit", 32'h0, 32'h0000_0001, TABLE_CORRECTED));
  cases.push_back(table_case::make("count check bit", 32'h0, 32'h2000_0000, TABLE_CORRECTED));
  cases.push_back(table_case::make("count double", 32'h0, 32'h0002_0004, TABLE_UNCORRECTABLE));
  cases.push_back(table_case::make("both corrected", 32'h0000_0020, 32'h0100_0000, TABLE_CORRECTED));
  cases.push_back(table_case::make("pointer corrected, count double", 32'h0000_8000, 32'h0000_0300, TABLE_UNCORRECTABLE));

  for (int enabled = 1; enabled >= 0; enabled--) begin
    count_table_errors(1'(enabled));
    expect_register(ADDRESS_CONTROL, control_value(lanes_enabled));
    foreach (cases[i]) begin
      int k;
      k = (i + enabled) % 4;
      arm_table_upset(frame, k, cases[i].pointer_mask, cases[i].count_mask);
      table_frame(frame, 2);
      if (cases[i].outcome == TABLE_UNCORRECTABLE) begin
        lane_lost_to_table(frame, k, 2);
      end
      if (enabled != 0) begin
        count(cases[i].outcome == TABLE_CORRECTED ? ADDRESS_ECC_CORRECTED : ADDRESS_ECC_UNCORRECTABLE, 1, 1);
      end
      drain_frames();
      check_upsets_placed();
      check_error_counters();
      $display("[%0t] table case %s on lane %0d, bit 4 %0d: counters as expected", $realtime, cases[i].name,
               k, enabled);
      frame++;
    end
  end
  count_table_errors(1'b1);
endtask

// A lane word error and a table error, as close in time as the pins allow
// The framer reads the entry of lane k before the lane's words and after the words of
// lane k - 1. Two errors of one kind that come in one core cycle count once, else twice, and
// the trailer counts the word alone either way. Errors of different kinds count apart.
task automatic table_and_word_errors(inout int frame);
  // word lane, word error uncorrectable, table error uncorrectable
  int pairs [4][3];
  pairs = '{'{0, 0, 0}, '{0, 1, 1}, '{1, 0, 0}, '{1, 1, 0}};
  foreach (pairs[p]) begin
    int word_lane;
    bit word_double;
    bit table_double;
    int table_lane;
    bit [15:0] setting;
    bit [15:0] count_before;
    bit [15:0] count_after;
    bit [6:0] table_address;
    word_lane = pairs[p][0];
    word_double = 1'(pairs[p][1]);
    table_double = 1'(pairs[p][2]);
    table_lane = 1;
    table_address = table_double ? ADDRESS_ECC_UNCORRECTABLE : ADDRESS_ECC_CORRECTED;
    spi_read(table_address, count_before);

    // The word is the first that its lane writes after the injection, which is the only
    // word of lane 0 and the first of lane 1.
    setting = {1'b1, 2'(word_lane), word_double, 6'd33, 6'(p * 11 + 2)};
    spi_write(ADDRESS_ECC_INJECT, setting);
    arm_table_upset(frame, table_lane, table_double ? 32'h0000_0600 : 32'h0000_0010, 32'h0);
    for (int k = 0; k < 4; k++) begin
      if (k == 0 && word_lane == 0) begin
        bitmap_t bitmap;
        bitmap = '0;
        bitmap[p * 9] = 1'b1;
        send_region(k, frame, region_source::random(bitmap), FATE_REQUIRED);
      end
      else begin
        send_region(k, frame, region_source::random(region_source::dense()), FATE_REQUIRED);
      end
      send_trailer(k, frame, 1'b1);
    end
    expected(frame).lanes[word_lane].inject(0, inject_mask(setting));
    if (table_double) begin
      lane_lost_to_table(frame, table_lane, 1);
    end
    if (word_double == table_double) begin
      count(table_address, 0, 1);
    end
    else begin
      count(table_address, 1, 1);
    end
    drain_frames();
    check_upsets_placed();
    spi_read(table_address, count_after);
    $display("[%0t] %0s word error on lane %0d, %0s table error on lane %0d: counter %02h moved by %0d",
             $realtime, word_double ? "uncorrectable" : "corrected", word_lane,
             table_double ? "uncorrectable" : "corrected", table_lane, table_address, int'(count_after) - int'(count_before));
    check_error_counters();
    frame++;
  end
endtask

// A link reset cuts a frame whose entry holds an error, after the lane's header has left.
// The resend reads the entry again and counts it again.
task automatic table_error_resent(inout int frame);
  arm_table_upset(frame, 0, 32'h0000_0002, 32'h0);
  for (int k = 0; k < 4; k++) begin
    for (int i = 0; i < 3; i++) begin
      send_region(k, frame, region_source::random(region_source::dense()), FATE_REQUIRED);
    end
    send_trailer(k, frame, 1'b1);
  end
  wait_streams_below(0);
  while (current_frame_number != frame || current_beats.size() < 6) begin
    @(negedge link_clk);
  end
  pulse_resets(1'b0, 1'b1, 200.0);
  count(ADDRESS_ECC_CORRECTED, 2, 2);
  drain_frames();
  check_upsets_placed();
  check_error_counters();
  frame++;
endtask

// Bit 4 is read back with the lane enables, and the other bits read 0
task automatic control_bit_4();
  bit [15:0] values [$];
  values = '{16'h0010, 16'hFFEF, 16'h001F, 16'h0015, 16'hFFFF};
  foreach (values[i]) begin
    spi_write(ADDRESS_CONTROL, values[i]);
    expect_register(ADDRESS_CONTROL, values[i] & 16'h001F);
  end
  expect_register(ADDRESS_VOTE_STATUS, 16'h0000);
endtask

task automatic table_errors();
  int frame;
  frame = 9;
  upsets_armed = '{0, 0};
  table_cases(frame);
  table_and_word_errors(frame);
  table_error_resent(frame);
  count_table_errors(1'b0);
  expect_register(ADDRESS_VOTE_STATUS, 16'h0000);
endtask

// Table events alone bring ECC_CORRECTED to its limit: every count word that the lanes write
// takes a check bit error, and empty frames go out with four entries each. The run takes
// 16,400 frames, 10 ms of simulated time, so it is not among the sign-off runs and is run by
// its name (+test=table_saturation).
task automatic test_table_saturation();
  int frame;
  int frames;
  bit [15:0] got;
  frames = 16400;
  count_table_errors(1'b1);
  table_upsets::constant_mask[table_upsets::COUNT_TABLE] = 32'h0100_0000;
  frame = 0;
  while (frame < frames) begin
    for (int batch = 0; batch < 16 && frame < frames; batch++) begin
      for (int k = 0; k < 4; k++) begin
        send_trailer(k, frame, 1'b0);
      end
      count(ADDRESS_ECC_CORRECTED, 4, 4);
      frame++;
    end
    wait_streams_below(0);
    wait_frames_below(16, 100000.0);
    if (frame == 16368) begin
      wait_frames_drained(100000.0);
      wait_link_cycles(20);
      check_error_counters();
    end
  end
  drain_frames();
  spi_read(ADDRESS_ECC_CORRECTED, got);
  $display("[%0t] ECC_CORRECTED reads %0d after %0d table events", $realtime, got, counter_low[ADDRESS_ECC_CORRECTED]);
  check_error_counters();

  // a clearing write, then counting from 0 again
  spi_write(ADDRESS_ECC_CORRECTED, 16'h0000);
  counter_low[ADDRESS_ECC_CORRECTED] = 0;
  counter_high[ADDRESS_ECC_CORRECTED] = 0;
  for (int k = 0; k < 4; k++) begin
    send_trailer(k, frame, 1'b0);
  end
  count(ADDRESS_ECC_CORRECTED, 4, 4);
  drain_frames();
  check_error_counters();
  table_upsets::constant_mask[table_upsets::COUNT_TABLE] = '0;
  finish_run(100000.0);
endtask

// Entries left from a whole turn of frames before
// Every lane writes the entries of 64 frames, which go out and are released. The lanes then
// close the next 256 frames as missing by mismatched trailers, so no entry is written. The
// frames that take the first 64 numbers again must go out with every lane missing. A valid
// flag that a release failed to clear would send the old entry, whose stored frame bits
// match once more.
task automatic stale_entries(int first);
  wait_streams_below(0);
  wait_frames_below(0, 100000.0);
  for (int f = first; f < first + 64; f++) begin
    for (int k = 0; k < 4; k++) begin
      send_trailer(k, f, 1'b0);
    end
  end
  wait_streams_below(0);
  wait_frames_below(0, 20000.0);
  frames_closed_missing(first + 64, first + 255);
  wait_frames_below(0, 20000.0);
  frames_closed_missing(first + 256, first + 319);
  wait_frames_below(0, 20000.0);
endtask

// One trailer on every lane closes the frames from its expected frame to the given one
task automatic frames_closed_missing(int from, int to);
  for (int f = from; f <= to; f++) begin
    for (int k = 0; k < 4; k++) begin
      expected(f).lanes[k].set_status(STATUS_MISSING);
      count(7'(ADDRESS_LOST + k), 1, 1);
    end
  end
  for (int k = 0; k < 4; k++) begin
    streams.push_byte(k, 1'b1, 8'(to));
    streams.push_idle(k, 1);
  end
  wait_streams_below(0);
endtask
