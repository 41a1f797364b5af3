// Reference model against values worked out by hand from the interface document
module model_selftest;
  import ijroc_model_pkg::*;

  int failures;

  task automatic expect_value(string what, longint got, longint want);
    if (got != want) begin
      $display("MODEL FAIL %s: %0h, expected %0h", what, got, want);
      failures++;
    end
  endtask

  initial begin
    region_t region;
    region_t regions [$];
    word_queue_t words;
    bit [55:0] data;
    ecc_outcome_t outcome;
    frame_image image;
    beat_queue_t beats;
    bit [15:0] expected_beats [15];
    failures = 0;

    // Check columns and check bits
    expect_value("column 0", secded_column(0), 8'h07);
    expect_value("column 1", secded_column(1), 8'h0B);
    expect_value("column 55", secded_column(55), 8'hE0);
    expect_value("check of data bit 0", secded_check(56'h1), 8'h07);
    expect_value("check of all ones", secded_check({56{1'b1}}), 8'hFF);

    // One hit at row 2, column 3 of region 5A: header 1681, hit 23
    region.address = 8'h5A;
    region.bitmap = '0;
    region.bitmap[2 * 16 + 3] = 1'b1;
    regions.push_back(region);
    words = encode_frame(regions);
    expect_value("single hit word count", words.size(), 1);
    expect_value("single hit word", words[0], 56'h16812300000000);
    expect_value("single hit check", secded_check(words[0]), 8'h17);

    // Reads with injected errors
    data = secded_read({8'h17, 56'h16812300000000 ^ 56'h20}, outcome);
    expect_value("data bit 5 corrected", data, 56'h16812300000000);
    expect_value("data bit 5 outcome", outcome, ECC_CORRECTED);
    data = secded_read({8'h17 ^ 8'h10, 56'h16812300000000}, outcome);
    expect_value("check bit 60 outcome", outcome, ECC_CORRECTED);
    data = secded_read({8'h17, 56'h16812300000000 ^ 56'h10000000008}, outcome);
    expect_value("data bits 3 and 40 outcome", outcome, ECC_UNCORRECTABLE);
    expect_value("data bits 3 and 40 as stored", data, 56'h16812300000000 ^ 56'h10000000008);

    // Full row 0 of region 01: one run, header 4041, run 00F
    region.address = 8'h01;
    region.bitmap = '0;
    region.bitmap[15:0] = 16'hFFFF;
    regions.delete();
    regions.push_back(region);
    words = encode_frame(regions);
    expect_value("one run word", words[0], 56'h404100F0000000);

    // Checkerboard of region 80 is raw: header A000, then 55 AA per row
    region.address = 8'h80;
    for (int row = 0; row < 16; row++) begin
      region.bitmap[row * 16 +: 16] = row % 2 ? 16'hAAAA : 16'h5555;
    end
    regions.delete();
    regions.push_back(region);
    words = encode_frame(regions);
    expect_value("raw word count", words.size(), 5);
    expect_value("raw first word", words[0], 56'hA0005555AAAA55);
    expect_value("raw last word", words[4], 56'hAAAA5555AAAA00);

    // Frame 3 with the single hit word on lane 0, the other lanes empty
    image = new();
    image.number = 8'd3;
    image.lanes[0].regions = 1;
    image.lanes[0].words.push_back(56'h16812300000000);
    beats = image.beats();
    expected_beats = '{16'hFA03, 16'h0001, 16'h0001, 16'h1681, 16'h2300, 16'h0000, 16'h0000,
                       16'h4000, 16'h0000, 16'h8000, 16'h0000, 16'hC000, 16'h0000, 16'hFE03, 16'h0000};
    expect_value("frame beat count", beats.size(), 15);
    foreach (expected_beats[i]) begin
      if (i < beats.size()) begin
        expect_value($sformatf("frame beat %0d", i), beats[i], expected_beats[i]);
      end
    end
    expect_value("frame length from beats", frame_length(beats), 15);

    if (failures == 0) begin
      $display("MODEL PASS");
    end
    $finish;
  end
endmodule
