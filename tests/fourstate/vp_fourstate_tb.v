//------------------------------------------------------------------
// vp_fourstate_tb.v  Unknown-state check of control outputs
//------------------------------------------------------------------
`timescale 1ns/1ps
module vp_fourstate_tb;

    reg          core_clk;
    reg          core_rst_n;
    reg          axi_rst_n;
    reg          data_known;
    reg  [3:0]   req_valid;
    reg  [1:0]   trn_valid;
    reg          squash_valid;
    reg          aw_valid;
    reg          ar_valid;
    reg          b_ready;
    reg          r_ready;
    integer      cycle;
    integer      errors;
    integer      release_order;
    integer      skip_reset;

    wire         axi_phase;
    wire         axi_reset_out_n;
    wire [7:0]   scan_out;
    wire [3:0]   rsp_valid;
    wire [3:0]   rsp_confident;
    wire [63:0]  rsp_value   [0:3];
    wire [51:0]  rsp_context [0:3];
    wire         aw_ready;
    wire         w_ready;
    wire         b_valid;
    wire [1:0]   b_resp;
    wire         ar_ready;
    wire         r_valid;
    wire [31:0]  r_data;
    wire [1:0]   r_resp;

    // Data inputs stay unknown until the sweep is over
    wire [47:0]  pc_word   = data_known ? {16'h0000, cycle[31:0]} : 48'bx;
    wire [63:0]  data_word = data_known ? {32'h0, cycle[31:0]}   : 64'bx;
    wire [51:0]  ctx_word  = data_known ? 52'h0                  : 52'bx;
    wire [7:0]   tag_word  = data_known ? cycle[7:0]             : 8'bx;

    vieste_vp dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .axi_rst_n       (axi_rst_n),
        .axi_phase       (axi_phase),
        .axi_reset_out_n (axi_reset_out_n),
        .scan_en         (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out),
        .req0_valid      (req_valid[0]),
        .req0_pc         (pc_word),
        .req0_seq        (tag_word),
        .req1_valid      (req_valid[1]),
        .req1_pc         (pc_word ^ 48'h10),
        .req1_seq        (tag_word),
        .req2_valid      (req_valid[2]),
        .req2_pc         (pc_word ^ 48'h20),
        .req2_seq        (tag_word),
        .req3_valid      (req_valid[3]),
        .req3_pc         (pc_word ^ 48'h30),
        .req3_seq        (tag_word),
        .rsp0_valid      (rsp_valid[0]),
        .rsp0_confident  (rsp_confident[0]),
        .rsp0_value      (rsp_value[0]),
        .rsp0_context    (rsp_context[0]),
        .rsp1_valid      (rsp_valid[1]),
        .rsp1_confident  (rsp_confident[1]),
        .rsp1_value      (rsp_value[1]),
        .rsp1_context    (rsp_context[1]),
        .rsp2_valid      (rsp_valid[2]),
        .rsp2_confident  (rsp_confident[2]),
        .rsp2_value      (rsp_value[2]),
        .rsp2_context    (rsp_context[2]),
        .rsp3_valid      (rsp_valid[3]),
        .rsp3_confident  (rsp_confident[3]),
        .rsp3_value      (rsp_value[3]),
        .rsp3_context    (rsp_context[3]),
        .trn0_valid      (trn_valid[0]),
        .trn0_pc         (pc_word),
        .trn0_result     (data_word),
        .trn0_context    (ctx_word),
        .trn0_predicted  (data_word),
        .trn1_valid      (trn_valid[1]),
        .trn1_pc         (pc_word ^ 48'h40),
        .trn1_result     (data_word),
        .trn1_context    (ctx_word),
        .trn1_predicted  (data_word),
        .squash_valid    (squash_valid),
        .squash_seq      (tag_word),
        .s_axi_awvalid   (aw_valid),
        .s_axi_awready   (aw_ready),
        .s_axi_awaddr    (data_known ? 12'h000 : 12'bx),
        .s_axi_awprot    (3'b000),
        .s_axi_wvalid    (aw_valid),
        .s_axi_wready    (w_ready),
        .s_axi_wdata     (data_known ? 32'h1 : 32'bx),
        .s_axi_wstrb     (4'hf),
        .s_axi_bvalid    (b_valid),
        .s_axi_bready    (b_ready),
        .s_axi_bresp     (b_resp),
        .s_axi_arvalid   (ar_valid),
        .s_axi_arready   (ar_ready),
        .s_axi_araddr    (data_known ? 12'h010 : 12'bx),
        .s_axi_arprot    (3'b000),
        .s_axi_rvalid    (r_valid),
        .s_axi_rready    (r_ready),
        .s_axi_rdata     (r_data),
        .s_axi_rresp     (r_resp)
    );

    //------------------------------------------------------------------
    // Clock
    //------------------------------------------------------------------
    initial core_clk = 1'b0;
    always #0.625 core_clk = ~core_clk;

    //------------------------------------------------------------------
    // Control outputs checked after reset
    //------------------------------------------------------------------
    wire [17:0] control = {axi_phase, axi_reset_out_n, rsp_valid, rsp_confident,
                           aw_ready, w_ready, b_valid, b_resp, ar_ready, r_valid, r_resp};

    reg checking;

    always @(negedge core_clk) begin
        if (checking && ^control === 1'bx) begin
            errors = errors + 1;
            if (errors <= 5)
                $display("cycle %0d: unknown control output %b", cycle, control);
        end
    end

    //------------------------------------------------------------------
    // Stimulus
    //------------------------------------------------------------------
    initial begin
        errors        = 0;
        cycle         = 0;
        checking      = 1'b0;
        data_known    = 1'b0;
        req_valid     = 4'h0;
        trn_valid     = 2'h0;
        squash_valid  = 1'b0;
        aw_valid      = 1'b0;
        ar_valid      = 1'b0;
        b_ready       = 1'b1;
        r_ready       = 1'b1;
        core_rst_n    = 1'b0;
        axi_rst_n     = 1'b0;
        release_order = 0;
        skip_reset    = 0;
        if ($value$plusargs("order=%d", release_order)) ;
        if ($test$plusargs("skip_reset"))
            skip_reset = 1;
        if (skip_reset) begin
            core_rst_n = 1'b1;
            axi_rst_n  = 1'b1;
        end

        // Both resets low at power-up, released in the chosen order
        repeat (8) @(posedge core_clk);
        #0.2;
        if (release_order == 0) begin
            core_rst_n = 1'b1;
            repeat (3) @(posedge core_clk);
            #0.2;
            axi_rst_n = 1'b1;
        end else begin
            axi_rst_n = 1'b1;
            repeat (3) @(posedge core_clk);
            #0.2;
            core_rst_n = 1'b1;
        end

        // Known from the end of the reset on
        repeat (4) @(posedge core_clk);
        checking = 1'b1;

        // Idle inputs with unknown data through the sweep
        repeat (300) begin
            @(posedge core_clk);
            #0.2;
            cycle = cycle + 1;
        end

        // Traffic with known data
        data_known = 1'b1;
        repeat (200) begin
            @(posedge core_clk);
            #0.2;
            cycle        = cycle + 1;
            req_valid    = cycle[3:0];
            trn_valid    = cycle[5:4];
            squash_valid = (cycle % 37) == 0;
            aw_valid     = axi_reset_out_n && !b_valid && (cycle % 16) < 4;
            ar_valid     = axi_reset_out_n && !r_valid && (cycle % 16) >= 8;
        end

        if (errors == 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL %0d unknown samples", errors);
        $finish;
    end

endmodule
