//------------------------------------------------------------------
// vp_reset_sync.v  Two-flop reset synchronizer
//------------------------------------------------------------------
module vp_reset_sync (
    input  wire clock,
    input  wire reset_in_n,
    output wire reset
);

    reg stage1_n;
    reg stage2_n;

    always @(posedge clock) begin
        stage1_n <= reset_in_n;
        stage2_n <= stage1_n;
    end

    assign reset = ~stage2_n;

endmodule
