// Ends the run at +stop_ns, the end of an activity window
`timescale 1ns / 1ps

module activity_stop;

    real stop_ns;

    initial begin
        if ($value$plusargs("stop_ns=%f", stop_ns)) begin
            #(stop_ns);
            $finish;
        end
    end

endmodule
