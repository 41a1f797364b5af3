// Bad input of the clear timing check, written by hand: a two-flop synchronizer of
// clear_n_in drives the clear of a head register, whose output reaches a reader that
// the clear does not reset through twenty buffers, longer than the 2 ns clock period of
// clear_timing_late.sdc. The check must fail on the reader.
module clear_timing_late (
    input  wire clk,
    input  wire rst_n,
    input  wire clear_n_in,
    input  wire d_in,
    output wire q_out
);

    wire sync_0, clear_n, head;
    wire [20:0] chain;

    sg13g2_dfrbpq_1 u_sync_0 (.CLK(clk), .D(clear_n_in), .RESET_B(rst_n), .Q(sync_0));
    sg13g2_dfrbpq_1 u_sync_1 (.CLK(clk), .D(sync_0), .RESET_B(rst_n), .Q(clear_n));
    sg13g2_dfrbpq_1 u_head (.CLK(clk), .D(d_in), .RESET_B(clear_n), .Q(head));
    assign chain[0] = head;
    sg13g2_buf_1 u_buffer_0 (.A(chain[0]), .X(chain[1]));
    sg13g2_buf_1 u_buffer_1 (.A(chain[1]), .X(chain[2]));
    sg13g2_buf_1 u_buffer_2 (.A(chain[2]), .X(chain[3]));
    sg13g2_buf_1 u_buffer_3 (.A(chain[3]), .X(chain[4]));
    sg13g2_buf_1 u_buffer_4 (.A(chain[4]), .X(chain[5]));
    sg13g2_buf_1 u_buffer_5 (.A(chain[5]), .X(chain[6]));
    sg13g2_buf_1 u_buffer_6 (.A(chain[6]), .X(chain[7]));
    sg13g2_buf_1 u_buffer_7 (.A(chain[7]), .X(chain[8]));
    sg13g2_buf_1 u_buffer_8 (.A(chain[8]), .X(chain[9]));
    sg13g2_buf_1 u_buffer_9 (.A(chain[9]), .X(chain[10]));
    sg13g2_buf_1 u_buffer_10 (.A(chain[10]), .X(chain[11]));
    sg13g2_buf_1 u_buffer_11 (.A(chain[11]), .X(chain[12]));
    sg13g2_buf_1 u_buffer_12 (.A(chain[12]), .X(chain[13]));
    sg13g2_buf_1 u_buffer_13 (.A(chain[13]), .X(chain[14]));
    sg13g2_buf_1 u_buffer_14 (.A(chain[14]), .X(chain[15]));
    sg13g2_buf_1 u_buffer_15 (.A(chain[15]), .X(chain[16]));
    sg13g2_buf_1 u_buffer_16 (.A(chain[16]), .X(chain[17]));
    sg13g2_buf_1 u_buffer_17 (.A(chain[17]), .X(chain[18]));
    sg13g2_buf_1 u_buffer_18 (.A(chain[18]), .X(chain[19]));
    sg13g2_buf_1 u_buffer_19 (.A(chain[19]), .X(chain[20]));
    sg13g2_dfrbpq_1 u_reader (.CLK(clk), .D(chain[20]), .RESET_B(rst_n), .Q(q_out));

endmodule
