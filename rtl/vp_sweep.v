//------------------------------------------------------------------
// vp_sweep.v  Zeroing sweep of all memories after reset
//------------------------------------------------------------------
module vp_sweep (
    input  wire       clock,
    input  wire       reset,
    input  wire       scan_en,
    output wire       active,
    output reg  [7:0] count
);

    reg  done;
    wire sweep_clock;

    vp_clock_gate u_gate (
        .clock       (clock),
        .enable      (~done | reset),
        .test_enable (scan_en),
        .gated_clock (sweep_clock)
    );

    always @(posedge sweep_clock) begin
        if (reset) begin
            count <= 8'd0;
            done  <= 1'b0;
        end else begin
            count <= count + 8'd1;
            done  <= (count == 8'hff);
        end
    end

    assign active = ~done;

endmodule
