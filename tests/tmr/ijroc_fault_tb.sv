// Fault injection into the triplicated state, checked against a golden instance
`timescale 1ns/1ps

module ijroc_fault_tb;

    localparam real LINK_HALF = 10.0;
    localparam real TEST_HALF = 6.25;
    localparam real SCLK_HALF = 50.0;
    localparam real RESET_LENGTH = 200.0;
    localparam real FRAME_GAP = 1000.0;
    localparam real START_PULSE = 100.0;
    localparam real CASE_LIMIT = 60000.0;

    localparam int GROUPS = 5;
    localparam int MAX_POINTS = 16;
    localparam int REPAIR_EDGES = 2;
    localparam int RUN_CYCLES = 64;
    localparam int REPORTED = 4;
    localparam int MASK_TRIES = 200;
    localparam int WRITE_TRIES = 4;

    localparam [6:0] ADDRESS_CONTROL = 7'h01;
    localparam [6:0] ADDRESS_TIMEOUT = 7'h02;
    localparam [6:0] ADDRESS_ECC_INJECT = 7'h03;
    localparam [6:0] ADDRESS_VOTE_STATUS = 7'h04;

    localparam [3:0] FRAMER_HEADER = 4'd2;
    localparam [3:0] FRAMER_TRAILER_1 = 4'd8;
    localparam [2:0] BIST_RUN = 3'd3;

    reg         core_clk = 1'b0;
    reg         link_clk = 1'b0;
    reg         test_clk = 1'b0;
    reg         spi_sclk = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         link_rst_n = 1'b1;
    reg         spi_cs_n = 1'b0;
    reg         spi_mosi = 1'b0;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg         bist_start = 1'b0;
    reg  [3:0]  sensor_frame = 4'd0;
    reg  [31:0] sensor_data = 32'd0;

    wire        out_valid [2];
    wire [15:0] out_data [2];
    wire        spi_miso [2];
    wire        bist_done [2];
    wire        bist_fail [2];

    ijroc dut (
        .sensor0_frame (sensor_frame[0]),
        .sensor0_data  (sensor_data[7:0]),
        .sensor1_frame (sensor_frame[1]),
        .sensor1_data  (sensor_data[15:8]),
        .sensor2_frame (sensor_frame[2]),
        .sensor2_data  (sensor_data[23:16]),
        .sensor3_frame (sensor_frame[3]),
        .sensor3_data  (sensor_data[31:24]),
        .out_valid     (out_valid[0]),
        .out_data      (out_data[0]),
        .core_clk      (core_clk),
        .link_clk      (link_clk),
        .test_clk      (test_clk),
        .core_rst_n    (core_rst_n),
        .link_rst_n    (link_rst_n),
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .bist_start    (bist_start),
        .bist_done     (bist_done[0]),
        .bist_fail     (bist_fail[0])
    );

    ijroc golden (
        .sensor0_frame (sensor_frame[0]),
        .sensor0_data  (sensor_data[7:0]),
        .sensor1_frame (sensor_frame[1]),
        .sensor1_data  (sensor_data[15:8]),
        .sensor2_frame (sensor_frame[2]),
        .sensor2_data  (sensor_data[23:16]),
        .sensor3_frame (sensor_frame[3]),
        .sensor3_data  (sensor_data[31:24]),
        .out_valid     (out_valid[1]),
        .out_data      (out_data[1]),
        .core_clk      (core_clk),
        .link_clk      (link_clk),
        .test_clk      (test_clk),
        .core_rst_n    (core_rst_n),
        .link_rst_n    (link_rst_n),
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .bist_start    (bist_start),
        .bist_done     (bist_done[1]),
        .bist_fail     (bist_fail[1])
    );

    // Copy registers of both instances by group and copy, and the fault points
    wire [28:0] dut_copy [GROUPS][3];
    wire [28:0] golden_copy [GROUPS][3];

    string      point_case [MAX_POINTS];
    int         point_group [MAX_POINTS];
    int         point_bit [MAX_POINTS];
    int         point_copy [MAX_POINTS];
    int         point_upset [MAX_POINTS];
    string      point_cell [MAX_POINTS];
    string      point_note [MAX_POINTS];
    int         point_count = 0;
    int         group_width [GROUPS];

`include "fault_design.svh"

    // Clocks
    initial begin
        forever begin
            #3.7035;
            core_clk = ~core_clk;
        end
    end

    initial begin
        #3.0;
        forever begin
            #(LINK_HALF);
            link_clk = ~link_clk;
        end
    end

    always #(TEST_HALF) test_clk = ~test_clk;

    // Case bookkeeping
    string      case_name = "";
    int         case_failures = 0;
    string      case_first = "";
    int         total_failures = 0;
    bit         checking = 1'b0;
    bit         vote_read = 1'b0;
    bit         allowed [GROUPS][3];
    bit         disturbed [GROUPS];
    int         golden_beats = 0;
    int         voted_errors = 0;
    int         output_errors = 0;
    int         repair_edges = 0;
    logic [15:0] vote_status;

    function automatic void fail(input string message);
        case_failures++;
        if (case_first == "") begin
            case_first = message;
        end
        if (case_failures <= REPORTED) begin
            $display("  %s at %0.1f ns: %s", case_name, $realtime, message);
        end
    endfunction

    function automatic logic [28:0] majority(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
        return (a & b) | (b & c) | (a & c);
    endfunction

    // Voted values and copies against the golden instance
    always @(negedge core_clk) begin
        if (checking) begin
            for (int group = 0; group < GROUPS; group++) begin
                logic [28:0] voted_dut;
                logic [28:0] voted_golden;
                voted_dut = majority(dut_copy[group][0], dut_copy[group][1], dut_copy[group][2]);
                voted_golden = majority(golden_copy[group][0], golden_copy[group][1], golden_copy[group][2]);
                if (voted_dut !== voted_golden) begin
                    voted_errors++;
                    fail($sformatf("group %0d voted %h, golden %h", group, voted_dut, voted_golden));
                end
                for (int copy = 0; copy < 3; copy++) begin
                    if (golden_copy[group][copy] !== voted_golden) begin
                        fail($sformatf("golden group %0d copy %0d is %h, voted %h", group, copy,
                                       golden_copy[group][copy], voted_golden));
                    end
                    if (dut_copy[group][copy] !== golden_copy[group][copy]) begin
                        if (!allowed[group][copy]) begin
                            fail($sformatf("group %0d copy %0d is %h, golden %h", group, copy,
                                           dut_copy[group][copy], golden_copy[group][copy]));
                        end else begin
                            disturbed[group] = 1'b1;
                        end
                    end
                end
            end
        end
    end

    // Chip outputs against the golden instance
    // spi_miso is left out while VOTE_STATUS is read, where the two must differ.
    task automatic compare_outputs(input string clock);
        if (out_valid[0] !== out_valid[1] || out_data[0] !== out_data[1] || bist_done[0] !== bist_done[1]
            || bist_fail[0] !== bist_fail[1] || (!vote_read && spi_miso[0] !== spi_miso[1])) begin
            output_errors++;
        end
        if (out_valid[0] !== out_valid[1] || out_data[0] !== out_data[1]) begin
            fail($sformatf("at %s: out_valid %b out_data %h, golden %b %h", clock,
                           out_valid[0], out_data[0], out_valid[1], out_data[1]));
        end
        if (bist_done[0] !== bist_done[1] || bist_fail[0] !== bist_fail[1]) begin
            fail($sformatf("at %s: bist_done %b bist_fail %b, golden %b %b", clock,
                           bist_done[0], bist_fail[0], bist_done[1], bist_fail[1]));
        end
        if (!vote_read && spi_miso[0] !== spi_miso[1]) begin
            fail($sformatf("at %s: spi_miso %b, golden %b", clock, spi_miso[0], spi_miso[1]));
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            compare_outputs("core_clk");
        end
    end

    always @(negedge link_clk) begin
        if (checking) begin
            compare_outputs("link_clk");
            if (out_valid[1] === 1'b1) begin
                golden_beats++;
            end
        end
    end

    // SPI mode 0 frame to both instances
    // spi_miso is launched on a rising edge, so read bit b is the value seen before rising
    // edge 33 - b.
    task automatic spi_frame(input [23:0] mosi_bits, input int edges, output [15:0] dut_bits,
                             output [15:0] golden_bits);
        dut_bits = 16'd0;
        golden_bits = 16'd0;
        spi_cs_n = 1'b0;
        for (int edge_number = 1; edge_number <= edges; edge_number++) begin
            spi_mosi = (edge_number <= 24) ? mosi_bits[24 - edge_number] : 1'b0;
            #(SCLK_HALF);
            if (edge_number >= 18) begin
                dut_bits[33 - edge_number] = spi_miso[0];
                golden_bits[33 - edge_number] = spi_miso[1];
            end
            spi_sclk = 1'b1;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        #(SCLK_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(FRAME_GAP);
    endtask

    task automatic spi_write(input [6:0] address, input [15:0] value);
        logic [15:0] unused_dut;
        logic [15:0] unused_golden;
        spi_frame({1'b0, address, value}, 24, unused_dut, unused_golden);
    endtask

    task automatic spi_read(input [6:0] address, output [15:0] dut_value, output [15:0] golden_value);
        spi_frame({1'b1, address, 16'h0000}, 33, dut_value, golden_value);
    endtask

    // Register read, the same in both
    task automatic expect_register(input [6:0] address, input [15:0] expected, input string name);
        logic [15:0] dut_value;
        logic [15:0] golden_value;
        spi_read(address, dut_value, golden_value);
        if (dut_value !== expected || golden_value !== expected) begin
            fail($sformatf("%s reads %h, golden %h, expected %h", name, dut_value, golden_value, expected));
        end
    endtask

    // VOTE_STATUS shows the forced group's bit in the faulted instance, with those of any other
    // group that the fault disturbed in the same copy, and nothing in the golden instance. A
    // write of ones clears it, and it stays clear once the copies agree again.
    task automatic check_vote_status(input int index);
        logic [15:0] dut_value;
        logic [15:0] golden_value;
        logic [15:0] expected;
        expected = 16'd1 << point_group[index];
        for (int group = 0; group < GROUPS; group++) begin
            expected[group] = expected[group] | disturbed[group];
        end
        vote_read = 1'b1;
        spi_read(ADDRESS_VOTE_STATUS, dut_value, golden_value);
        vote_read = 1'b0;
        vote_status = dut_value;
        if (dut_value !== expected) begin
            fail($sformatf("VOTE_STATUS reads %h, expected %h", dut_value, expected));
        end
        if (golden_value !== 16'd0) begin
            fail($sformatf("golden VOTE_STATUS reads %h", golden_value));
        end
        spi_write(ADDRESS_VOTE_STATUS, 16'h001F);
        expect_register(ADDRESS_VOTE_STATUS, 16'h0000, "VOTE_STATUS after its clear");
    endtask

    // Resets of both instances, then the quiet time before the first SPI frame
    task automatic reset_chips();
        checking = 1'b0;
        bist_start = 1'b0;
        sensor_frame = 4'd0;
        sensor_data = 32'd0;
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        #(FRAME_GAP);
        for (int group = 0; group < GROUPS; group++) begin
            disturbed[group] = 1'b0;
            for (int copy = 0; copy < 3; copy++) begin
                allowed[group][copy] = 1'b0;
            end
        end
        injected = 1'b0;
        golden_beats = 0;
        checking = 1'b1;
    endtask

    // One region record with a hit in each row's first byte, then trailer 0, on every lane
    task automatic send_frame_records();
        byte unsigned record [$];
        record.push_back(8'h21);
        for (int row = 0; row < 16; row++) begin
            record.push_back(8'(1 << (row % 8)));
            record.push_back(8'h00);
        end
        @(posedge link_clk);
        foreach (record[i]) begin
            #4.0;
            sensor_frame = 4'hF;
            sensor_data = {4{record[i]}};
            @(posedge link_clk);
        end
        #4.0;
        sensor_frame = 4'h0;
        sensor_data = 32'd0;
        @(posedge link_clk);
        #4.0;
        sensor_frame = 4'hF;
        sensor_data = 32'd0;
        @(posedge link_clk);
        #4.0;
        sensor_frame = 4'h0;
    endtask

    // Window of each case in which the injection edge may come
    function automatic bit in_window(input int index);
        logic [28:0] voted;
        int group;
        group = point_group[index];
        voted = majority(golden_copy[group][0], golden_copy[group][1], golden_copy[group][2]);
        case (group)
            3: return voted[13:10] >= FRAMER_HEADER && voted[13:10] <= FRAMER_TRAILER_1;
            4: return voted[2:0] == BIST_RUN;
            default: return 1'b1;
        endcase
    endfunction

    task automatic wait_window(input int index);
        do begin
            @(negedge core_clk);
        end while (!in_window(index));
    endtask

    // Groups whose registers lie in the forced copy's instance. A fault there may disturb any
    // of them in that copy alone.
    function automatic bit same_instance(input int index, input int group);
        if (point_group[index] <= 2) begin
            return group <= 2;
        end
        return group == point_group[index];
    endfunction

    task automatic allow_copy(input int index, input bit value);
        for (int group = 0; group < GROUPS; group++) begin
            if (same_instance(index, group)) begin
                allowed[group][point_copy[index]] = value;
            end
        end
    endtask

    // A force deeper in the cone than the D pin can be masked at an edge: the forced copy's bit
    // is right and no other copy went wrong. It is then tried again at the next edge that
    // qualifies, once the forced copy has recovered any other bit, since a masked force leaves
    // no trace.
    function automatic bit force_masked(input int index);
        int group;
        int copy;
        group = point_group[index];
        copy = point_copy[index];
        if (dut_copy[group][copy][point_bit[index]] !== golden_copy[group][copy][point_bit[index]]) begin
            return 1'b0;
        end
        for (int other_group = 0; other_group < GROUPS; other_group++) begin
            for (int other = 0; other < 3; other++) begin
                if ((other != copy || !same_instance(index, other_group))
                    && dut_copy[other_group][other] !== golden_copy[other_group][other]) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // Wrong next state of one copy at one edge
    // A netlist point is forced from just after the falling edge before a core clock edge to
    // just after the falling edge that follows it. An RTL point is the copy register itself,
    // set to the wrong value just after the edge.
    int  masked;
    bit  injected;
    bit  give_up;

    task automatic inject(input int index, input bit at_load);
        int group;
        int bit_index;
        int copy;
        logic previous;
        logic value;
        int recovered;
        bit opened;
        group = point_group[index];
        bit_index = point_bit[index];
        copy = point_copy[index];
        injected = 1'b0;
        masked = 0;
        give_up = 1'b0;
        opened = 1'b0;
        while (!injected) begin
            @(negedge core_clk);
            #0.2;
            opened = opened | in_window(index);
            if (give_up || (at_load && opened && !in_window(index))) begin
                fail($sformatf("masked at all %0d edges that qualified", masked));
                return;
            end
            previous = golden_copy[group][copy][bit_index];
`ifdef FAULT_BEFORE_EDGE
            if (!at_load || (in_window(index) && point_golden_load(index))) begin
                if (point_upset[index] >= 0) begin
                    allowed[group][point_upset[index]] = 1'b1;
                    point_flip(index);
                    #0.2;
                end
                value = point_value(index);
                allow_copy(index, 1'b1);
                point_force(index, ~value);
                @(posedge core_clk);
                #0.1;
                if (force_masked(index) && masked < MASK_TRIES) begin
                    masked++;
                    if (point_upset[index] >= 0) begin
                        allowed[group][point_upset[index]] = 1'b0;
                    end
                    @(negedge core_clk);
                    #0.2;
                    point_release(index);
                    wait_repair(index, recovered);
                end else begin
                    check_forced_edge(index, previous, $realtime - 0.1);
                    injected = 1'b1;
                    @(negedge core_clk);
                    #0.2;
                    point_release(index);
                end
            end
`else
            if (!at_load) begin
                allowed[group][point_upset[index]] = 1'b1;
                point_flip(index);
            end
            @(posedge core_clk);
            #0.1;
            if (!at_load || (in_window(index) && golden_copy[group][copy][bit_index] !== previous)) begin
                allow_copy(index, 1'b1);
                point_deposit(index, ~golden_copy[group][copy][bit_index]);
                #0.1;
                check_forced_edge(index, previous, $realtime - 0.2);
                injected = 1'b1;
            end
`endif
        end
        wait_repair(index, repair_edges);
    endtask

    // The forced copy must have taken the wrong value at an edge where its clock runs: in the
    // golden instance at a write, a frame or a self-test step, since the force may lie in the
    // gate's enable, and in the faulted instance at a correction. An upset copy must have been
    // corrected at that same edge.
    task automatic check_forced_edge(input int index, input logic previous, input real edge_time);
        int group;
        int copy;
        int wrong;
        group = point_group[index];
        copy = point_copy[index];
        $display("  %s: forced at the core clock edge of %0.1f ns, golden bit %b to %b, %0d masked edges before",
                 case_name, edge_time, previous, golden_copy[group][copy][point_bit[index]], masked);
        wrong = 0;
        for (int other = 0; other < 3; other++) begin
            if (dut_copy[group][other][point_bit[index]] !== golden_copy[group][other][point_bit[index]]) begin
                wrong++;
            end
        end
        if (wrong > 1) begin
            fail($sformatf("%0d copies took the wrong value at the forced edge", wrong));
        end
        if (point_upset[index] < 0 && point_clock_golden(index) !== 1'b1) begin
            fail($sformatf("the golden copy %0d clock did not run at the forced edge", copy));
        end
        if (point_upset[index] >= 0 && point_clock_dut(index) !== 1'b1) begin
            fail($sformatf("copy %0d clock did not run at the correction edge", copy));
        end
        if (dut_copy[group][copy][point_bit[index]] === golden_copy[group][copy][point_bit[index]]) begin
            fail($sformatf("copy %0d took the right value at the forced edge, so the fault was masked", copy));
        end
        if (point_upset[index] >= 0) begin
            if (dut_copy[group][point_upset[index]] !== golden_copy[group][point_upset[index]]) begin
                fail($sformatf("upset copy %0d not corrected at the forced edge", point_upset[index]));
            end
            allowed[group][point_upset[index]] = 1'b0;
        end
        note_disturbed(index);
    endtask

    // Groups of the forced copy that differ from the golden instance, for VOTE_STATUS
    function automatic bit copy_right(input int index);
        for (int group = 0; group < GROUPS; group++) begin
            if (same_instance(index, group)
                && dut_copy[group][point_copy[index]] !== golden_copy[group][point_copy[index]]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void note_disturbed(input int index);
        for (int group = 0; group < GROUPS; group++) begin
            if (same_instance(index, group)
                && dut_copy[group][point_copy[index]] !== golden_copy[group][point_copy[index]]) begin
                disturbed[group] = 1'b1;
            end
        end
    endfunction

    task automatic wait_repair(input int index, output int edges);
        edges = 0;
        while (edges < REPAIR_EDGES && !copy_right(index)) begin
            @(posedge core_clk);
            #0.1;
            edges++;
        end
        if (!copy_right(index)) begin
            fail($sformatf("copy %0d of group %0d still %h after %0d edges, golden %h", point_copy[index],
                           point_group[index], dut_copy[point_group[index]][point_copy[index]], edges,
                           golden_copy[point_group[index]][point_copy[index]]));
        end
        allow_copy(index, 1'b0);
    endtask

    // Cases
    // A write turns the forced bit over, with the arm bit of ECC_INJECT clear so that no
    // injection is used. A force deeper in the cone that the write leaves masked is tried
    // again at a further write.
    task automatic configuration_case(input int index, input bit at_write);
        int group;
        logic [6:0] address;
        logic [15:0] value;
        group = point_group[index];
        address = (group == 0) ? ADDRESS_CONTROL : (group == 1) ? ADDRESS_TIMEOUT : ADDRESS_ECC_INJECT;
        value = golden_copy[group][0][15:0];
        if (at_write) begin
            fork
                begin
                    for (int attempt = 0; attempt < WRITE_TRIES && !injected; attempt++) begin
                        value = golden_copy[group][0][15:0];
                        value = value ^ ((16'h5A5A & ~(16'd1 << point_bit[index])) | (16'd1 << point_bit[index]));
                        value = value & ((17'd1 << group_width[group]) - 17'd1);
                        if (group == 2) begin
                            value[15] = 1'b0;
                        end
                        spi_write(address, value);
                    end
                    give_up = 1'b1;
                end
                inject(index, 1'b1);
            join
        end else begin
            inject(index, 1'b0);
        end
        repeat (4) @(posedge core_clk);
        check_vote_status(index);
        expect_register(address, value, "the group's register");
    endtask

    task automatic framer_case(input int index, input bit at_send);
        fork
            send_frame_records();
            begin
                wait_window(index);
                if (!at_send) begin
                    repeat (3) @(posedge core_clk);
                end
                inject(index, at_send);
            end
        join
        while (golden_beats == 0 || out_valid[1] !== 1'b0) begin
            @(negedge link_clk);
        end
        #2000.0;
        if (golden_beats < 20) begin
            fail($sformatf("the golden instance sent only %0d beats", golden_beats));
        end
        check_vote_status(index);
    endtask

    task automatic bist_case(input int index, input bit in_run);
        bist_start = 1'b1;
        #(START_PULSE);
        bist_start = 1'b0;
        wait_window(index);
        repeat (RUN_CYCLES) @(posedge core_clk);
        inject(index, in_run);
        repeat (RUN_CYCLES) @(posedge core_clk);
        if (!in_window(index)) begin
            fail("the golden self-test left its run");
        end
        check_vote_status(index);
    endtask

    function automatic string point_scope(input int index);
        int split;
        split = 0;
        while (split < point_note[index].len() && point_note[index][split] != ":") begin
            split++;
        end
        return point_note[index].substr(0, split - 1);
    endfunction

    task automatic run_case(input int index);
        real started;
        case_name = point_case[index];
        case_failures = 0;
        case_first = "";
        voted_errors = 0;
        output_errors = 0;
        repair_edges = -1;
        started = $realtime;
        if (point_cell[index] == "") begin
            case_failures++;
        end else begin
            reset_chips();
            fork
                begin
                    case (point_group[index])
                        0, 1, 2: configuration_case(index, point_upset[index] < 0);
                        3: framer_case(index, point_upset[index] < 0);
                        default: bist_case(index, point_upset[index] < 0);
                    endcase
                end
                begin
                    #(CASE_LIMIT);
                    fail("the case did not end in time");
                end
            join_any
            disable fork;
`ifdef FAULT_BEFORE_EDGE
            point_release(index);
`endif
            checking = 1'b0;
        end
        if (point_cell[index] == "") begin
            $display("FAIL  %s: no fault point (%s)", case_name, point_note[index]);
        end else if (case_failures == 0) begin
            $display("pass  %s: %s cell %s of copy %0d, bit %0d; repaired after %0d edge, VOTE_STATUS %h; %0.1f us",
                     case_name, point_scope(index), point_cell[index], point_copy[index], point_bit[index],
                     repair_edges, vote_status, ($realtime - started) / 1000.0);
        end else begin
            $display("FAIL  %s: %s cell %s of copy %0d, bit %0d; %0d errors, voted value wrong at %0d edges, outputs differ in %0d samples; first: %s",
                     case_name, point_scope(index), point_cell[index], point_copy[index], point_bit[index],
                     case_failures, voted_errors, output_errors, case_first);
        end
        total_failures += case_failures;
    endtask

    initial begin
        string only;
        int ran;
        if (!$value$plusargs("case=%s", only)) begin
            only = "";
        end

        // A two-state simulation clears a flop asynchronously only on an edge of its reset,
        // so the resets start high and spi_cs_n low, and each changes just after time 0.
        #1.0;
        spi_cs_n = 1'b1;

        ran = 0;
        for (int index = 0; index < point_count; index++) begin
            if (only == "" || only == point_case[index]) begin
                run_case(index);
                ran++;
            end
        end
        if (ran == 0) begin
            $display("FAIL  no case to run%s", only == "" ? "" : {" named ", only});
            total_failures++;
        end
        if (total_failures == 0) begin
            $display("FAULT PASS");
        end else begin
            $display("FAULT FAIL");
        end
        $finish;
    end

endmodule
