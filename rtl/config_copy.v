// One copy of the triplicated configuration: CONTROL (5 bits), TIMEOUT and ECC_INJECT. The copy
// decodes the SPI write itself and otherwise reloads from its own voters, and its clock gate
// opens on a write, on the injection's clear or on a disagreement seen by its own voters.
module config_copy (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        write_strobe,
    input  wire [6:0]  command_address,
    input  wire [15:0] command_data,
    input  wire        ecc_inject_done,
    input  wire        ecc_inject_new,
    input  wire [14:0] control_copies,
    input  wire [47:0] timeout_copies,
    input  wire [47:0] ecc_inject_copies,
    output reg  [4:0]  control,
    output reg  [15:0] timeout,
    output reg  [15:0] ecc_inject,
    output wire [4:0]  control_voted,
    output wire [15:0] timeout_voted,
    output wire [15:0] ecc_inject_voted,
    output wire        control_disagree,
    output wire        timeout_disagree,
    output wire        ecc_inject_disagree
);

    localparam [6:0] ADDRESS_CONTROL = 7'h01;
    localparam [6:0] ADDRESS_TIMEOUT = 7'h02;
    localparam [6:0] ADDRESS_ECC_INJECT = 7'h03;

    localparam [4:0] CONTROL_RESET = 5'h0F;
    localparam [15:0] TIMEOUT_RESET = 16'h1000;
    localparam [15:0] ECC_INJECT_RESET = 16'h0000;

    wire control_write;
    wire timeout_write;
    wire ecc_inject_write;
    wire copy_clk;

    // Voters
    tmr_voter #(
        .WIDTH (5)
    ) u_control_voter (
        .copy_0   (control_copies[4:0]),
        .copy_1   (control_copies[9:5]),
        .copy_2   (control_copies[14:10]),
        .voted    (control_voted),
        .disagree (control_disagree)
    );

    tmr_voter #(
        .WIDTH (16)
    ) u_timeout_voter (
        .copy_0   (timeout_copies[15:0]),
        .copy_1   (timeout_copies[31:16]),
        .copy_2   (timeout_copies[47:32]),
        .voted    (timeout_voted),
        .disagree (timeout_disagree)
    );

    tmr_voter #(
        .WIDTH (16)
    ) u_ecc_inject_voter (
        .copy_0   (ecc_inject_copies[15:0]),
        .copy_1   (ecc_inject_copies[31:16]),
        .copy_2   (ecc_inject_copies[47:32]),
        .voted    (ecc_inject_voted),
        .disagree (ecc_inject_disagree)
    );

    // Write decode
    assign control_write = write_strobe & (command_address == ADDRESS_CONTROL);
    assign timeout_write = write_strobe & (command_address == ADDRESS_TIMEOUT);
    assign ecc_inject_write = write_strobe & (command_address == ADDRESS_ECC_INJECT);

    // Copy gate
    // The copy reloads its voters' output every cycle, which changes it only while the
    // copies disagree, so the gate stays shut otherwise.
    clock_gate u_gate (
        .clk         (clk),
        .enable      (control_write | timeout_write | ecc_inject_write | ecc_inject_done
                      | control_disagree | timeout_disagree | ecc_inject_disagree | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= CONTROL_RESET;
            timeout <= TIMEOUT_RESET;
            ecc_inject <= ECC_INJECT_RESET;
        end else begin
            if (control_write) begin
                control <= command_data[4:0];
            end else begin
                control <= control_voted;
            end

            if (timeout_write) begin
                timeout <= command_data;
            end else begin
                timeout <= timeout_voted;
            end

            // The arm bit clears once the lane has used the injection, unless the use
            // was of the value before a write that has just taken effect
            if (ecc_inject_write) begin
                ecc_inject <= command_data;
            end else if (ecc_inject_done && !ecc_inject_new) begin
                ecc_inject <= {1'b0, ecc_inject_voted[14:0]};
            end else begin
                ecc_inject <= ecc_inject_voted;
            end
        end
    end

endmodule
