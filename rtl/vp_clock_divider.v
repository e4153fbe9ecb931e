//------------------------------------------------------------------
// vp_clock_divider.v  Divide-by-two gate for axi_clk
//------------------------------------------------------------------
module vp_clock_divider (
    input  wire core_clk,
    input  wire core_reset,
    input  wire scan_en,
    output wire axi_clk,
    output wire axi_phase
);

    reg toggle;

    always @(posedge core_clk) begin
        if (core_reset)
            toggle <= 1'b0;
        else
            toggle <= ~toggle;
    end

    // Held open in reset so that the AXI domain sees the reset
    vp_clock_gate u_gate (
        .clock       (core_clk),
        .enable      (toggle | core_reset),
        .test_enable (scan_en),
        .gated_clock (axi_clk)
    );

    assign axi_phase = toggle;

endmodule
