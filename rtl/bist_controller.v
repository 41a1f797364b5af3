// March C- self-test sequencer for the ten SRAMs, one bank pair or the frame table pair
// at a time. A rising edge of the synchronized bist_start clears the slices and steps
// through groups 0 to 4; each group gets idle cycles with its select high before the
// first operation and after the last, then a cycle with every select low. Each read is
// followed by a cycle with no access. The sequencer
// state is held in three copies (bist_state_copy), each advanced from its own voter.
module bist_controller (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       start,
    input  wire [4:0] slice_fail,
    output reg  [4:0] bist_select,
    output reg        bist_mem_enable,
    output reg        bist_write,
    output reg        bist_read,
    output reg  [8:0] bist_address,
    output reg        bist_data,
    output reg        bist_check,
    output reg        bist_expect,
    output reg        bist_clear,
    output reg        done,
    output reg        fail,
    output wire [4:0] failing_group,
    output wire       vote_disagree
);

    localparam [2:0] PHASE_IDLE = 3'd0;
    localparam [2:0] PHASE_CLEAR = 3'd1;
    localparam [2:0] PHASE_ENTER = 3'd2;
    localparam [2:0] PHASE_RUN = 3'd3;
    localparam [2:0] PHASE_DRAIN = 3'd4;
    localparam [2:0] PHASE_LEAVE = 3'd5;

    // State of one copy (bist_state_copy)
    localparam STATE_WIDTH = 29;

    reg  [4:0]               fail_input;
    wire [3*STATE_WIDTH-1:0] state_copies;
    wire [2:0]               copy_disagree;
    wire [2:0]               phase;
    wire [2:0]               group;
    wire [2:0]               element;
    wire                     second;
    wire [8:0]               address;
    wire [2:0]               wait_count;
    wire                     read_wait;
    wire                     done_state;
    wire [4:0]               failing;
    wire                     read_operation;
    wire                     operation_data;

    // Slice results come from the far bank channels
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_input <= 5'd0;
        end else begin
            fail_input <= slice_fail;
        end
    end

    // Triplicated state
    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : g_copy
            wire [STATE_WIDTH-1:0] state;
            wire [STATE_WIDTH-1:0] voted;

            bist_state_copy u_copy (
                .clk          (clk),
                .rst_n        (rst_n),
                .test_mode    (test_mode),
                .start        (start),
                .fail_input   (fail_input),
                .state_copies (state_copies),
                .state        (state),
                .voted        (voted),
                .disagree     (copy_disagree[copy])
            );

            assign state_copies[copy*STATE_WIDTH +: STATE_WIDTH] = state;

            // Copy 0's voter drives the bus
            if (copy == 0) begin : g_output
                assign phase = voted[2:0];
                assign group = voted[5:3];
                assign element = voted[8:6];
                assign second = voted[9];
                assign address = voted[18:10];
                assign wait_count = voted[21:19];
                assign done_state = voted[23];
                assign failing = voted[28:24];
            end
        end
    endgenerate

    assign vote_disagree = |copy_disagree;

    // March C- operation: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
    assign read_operation = (element != 3'd0) && !second;
    assign read_wait = (phase == PHASE_RUN) && (wait_count != 3'd0);
    assign operation_data = ((element == 3'd2) || (element == 3'd4)) ? read_operation
                                                                     : (!read_operation && element != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_select <= 5'd0;
            bist_mem_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_address <= 9'd0;
            bist_data <= 1'b0;
            bist_check <= 1'b0;
            bist_expect <= 1'b0;
            bist_clear <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            if (phase == PHASE_ENTER || phase == PHASE_RUN || phase == PHASE_DRAIN) begin
                bist_select <= 5'd1 << group;
            end else begin
                bist_select <= 5'd0;
            end
            bist_mem_enable <= phase == PHASE_RUN && !read_wait;
            bist_write <= phase == PHASE_RUN && !read_wait && !read_operation;
            bist_read <= phase == PHASE_RUN && !read_wait && read_operation;
            bist_check <= phase == PHASE_RUN && !read_wait && read_operation;
            bist_address <= address;
            bist_data <= operation_data;
            bist_expect <= operation_data;
            bist_clear <= phase == PHASE_CLEAR;
            done <= done_state;
            fail <= done_state && failing != 5'd0;
        end
    end

    assign failing_group = failing;

endmodule
