// Reference model of the chip's link formats, used by the testbench as its scoreboard
//
// Every loop carries the comment that keeps Verilator from unrolling it: the bench's tasks
// are copied into each caller, and a region's two 16-step loops, unrolled in each copy,
// made more than half of the C++ that the bench compiled to. Unrolling or not does not
// change what a loop computes.
package ijroc_model_pkg;

  typedef bit [255:0] bitmap_t;
  typedef bit bit_queue_t[$];
  typedef bit [55:0] word_queue_t[$];
  typedef bit [15:0] beat_queue_t[$];

  localparam bit [1:0] KIND_ADDRESS = 2'd0;
  localparam bit [1:0] KIND_RUN = 2'd1;
  localparam bit [1:0] KIND_RAW = 2'd2;

  localparam bit [1:0] STATUS_COMPLETE = 2'd0;
  localparam bit [1:0] STATUS_TRUNCATED = 2'd1;
  localparam bit [1:0] STATUS_MISSING = 2'd2;
  localparam bit [1:0] STATUS_DISABLED = 2'd3;

  // Pixel (row, column) is bit row * 16 + column of a bitmap
  typedef struct packed {
    bit [7:0] address;
    bitmap_t bitmap;
  } region_t;

  // Region statistics and the choice of encoding

  function automatic int count_hits(bitmap_t bitmap);
    int total;
    total = 0;
    for (int i = 0; i < 256; i++) begin
      /*verilator unroll_disable*/
      total += int'(bitmap[i]);
    end
    return total;
  endfunction

  function automatic int count_runs(bitmap_t bitmap);
    int total;
    total = 0;
    for (int row = 0; row < 16; row++) begin
      /*verilator unroll_disable*/
      for (int column = 0; column < 16; column++) begin
        /*verilator unroll_disable*/
        if (bitmap[row * 16 + column] && (column == 0 || !bitmap[row * 16 + column - 1])) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  function automatic bit [1:0] choose_kind(bitmap_t bitmap);
    int hits;
    int runs;
    hits = count_hits(bitmap);
    runs = count_runs(bitmap);
    if (hits <= 32 && 2 * hits <= 3 * runs) begin
      return KIND_ADDRESS;
    end
    if (runs <= 21 && 3 * runs < 2 * hits) begin
      return KIND_RUN;
    end
    return KIND_RAW;
  endfunction

  function automatic int encoded_length(bitmap_t bitmap);
    bit [1:0] kind;
    kind = choose_kind(bitmap);
    if (kind == KIND_ADDRESS) begin
      return 16 + 8 * count_hits(bitmap);
    end
    if (kind == KIND_RUN) begin
      return 16 + 12 * count_runs(bitmap);
    end
    return 272;
  endfunction

  // Bit streams

  function automatic void append_field(ref bit_queue_t stream, input bit [31:0] value, input int length);
    for (int i = length - 1; i >= 0; i--) begin
      /*verilator unroll_disable*/
      stream.push_back(value[i]);
    end
  endfunction

  function automatic void encode_region(ref bit_queue_t stream, input region_t region);
    bit [1:0] kind;
    int count;
    kind = choose_kind(region.bitmap);
    count = 0;
    if (kind == KIND_ADDRESS) begin
      count = count_hits(region.bitmap);
    end
    if (kind == KIND_RUN) begin
      count = count_runs(region.bitmap);
    end
    append_field(stream, {kind, region.address, count[5:0]}, 16);

    if (kind == KIND_ADDRESS) begin
      for (int pixel = 0; pixel < 256; pixel++) begin
        /*verilator unroll_disable*/
        if (region.bitmap[pixel]) begin
          append_field(stream, pixel, 8);
        end
      end
    end

    if (kind == KIND_RUN) begin
      for (int row = 0; row < 16; row++) begin
        int column;
        /*verilator unroll_disable*/
        column = 0;
        while (column < 16) begin
          /*verilator unroll_disable*/
          if (region.bitmap[row * 16 + column]) begin
            int first;
            first = column;
            while (column < 16 && region.bitmap[row * 16 + column]) begin
              /*verilator unroll_disable*/
              column++;
            end
            append_field(stream, {row[3:0], first[3:0], 4'(column - first - 1)}, 12);
          end
          else begin
            column++;
          end
        end
      end
    end

    // Raw bytes in arrival order, two per row, columns 0..7 first
    if (kind == KIND_RAW) begin
      for (int index = 0; index < 32; index++) begin
        /*verilator unroll_disable*/
        append_field(stream, region.bitmap[index * 8 +: 8], 8);
      end
    end
  endfunction

  // A frame's words: fields from bit 55 down, last word padded with zeros
  function automatic word_queue_t pack_words(bit_queue_t stream);
    word_queue_t words;
    bit [55:0] word;
    int position;
    word = '0;
    position = 55;
    foreach (stream[i]) begin
      word[position] = stream[i];
      if (position == 0) begin
        words.push_back(word);
        word = '0;
        position = 55;
      end
      else begin
        position--;
      end
    end
    if (position != 55) begin
      words.push_back(word);
    end
    return words;
  endfunction

  function automatic word_queue_t encode_frame(region_t regions[$]);
    bit_queue_t stream;
    foreach (regions[i]) begin
      encode_region(stream, regions[i]);
    end
    return pack_words(stream);
  endfunction

  // Hsiao SEC-DED over 56 data bits

  function automatic bit [7:0] secded_column(int index);
    int found;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      /*verilator unroll_disable*/
      if ($countones(value[7:0]) == 3) begin
        if (found == index) begin
          return value[7:0];
        end
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic bit [7:0] secded_check(bit [55:0] data);
    bit [7:0] check;
    check = '0;
    for (int i = 0; i < 56; i++) begin
      /*verilator unroll_disable*/
      if (data[i]) begin
        check ^= secded_column(i);
      end
    end
    return check;
  endfunction

  typedef enum int {ECC_CLEAN, ECC_CORRECTED, ECC_UNCORRECTABLE} ecc_outcome_t;

  // Word as the output link carries it after a read of a stored codeword
  function automatic bit [55:0] secded_read(bit [63:0] codeword, output ecc_outcome_t outcome);
    bit [7:0] syndrome;
    bit [55:0] data;
    data = codeword[55:0];
    syndrome = secded_check(data) ^ codeword[63:56];
    outcome = ECC_CLEAN;
    if (syndrome == 8'h00) begin
      return data;
    end
    if ($countones(syndrome) == 1) begin
      outcome = ECC_CORRECTED;
      return data;
    end
    for (int i = 0; i < 56; i++) begin
      /*verilator unroll_disable*/
      if (syndrome == secded_column(i)) begin
        outcome = ECC_CORRECTED;
        data[i] = !data[i];
        return data;
      end
    end
    outcome = ECC_UNCORRECTABLE;
    return data;
  endfunction

  // Codeword bits that an ECC_INJECT value inverts
  function automatic bit [63:0] inject_mask(bit [15:0] setting);
    bit [63:0] mask;
    mask = '0;
    mask[setting[5:0]] = 1'b1;
    if (setting[12]) begin
      mask[setting[11:6]] = 1'b1;
    end
    return mask;
  endfunction

  // Register map

  localparam bit [6:0] ADDRESS_ID = 7'h00;
  localparam bit [6:0] ADDRESS_CONTROL = 7'h01;
  localparam bit [6:0] ADDRESS_TIMEOUT = 7'h02;
  localparam bit [6:0] ADDRESS_ECC_INJECT = 7'h03;
  localparam bit [6:0] ADDRESS_VOTE_STATUS = 7'h04;
  localparam bit [6:0] ADDRESS_BIST_STATUS = 7'h05;
  localparam bit [6:0] ADDRESS_SEND_STATUS = 7'h06;
  localparam bit [6:0] ADDRESS_EXPECTED = 7'h08;
  localparam bit [6:0] ADDRESS_REGIONS = 7'h10;
  localparam bit [6:0] ADDRESS_DROPPED = 7'h14;
  localparam bit [6:0] ADDRESS_FRAMING = 7'h18;
  localparam bit [6:0] ADDRESS_LOST = 7'h1C;
  localparam bit [6:0] ADDRESS_ECC_CORRECTED = 7'h20;
  localparam bit [6:0] ADDRESS_ECC_UNCORRECTABLE = 7'h21;
  localparam bit [6:0] ADDRESS_FRAMES_SENT = 7'h22;

  localparam bit [15:0] CHIP_ID = 16'h4A52;

  function automatic bit [15:0] register_default(bit [6:0] address);
    case (address)
      ADDRESS_ID: return CHIP_ID;
      ADDRESS_CONTROL: return 16'h000F;
      ADDRESS_TIMEOUT: return 16'h1000;
      default: return 16'h0000;
    endcase
  endfunction

  // Bits of a register that a read is checked on
  // Bits that the register map does not name read 0, and so do unused addresses, so every
  // bit is checked.
  function automatic bit [15:0] register_mask(bit [6:0] address);
    return 16'hFFFF;
  endfunction

  function automatic int saturate(int value, int limit);
    return value > limit ? limit : value;
  endfunction

  // One lane's share of an output frame

  class lane_block;
    bit [1:0] status;
    int word_count;
    int dropped;
    int regions;
    word_queue_t words;
  endclass

  class frame_image;
    bit [7:0] number;
    lane_block lanes[4];
    int corrected;
    int uncorrectable;

    function new();
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        lanes[k] = new();
      end
    endfunction

    function beat_queue_t beats();
      beat_queue_t result;
      result.push_back({8'hFA, number});
      for (int k = 0; k < 4; k++) begin
        bit_queue_t stream;
        word_queue_t data;
        bit [15:0] beat;
        /*verilator unroll_disable*/
        result.push_back({k[1:0], lanes[k].status, 1'b0, 11'(lanes[k].words.size())});
        result.push_back({7'(saturate(lanes[k].dropped, 127)), 9'(lanes[k].regions)});
        data = lanes[k].words;
        foreach (data[i]) begin
          append_field(stream, data[i][55:32], 24);
          append_field(stream, data[i][31:0], 32);
        end
        while (stream.size() % 16 != 0) begin
          /*verilator unroll_disable*/
          stream.push_back(1'b0);
        end
        for (int i = 0; i < stream.size(); i += 16) begin
          /*verilator unroll_disable*/
          for (int b = 0; b < 16; b++) begin
            /*verilator unroll_disable*/
            beat[15 - b] = stream[i + b];
          end
          result.push_back(beat);
        end
      end
      result.push_back({8'hFE, number});
      result.push_back({8'(saturate(corrected, 255)), 8'(saturate(uncorrectable, 255))});
      return result;
    endfunction
  endclass

  // Beats in a frame, or 0 while more are needed to tell
  function automatic int frame_length(beat_queue_t beats);
    int position;
    position = 1;
    for (int k = 0; k < 4; k++) begin
      int words;
      /*verilator unroll_disable*/
      if (beats.size() < position + 1) begin
        return 0;
      end
      words = int'(beats[position][10:0]);
      position += 2 + (words * 7 + 1) / 2;
    end
    return position + 2;
  endfunction

  // Splits a complete frame's beats; returns an empty string when well formed
  function automatic string parse_frame(beat_queue_t beats, frame_image image);
    int position;
    if (beats[0][15:8] != 8'hFA) begin
      return $sformatf("frame header beat is %04h", beats[0]);
    end
    image.number = beats[0][7:0];
    position = 1;
    for (int k = 0; k < 4; k++) begin
      bit_queue_t stream;
      int words;
      lane_block block;
      /*verilator unroll_disable*/
      block = image.lanes[k];
      if (beats[position][15:14] != k[1:0]) begin
        return $sformatf("lane header %0d carries lane %0d (beat %04h)", k, beats[position][15:14], beats[position]);
      end
      if (beats[position][11]) begin
        return $sformatf("lane %0d header bit 11 is set (beat %04h)", k, beats[position]);
      end
      block.status = beats[position][13:12];
      words = int'(beats[position][10:0]);
      block.word_count = words;
      block.dropped = int'(beats[position + 1][15:9]);
      block.regions = int'(beats[position + 1][8:0]);
      position += 2;
      for (int i = 0; i < (words * 7 + 1) / 2; i++) begin
        /*verilator unroll_disable*/
        append_field(stream, beats[position], 16);
        position++;
      end
      for (int w = 0; w < words; w++) begin
        bit [55:0] word;
        /*verilator unroll_disable*/
        for (int b = 0; b < 56; b++) begin
          /*verilator unroll_disable*/
          word[55 - b] = stream[w * 56 + b];
        end
        block.words.push_back(word);
      end
      for (int b = words * 56; b < stream.size(); b++) begin
        /*verilator unroll_disable*/
        if (stream[b]) begin
          return $sformatf("lane %0d pad bits of the last data beat are not zero", k);
        end
      end
    end
    if (beats[position][15:8] != 8'hFE || beats[position][7:0] != image.number) begin
      return $sformatf("frame trailer beat is %04h for frame %0d", beats[position], image.number);
    end
    image.corrected = int'(beats[position + 1][15:8]);
    image.uncorrectable = int'(beats[position + 1][7:0]);
    return "";
  endfunction

  // Splits a lane's words back into regions; returns an empty string when they decode
  function automatic string decode_regions(word_queue_t words, int count, ref region_t regions[$]);
    bit_queue_t stream;
    int position;
    foreach (words[i]) begin
      append_field(stream, words[i][55:32], 24);
      append_field(stream, words[i][31:0], 32);
    end
    position = 0;
    for (int n = 0; n < count; n++) begin
      bit [15:0] header;
      region_t region;
      int items;
      /*verilator unroll_disable*/
      if (position + 16 > stream.size()) begin
        return $sformatf("region %0d of %0d runs past the words", n, count);
      end
      for (int b = 0; b < 16; b++) begin
        /*verilator unroll_disable*/
        header[15 - b] = stream[position + b];
      end
      position += 16;
      region.address = header[13:6];
      region.bitmap = '0;
      items = int'(header[5:0]);
      if (header[15:14] == KIND_ADDRESS) begin
        for (int i = 0; i < items; i++) begin
          bit [7:0] pixel;
          /*verilator unroll_disable*/
          if (position + 8 > stream.size()) begin
            return $sformatf("region %0d hit list runs past the words", n);
          end
          for (int b = 0; b < 8; b++) begin
            /*verilator unroll_disable*/
            pixel[7 - b] = stream[position + b];
          end
          position += 8;
          region.bitmap[pixel] = 1'b1;
        end
      end
      else if (header[15:14] == KIND_RUN) begin
        for (int i = 0; i < items; i++) begin
          bit [11:0] run;
          /*verilator unroll_disable*/
          if (position + 12 > stream.size()) begin
            return $sformatf("region %0d run list runs past the words", n);
          end
          for (int b = 0; b < 12; b++) begin
            /*verilator unroll_disable*/
            run[11 - b] = stream[position + b];
          end
          position += 12;
          for (int c = 0; c <= int'(run[3:0]); c++) begin
            /*verilator unroll_disable*/
            if (int'(run[7:4]) + c < 16) begin
              region.bitmap[int'(run[11:8]) * 16 + int'(run[7:4]) + c] = 1'b1;
            end
          end
        end
      end
      else if (header[15:14] == KIND_RAW) begin
        if (position + 256 > stream.size()) begin
          return $sformatf("region %0d bitmap runs past the words", n);
        end
        for (int index = 0; index < 32; index++) begin
          /*verilator unroll_disable*/
          for (int b = 0; b < 8; b++) begin
            /*verilator unroll_disable*/
            region.bitmap[index * 8 + 7 - b] = stream[position + b];
          end
          position += 8;
        end
      end
      else begin
        return $sformatf("region %0d has kind 3", n);
      end
      regions.push_back(region);
    end
    return "";
  endfunction

  // What the bench knows about one region record it sent

  typedef enum int {
    FATE_REQUIRED,      // must come out
    FATE_OPTIONAL,      // may come out; if not, it is not counted anywhere
    FATE_DROPPABLE,     // may come out; if not, it is counted as dropped
    FATE_DROPPED,       // never comes out and is counted as dropped
    FATE_CUT            // never comes out, and may or may not be counted as dropped
  } fate_t;

  class region_record;
    region_t region;
    fate_t fate;
    longint start_cycle;
    longint end_cycle;
    longint run_start;
    bit intact;
  endclass

  // Expected content of one lane in one frame
  class lane_expect;
    region_record records[$];
    bit [1:0] fixed_status;
    bit status_fixed;
    bit may_be_missing;
    bit [63:0] inject_masks[$];
    int inject_words[$];
    int framing_errors;
    bit errors_dropped;
    int resolved_regions;
    int resolved_dropped;
    bit resolved_missing;

    function new();
      status_fixed = 1'b0;
      may_be_missing = 1'b0;
      framing_errors = 0;
      errors_dropped = 1'b0;
    endfunction

    function void add(region_t region, fate_t fate, longint start_cycle, longint run_start);
      region_record record;
      record = new();
      record.region = region;
      record.fate = fate;
      record.start_cycle = start_cycle;
      record.end_cycle = start_cycle + 32;
      record.run_start = run_start;
      record.intact = 1'b0;
      records.push_back(record);
    endfunction

    function void inject(int word, bit [63:0] mask);
      inject_words.push_back(word);
      inject_masks.push_back(mask);
    endfunction

    function void set_status(bit [1:0] status);
      status_fixed = 1'b1;
      fixed_status = status;
    endfunction

    function bit exact();
      foreach (records[i]) begin
        if (records[i].fate != FATE_REQUIRED && records[i].fate != FATE_DROPPED) begin
          return 1'b0;
        end
      end
      return !may_be_missing;
    endfunction
  endclass

  class frame_expect;
    bit [7:0] number;
    lane_expect lanes[4];
    bit duplicate_allowed;

    function new(bit [7:0] frame_number);
      number = frame_number;
      duplicate_allowed = 1'b0;
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        lanes[k] = new();
      end
    endfunction
  endclass

  // Words that the chip sends for an exact lane, with injected errors as read
  function automatic word_queue_t expected_words(lane_expect lane, ref int corrected, ref int uncorrectable);
    region_t regions[$];
    word_queue_t words;
    foreach (lane.records[i]) begin
      if (lane.records[i].fate == FATE_REQUIRED) begin
        regions.push_back(lane.records[i].region);
      end
    end
    words = encode_frame(regions);
    foreach (lane.inject_words[n]) begin
      int index;
      bit [63:0] codeword;
      ecc_outcome_t outcome;
      index = lane.inject_words[n];
      if (index < words.size()) begin
        codeword = {secded_check(words[index]), words[index]} ^ lane.inject_masks[n];
        words[index] = secded_read(codeword, outcome);
        if (outcome == ECC_CORRECTED) begin
          corrected++;
        end
        if (outcome == ECC_UNCORRECTABLE) begin
          uncorrectable++;
        end
      end
    end
    return words;
  endfunction

  function automatic string describe(lane_expect lane);
    string text;
    text = "";
    foreach (lane.records[i]) begin
      text = {text, $sformatf(" [%0d %s start %0d]", i, lane.records[i].fate.name(), lane.records[i].start_cycle)};
    end
    return text;
  endfunction

  // Checks a received lane against its expectation and resolves the optional records
  function automatic string check_lane(int k, lane_block got, lane_expect expect_lane, ref int corrected, ref int uncorrectable);
    region_t decoded[$];
    region_t kept[$];
    word_queue_t words;
    string error;
    int dropped;
    int uncounted;
    int position;
    expect_lane.resolved_missing = 1'b0;
    uncounted = 0;

    if (expect_lane.status_fixed && (expect_lane.fixed_status == STATUS_MISSING || expect_lane.fixed_status == STATUS_DISABLED)) begin
      if (got.status != expect_lane.fixed_status) begin
        return $sformatf("lane %0d status %0d, expected %0d", k, got.status, expect_lane.fixed_status);
      end
      if (got.word_count != 0) begin
        return $sformatf("lane %0d has status %0d and %0d words", k, got.status, got.word_count);
      end
      expect_lane.resolved_missing = 1'b1;
      expect_lane.resolved_regions = 0;
      expect_lane.resolved_dropped = 0;
      return "";
    end

    if (expect_lane.may_be_missing && got.status == STATUS_MISSING) begin
      if (got.word_count != 0) begin
        return $sformatf("lane %0d is missing with %0d words", k, got.word_count);
      end
      expect_lane.resolved_missing = 1'b1;
      expect_lane.resolved_regions = 0;
      expect_lane.resolved_dropped = 0;
      return "";
    end

    if (expect_lane.exact()) begin
      words = expected_words(expect_lane, corrected, uncorrectable);
      dropped = 0;
      foreach (expect_lane.records[i]) begin
        if (expect_lane.records[i].fate == FATE_DROPPED) begin
          dropped++;
        end
        else begin
          expect_lane.records[i].intact = 1'b1;
        end
      end
      expect_lane.resolved_regions = expect_lane.records.size() - dropped;
    end
    else begin
      if (got.status != STATUS_COMPLETE && got.status != STATUS_TRUNCATED) begin
        return $sformatf("lane %0d status %0d, expected complete or truncated", k, got.status);
      end
      error = decode_regions(got.words, got.regions, decoded);
      if (error != "") begin
        return $sformatf("lane %0d: %s", k, error);
      end
      position = 0;
      dropped = 0;
      foreach (expect_lane.records[i]) begin
        region_record record;
        record = expect_lane.records[i];
        record.intact = 1'b0;
        if (record.fate != FATE_DROPPED && record.fate != FATE_CUT && position < decoded.size()
            && decoded[position] == record.region) begin
          record.intact = 1'b1;
          kept.push_back(record.region);
          position++;
        end
        else if (record.fate == FATE_REQUIRED) begin
          return $sformatf("lane %0d lost required region %0d (address %02h)", k, i, record.region.address);
        end
        else if (record.fate == FATE_CUT) begin
          uncounted++;
        end
        else if (record.fate != FATE_OPTIONAL) begin
          dropped++;
        end
      end
      if (position != decoded.size()) begin
        return $sformatf("lane %0d region %0d (address %02h) matches no record sent", k, position, decoded[position].address);
      end
      words = encode_frame(kept);
      expect_lane.resolved_regions = kept.size();
    end

    // A record of the wrong length may or may not count as a dropped region, unless the
    // bench knows that each one lands in this frame, and so may a record cut early by a link reset
    if (expect_lane.errors_dropped) begin
      dropped += expect_lane.framing_errors;
    end
    else begin
      uncounted += expect_lane.framing_errors;
    end
    if (uncounted > 0 && got.dropped > saturate(dropped, 127) && got.dropped <= saturate(dropped + uncounted, 127)) begin
      dropped = got.dropped;
    end
    expect_lane.resolved_dropped = dropped;
    if (expect_lane.status_fixed) begin
      if (got.status != expect_lane.fixed_status) begin
        return $sformatf("lane %0d status %0d, expected %0d", k, got.status, expect_lane.fixed_status);
      end
    end
    else if (got.status != (dropped > 0 ? STATUS_TRUNCATED : STATUS_COMPLETE)) begin
      return $sformatf("lane %0d status %0d (header: %0d regions, %0d dropped), expected %0d regions and %0d dropped of %s",
                       k, got.status, got.regions, got.dropped, expect_lane.resolved_regions, dropped, describe(expect_lane));
    end
    if (got.regions != expect_lane.resolved_regions) begin
      return $sformatf("lane %0d reports %0d regions, expected %0d", k, got.regions, expect_lane.resolved_regions);
    end
    if (got.dropped != saturate(dropped, 127)) begin
      return $sformatf("lane %0d reports %0d dropped, expected %0d", k, got.dropped, saturate(dropped, 127));
    end
    if (got.word_count != words.size()) begin
      return $sformatf("lane %0d has %0d words, expected %0d", k, got.word_count, words.size());
    end
    foreach (words[i]) begin
      if (got.words[i] != words[i]) begin
        return $sformatf("lane %0d word %0d is %014h, expected %014h", k, i, got.words[i], words[i]);
      end
    end
    return "";
  endfunction

  function automatic string check_frame(frame_image got, frame_expect expect_frame);
    string error;
    int corrected;
    int uncorrectable;
    if (got.number != expect_frame.number) begin
      return $sformatf("frame %0d arrived, expected frame %0d", got.number, expect_frame.number);
    end
    corrected = 0;
    uncorrectable = 0;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      error = check_lane(k, got.lanes[k], expect_frame.lanes[k], corrected, uncorrectable);
      if (error != "") begin
        return $sformatf("frame %0d %s", got.number, error);
      end
    end
    if (got.corrected != saturate(corrected, 255) || got.uncorrectable != saturate(uncorrectable, 255)) begin
      return $sformatf("frame %0d trailer counts %0d corrected and %0d uncorrectable, expected %0d and %0d",
                       got.number, got.corrected, got.uncorrectable, corrected, uncorrectable);
    end
    return "";
  endfunction

  // Frame status registers

  function automatic bit [15:0] send_status(bit sending, bit [7:0] frame);
    return {7'd0, sending, frame};
  endfunction

  function automatic string status_text(bit [6:0] address, bit [15:0] value);
    if (address == ADDRESS_SEND_STATUS) begin
      return $sformatf("S %0d sending %0d", value[7:0], value[8]);
    end
    return $sformatf("E %0d", value[7:0]);
  endfunction

  function automatic void add_value(ref bit [15:0] values[$], input bit [15:0] value);
    foreach (values[i]) begin
      if (values[i] == value) begin
        return;
      end
    end
    values.push_back(value);
  endfunction

  function automatic string values_text(bit [6:0] address, bit [15:0] values[$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, i == 0 ? "" : " or ", status_text(address, values[i])};
    end
    return text;
  endfunction

  // Record framing of one sensor link as the receiver sees it, to find the trailers a lane
  // takes. The bench calls step on every link_clk edge with the sampled pins. A record that
  // starts while the receiver may not yet run is taken whole or ignored whole.
  class link_tracker;
    int length;
    bit discard;
    bit uncertain;
    bit [7:0] first_byte;
    real first_ns;
    bit strobe_last;

    function new();
      length = 0;
      discard = 1'b1;
      uncertain = 1'b0;
      strobe_last = 1'b0;
    endfunction

    // running: the receiver runs for sure; starting: it may or may not run yet
    function bit step(real time_ns, bit strobe, bit [7:0] data, bit running, bit starting, bit enabled,
                      output bit [7:0] number, output real sampled_ns, output bit certain);
      bit trailer;
      trailer = 1'b0;
      number = first_byte;
      sampled_ns = first_ns;
      certain = !uncertain;
      if (!(running || starting) || !enabled) begin
        length = 0;
        discard = 1'b1;
        strobe_last = strobe;
        return 1'b0;
      end
      if (!strobe) begin
        trailer = length == 1;
        length = 0;
        discard = 1'b0;
      end
      else if (!discard) begin
        if (!strobe_last) begin
          uncertain = starting;
        end
        if (length == 0 || length == 33) begin
          length = 1;
          first_byte = data;
          first_ns = time_ns;
        end
        else begin
          length++;
        end
      end
      strobe_last = strobe;
      return trailer;
    endfunction
  endclass

  // The expected frame E of one lane over time, from the trailers seen at the pads. Each
  // change is dated by the link_clk edge that sampled its trailer. A change that the lane may
  // or may not have taken (around a reset or an enable change) is uncertain.
  class expected_change;
    real time_ns;
    bit [7:0] value;
    bit certain;
  endclass

  class expected_history;
    expected_change changes[$];

    function new();
      add(0.0, 8'd0, 1'b1);
    endfunction

    function void add(real time_ns, bit [7:0] value, bit certain);
      expected_change change;
      change = new();
      change.time_ns = time_ns;
      change.value = value;
      change.certain = certain;
      changes.push_back(change);
    endfunction

    // A link reset may lose the trailers sampled in the 5 link cycles before it fell
    function void cut(real reset_ns);
      foreach (changes[i]) begin
        if (changes[i].time_ns > reset_ns - 100.0) begin
          changes[i].certain = 1'b0;
        end
      end
    endfunction

    // Values for a register that reflects the changes dated from_ns to to_ns
    function void allowed(real from_ns, real to_ns, ref bit [15:0] values[$]);
      int base;
      base = 0;
      foreach (changes[i]) begin
        if (changes[i].certain && changes[i].time_ns <= from_ns) begin
          base = i;
        end
      end
      for (int i = base; i < changes.size(); i++) begin
        /*verilator unroll_disable*/
        if (changes[i].time_ns <= to_ns) begin
          add_value(values, {8'd0, changes[i].value});
        end
      end
    endfunction

    // A read has shown the value, and nothing changed since from_ns
    function void settle(real from_ns, bit [7:0] value);
      if (changes[changes.size() - 1].time_ns <= from_ns) begin
        add(from_ns, value, 1'b1);
      end
    endfunction

    function bit [7:0] latest();
      return changes[changes.size() - 1].value;
    endfunction

    // Keeps the history short; changes before the last certain one up to keep_ns are not needed
    function void trim(real keep_ns);
      int base;
      base = 0;
      foreach (changes[i]) begin
        if (changes[i].certain && changes[i].time_ns <= keep_ns) begin
          base = i;
        end
      end
      for (int i = 0; i < base; i++) begin
        /*verilator unroll_disable*/
        void'(changes.pop_front());
      end
    endfunction
  endclass

  // Frames as they appear on out_data, for S and its sending bit. A frame cut by a link reset
  // stays open until its resend ends.
  class pad_frame;
    bit [7:0] number;
    real start_ns;
    real end_ns;
    bit complete;
    bit cut;
  endclass

  class send_history;
    pad_frame frames[$];

    function void core_reset();
      frames.delete();
    endfunction

    function void header(bit [7:0] number, real time_ns);
      pad_frame frame;
      if (frames.size() > 0 && frames[$].cut && !frames[$].complete && frames[$].number == number) begin
        frames[$].cut = 1'b0;
        return;
      end
      frame = new();
      frame.number = number;
      frame.start_ns = time_ns;
      frame.end_ns = 0.0;
      frame.complete = 1'b0;
      frame.cut = 1'b0;
      frames.push_back(frame);
      if (frames.size() > 64) begin
        void'(frames.pop_front());
      end
    endfunction

    function void last_beat(real time_ns);
      if (frames.size() > 0) begin
        frames[$].end_ns = time_ns;
        frames[$].complete = 1'b1;
      end
    endfunction

    function void link_reset();
      if (frames.size() > 0 && !frames[$].complete) begin
        frames[$].cut = 1'b1;
      end
    endfunction

    // Values of SEND_STATUS for a read taken between take_from and take_to. The sending bit is
    // set while a frame is on out_data. Before the header of S reaches the pads the bit may be
    // set already, and after the last beat of S the release may take up to release_lag. With
    // idle set the bench knows that no frame is due.
    function void allowed(real take_from, real take_to, real release_lag, bit idle, ref bit [15:0] values[$]);
      int last_complete;
      last_complete = -1;
      foreach (frames[i]) begin
        if (frames[i].start_ns <= take_from && (!frames[i].complete || frames[i].end_ns >= take_to)) begin
          add_value(values, send_status(1'b1, frames[i].number));
          return;
        end
        if (frames[i].complete && frames[i].end_ns <= take_to) begin
          last_complete = i;
        end
        if (frames[i].start_ns > take_from && frames[i].start_ns <= take_to) begin
          add_value(values, send_status(1'b1, frames[i].number));
        end
      end
      if (last_complete < 0) begin
        add_value(values, send_status(1'b0, 8'd0));
        if (!idle) begin
          add_value(values, send_status(1'b1, 8'd0));
        end
        return;
      end
      if (frames[last_complete].end_ns >= take_from - release_lag) begin
        add_value(values, send_status(1'b1, frames[last_complete].number));
      end
      add_value(values, send_status(1'b0, frames[last_complete].number + 8'd1));
      if (!idle) begin
        add_value(values, send_status(1'b1, frames[last_complete].number + 8'd1));
      end
    endfunction
  endclass

endpackage
